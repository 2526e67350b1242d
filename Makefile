# Umangite-FRI build: kit, fri_lane flow and CI targets

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
NUM_CORES ?= 8

# threads for sign-off runs, which are not a stage's input
SIGNOFF_CORES ?= 4
# the top's sign-off runs beside the own checks on the final layouts (about
# three threads), and its DRC windows take most of it
ENGINE_SIGNOFF_CORES ?= 11

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.SUFFIXES:
.PHONY: FORCE kit test-kit lane lane-synth lane-floorplan lane-gplace lane-place lane-cts lane-route lane-eco lane-final lane-views lane-signoff lane-scan lane-scan-broken lane-route-image lane-image lane-check ci-flow test-flow-checks signoff-early-lane

HASH := flow/common/content_hash.sh

.DEFAULT_GOAL := lane

# Each stage has a stamp that holds the hashes of its inputs. The stamp is
# rewritten only when one of them changed, so a stage is redone on content
# and never on a file date.

# kit
KIT_DIR := build/kit/asap7
KIT_STAMP := build/kit/asap7.done

build/kit/asap7.hash: FORCE
	@$(HASH) $@ flow/kit/setup_kit.sh $(FLOW_HOME)/platforms/asap7

$(KIT_STAMP): build/kit/asap7.hash
	flow/kit/setup_kit.sh $(KIT_DIR)
	cp $< $@

kit: $(KIT_STAMP)

test-kit: $(KIT_STAMP)
	tests/kit/run.sh $(KIT_DIR) release build/kit/test/release
	tests/kit/run.sh $(FLOW_HOME)/platforms/asap7 stock build/kit/test/stock

# fri_lane
LANE := build/fri_lane
LANE_RESULTS := $(LANE)/orfs/results/asap7/fri_lane/base
LANE_RTL := $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/fri_lane.json)

# The platform's list, with DFFHQx4 added because it has no scan twin, and
# without SDF* so that repair can size the scan flops after the swap.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_*

# Synthesis maps to LVT alone, and repair swaps in SLVT where slack needs it,
# which keeps SLVT well under its 35% of the instances.
LANE_SYNTH_DONT_USE := $(LANE_DONT_USE) *_ASAP7_75t_SL

LANE_ORFS_BASE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/fri_lane/config.mk \
	NUM_CORES=$(NUM_CORES)
LANE_ORFS := $(LANE_ORFS_BASE) DONT_USE_CELLS="$(LANE_DONT_USE)"
LANE_ORFS_SYNTH := $(LANE_ORFS_BASE) DONT_USE_CELLS="$(LANE_SYNTH_DONT_USE)"
LANE_INPUTS := flow/fri_lane/config.mk constraints/fri_lane/func.sdc $(KIT_STAMP) \
	--text '$(LANE_RTL)' --text 'NUM_CORES=$(NUM_CORES) DONT_USE_CELLS=$(LANE_DONT_USE)'

$(LANE)/synth.hash: FORCE $(KIT_STAMP)
	@$(HASH) $@ $(LANE_RTL) flow/fri_lane/synth.mk $(LANE_INPUTS) --text '$(LANE_SYNTH_DONT_USE)'

$(LANE)/synth.v: $(LANE)/synth.hash
	$(LANE_ORFS_SYNTH) do-yosys-canonicalize do-yosys do-1_synth
	cp $(LANE_RESULTS)/1_synth.odb $(LANE)/synth.odb
	cp $(LANE_RESULTS)/1_2_yosys.v $@

$(LANE)/floorplan.hash: FORCE $(LANE)/synth.v
	@$(HASH) $@ $(LANE)/synth.v flow/fri_lane/floorplan.mk flow/fri_lane/floorplan.tcl flow/fri_lane/pdn.tcl flow/fri_lane/post_pdn.tcl flow/common/scan_swap.tcl $(LANE_INPUTS)

$(LANE)/floorplan.odb: $(LANE)/floorplan.hash
	$(LANE_ORFS) do-floorplan
	cp $(LANE_RESULTS)/2_floorplan.odb $@

$(LANE)/place_gp.hash: FORCE $(LANE)/floorplan.odb
	@$(HASH) $@ $(LANE)/floorplan.odb flow/fri_lane/place.mk flow/fri_lane/global_place_post.tcl flow/common/scan_stitch.tcl $(LANE_INPUTS)

$(LANE)/place_gp.odb: $(LANE)/place_gp.hash
	$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(LANE_RESULTS)/3_3_place_gp.odb $@
	cp $(LANE_RESULTS)/scan_chains.txt $(LANE)/scan_chains.txt

$(LANE)/place.hash: FORCE $(LANE)/place_gp.odb
	@$(HASH) $@ $(LANE)/place_gp.odb flow/fri_lane/place.mk flow/common/connect_supplies.tcl $(LANE_INPUTS)

$(LANE)/place.odb: $(LANE)/place.hash
	$(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(LANE_RESULTS)/3_place.odb $@

$(LANE)/cts.hash: FORCE $(LANE)/place.odb
	@$(HASH) $@ $(LANE)/place.odb flow/fri_lane/cts.mk flow/fri_lane/pre_cts.tcl flow/fri_lane/register_tree.tcl flow/fri_lane/macro_clocks.tcl flow/fri_lane/clock_reach.tcl flow/fri_lane/post_cts.tcl $(LANE_INPUTS)

$(LANE)/cts.odb: $(LANE)/cts.hash
	$(LANE_ORFS) do-4_1_cts do-4_cts
	cp $(LANE_RESULTS)/4_cts.odb $@

$(LANE)/route.hash: FORCE $(LANE)/cts.odb
	@$(HASH) $@ $(LANE)/cts.odb flow/fri_lane/route.mk flow/fri_lane/pre_global_route.tcl flow/fri_lane/pin_clearance.tcl $(LANE_INPUTS)

$(LANE)/route.odb: $(LANE)/route.hash
	$(LANE_ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route.sdc
	cp $(LANE_RESULTS)/5_3_fillcell.odb $@

# The ECO writes 5_route.odb, from which the final stage starts, and runs
# even when it finds nothing to fix.
$(LANE)/eco.hash: FORCE $(LANE)/route.odb
	@$(HASH) $@ $(LANE)/route.odb flow/common/eco.tcl flow/common/eco_swaps.tcl $(LANE_INPUTS)

$(LANE)/eco.odb: $(LANE)/eco.hash
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_swaps.tcl RUN_LOG_NAME_STEM=5_5_eco_swaps
	cp $(LANE_RESULTS)/5_route.odb $@

$(LANE)/final.hash: FORCE $(LANE)/eco.odb
	@$(HASH) $@ $(LANE)/eco.odb flow/fri_lane/finish.mk $(LANE_INPUTS)

$(LANE)/final.odb: $(LANE)/final.hash
	$(LANE_ORFS) do-finish do-gds
	cp $(LANE_RESULTS)/6_final.gds $(LANE)/final.gds
	cp $(LANE_RESULTS)/6_final.v $(LANE)/final.v
	cp $(LANE_RESULTS)/6_final.odb $@

# timing views for the top, one corner per session
LANE_VIEWS := $(LANE)/views
LANE_VIEW_CORNERS := slow fast typical

$(LANE)/views.hash: FORCE $(LANE)/final.odb
	@$(HASH) $@ $(LANE)/final.odb flow/fri_lane/views.tcl flow/fri_lane/views.sdc $(LANE_INPUTS)

$(LANE_VIEWS)/fri_lane.lef: $(LANE)/views.hash
	$(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fri_lane/views.tcl \
		RUN_LOG_NAME_STEM=views_$(corner) CORNERS=$(corner) LANE_VIEWS_DIR=$(CURDIR)/$(LANE_VIEWS) \
		LANE_VIEWS_SDC=$(CURDIR)/flow/fri_lane/views.sdc;)
	touch $@

# layout picture of the routed lane
$(LANE)/route.png: $(LANE)/final.odb flow/common/layout_image.py
	$(PYTHON_EXE) flow/common/layout_image.py $(LANE_RESULTS)/6_final.def $@ --lef $(LANE_LEFS) --width 900

lane-route: $(LANE)/route.odb
lane-eco: $(LANE)/eco.odb
lane-final: $(LANE)/final.odb
lane-route-image: $(LANE)/route.png
lane-views: $(LANE_VIEWS)/fri_lane.lef

# The run is redone when the layout, the configuration, the pending list or the
# constraints change, and its stamp is written only when it ends in PASS or OPEN.
LANE_SIGNOFF_INPUTS := signoff/fri_lane.toml signoff/fri_lane.limits.toml signoff/pending constraints/fri_lane \
	designs/fri_lane.json tb/models $(LANE_RTL)

$(LANE)/signoff.hash: FORCE $(LANE)/final.odb
	@$(HASH) $@ $(LANE)/final.odb $(LANE)/final.gds $(LANE)/synth.v $(LANE_SIGNOFF_INPUTS)

$(LANE)/signoff.done: $(LANE)/signoff.hash
	signoff run signoff/fri_lane.toml --out $(LANE)/signoff -j $(SIGNOFF_CORES) --record
	cp $< $@

lane-signoff: $(LANE)/signoff.done

# scan shift through every chain of the final netlist
lane-scan: $(LANE)/final.odb
	tests/scan/run.sh $(LANE)/final.v $(LANE)/scan_chains.txt $(LANE)/scan

# the same simulation must fail on a copy with one chain cut
lane-scan-broken: $(LANE)/final.odb
	mkdir -p $(LANE)/scan_broken
	$(PYTHON_EXE) tests/scan/break_chain.py $(LANE)/final.v $(LANE)/scan_broken/final.v
	if tests/scan/run.sh $(LANE)/scan_broken/final.v $(LANE)/scan_chains.txt $(LANE)/scan_broken; then \
		echo "scan: the simulation passed a netlist with a cut chain"; exit 1; fi

# four-state simulation of the final netlist: no control output unknown after reset
lane-netsim: $(LANE)/final.odb
	tests/netsim/run.sh fri_lane $(LANE)/netsim $(LANE)/final.v

# the same simulation must fail on a copy whose reset flop is tied off
lane-netsim-broken: $(LANE)/final.odb
	mkdir -p $(LANE)/netsim_broken
	$(PYTHON_EXE) tests/netsim/break_reset.py $(LANE)/final.v $(LANE)/netsim_broken/final.v --flop reset_edge.rst_n_out
	if tests/netsim/run.sh fri_lane $(LANE)/netsim_broken $(LANE)/netsim_broken/final.v; then \
		echo "netsim: the simulation passed a lane whose reset flop is tied off"; exit 1; fi

# layout picture of the placed lane
LANE_LEFS := $(addprefix $(CURDIR)/$(KIT_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)

$(LANE)/place.png: $(LANE)/place.odb flow/common/layout_image.py
	ODB_FILE=$(LANE)/place.odb DEF_FILE=$(LANE)/place.def openroad -exit -no_splash $(FLOW_HOME)/scripts/write_def.tcl > $(LANE)/place_def.log
	$(PYTHON_EXE) flow/common/layout_image.py $(LANE)/place.def $@ --lef $(LANE_LEFS)

lane-synth: $(LANE)/synth.v
lane-floorplan: $(LANE)/floorplan.odb
lane-gplace: $(LANE)/place_gp.odb
lane-place: $(LANE)/place.odb
lane-cts: $(LANE)/cts.odb
lane-image: $(LANE)/place.png
lane: lane-place lane-image lane-check

# CI: the lane through global placement, then its constraints, macros and supplies
ci-flow: $(LANE)/place_gp.odb
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=ci_flow \
		CHECK_ODB=$(CURDIR)/$(LANE)/place_gp.odb CHECK_SDC=$(CURDIR)/constraints/fri_lane/func.sdc CHECK_LEGAL=0

# the same checks on the legal placement, where every cell must sit on the rails
lane-check: $(LANE)/place.odb
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=lane_check \
		CHECK_ODB=$(CURDIR)/$(LANE)/place.odb CHECK_SDC=$(CURDIR)/constraints/fri_lane/func.sdc CHECK_LEGAL=1

test-flow-checks: $(LANE)/place_gp.odb
	tests/flow_checks/run.sh $(CURDIR)/$(LANE)/place_gp.odb $(LANE_ORFS)

# the top ECO's SPEF rewrite for removed clock buffers, on a small file
.PHONY: test-spef-bypass
test-spef-bypass:
	tests/spef_bypass/run.sh

signoff-early-lane: $(LANE)/place.odb
	signoff run signoff/fri_lane.toml --early $(LANE)/place.odb --out $(LANE)/signoff_early -j $(NUM_CORES)

-include flow/fri_engine/engine.mk

# CI: model, bench and mutants, the kit, the lane through global placement
# with its checks, and each level's constraints by an early sign-off run
.PHONY: ci ci-model ci-function ci-early-lane ci-early-engine
CI := build/ci

ci-model:
	python3 -m pytest -q tests/model
	python3 model/gen_vectors.py --check

ci-function:
	signoff run signoff/fri_engine.toml --only lock,design,bench,coverage,mutants --out $(CI)/fri_engine -j $(NUM_CORES)

ci-early-lane: $(LANE)/place_gp.odb
	signoff run signoff/fri_lane.toml --early $(LANE)/place_gp.odb --out $(CI)/fri_lane_early -j $(NUM_CORES)

# The top's early run takes a netlist with the lanes as black boxes, since
# the lanes' views come only from a routed lane.
ENGINE_RTL_ALL := $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)

$(CI)/fri_engine_synth/synth.v: $(KIT_STAMP) flow/fri_engine/synth_blackbox.tcl $(ENGINE_RTL_ALL)
	mkdir -p $(dir $@)
	TMPDIR=/tmp KIT_DIR=$(KIT_DIR) OUT_DIR=$(dir $@) RTL_FILES="$(ENGINE_RTL_ALL)" \
		yosys -c flow/fri_engine/synth_blackbox.tcl > $(dir $@)yosys.log

ci-early-engine: $(CI)/fri_engine_synth/synth.v
	signoff run signoff/fri_engine.toml --early $< --out $(CI)/fri_engine_early -j $(NUM_CORES)

# Sign-off: every level to GDS, each level's sign-off run after the levels
# below it, then the project's own checks, each of which also fails once on a
# bad input. -k lets every check run and report before make fails.
CHECKS := build/checks
.PHONY: signoff signoff-runs own-checks own-checks-layout check-flat-timing check-figures test-checks lane-netsim lane-netsim-broken

# The lane's sign-off run goes beside the top's flow, which needs only the
# lane's views; its output follows once the top's final stage has ended. A
# failed lane run lets the top's run go on and fails the target at the end; a
# failed top flow stops it. Each background make writes its own exit code,
# since the recipe's shell stops at the first failed command.
signoff:
	$(MAKE) lane-final lane-views
	status=0; \
	rm -f $(LANE)/signoff_make.rc $(ENGINE)/signoff_make.rc; \
	( rc=0; $(MAKE) --no-print-directory lane-signoff > $(LANE)/signoff_make.log 2>&1 || rc=$$?; echo $$rc > $(LANE)/signoff_make.rc ) & \
	lane=$$!; \
	final=0; $(MAKE) engine-final || final=1; \
	wait $$lane || true; cat $(LANE)/signoff_make.log; test "$$(cat $(LANE)/signoff_make.rc)" = 0 || status=1; \
	test $$final = 0 || exit 1; \
	( rc=0; $(MAKE) --no-print-directory engine-signoff > $(ENGINE)/signoff_make.log 2>&1 || rc=$$?; echo $$rc > $(ENGINE)/signoff_make.rc ) & \
	top=$$!; \
	$(MAKE) -k own-checks-layout || status=1; \
	wait $$top || true; cat $(ENGINE)/signoff_make.log; test "$$(cat $(ENGINE)/signoff_make.rc)" = 0 || status=1; \
	$(MAKE) check-figures || status=1; exit $$status

signoff-runs:
	$(MAKE) -k lane-signoff engine-signoff

# The checks that read only the final layouts go beside the top's sign-off
# run; the figures check reads both sign-off reports and comes after it.
own-checks-layout: lane-scan lane-scan-broken engine-scan engine-scan-broken engine-scan-trace engine-scan-trace-broken \
	lane-netsim lane-netsim-broken \
	engine-netsim engine-netsim-broken engine-rate engine-rate-broken check-scan-func check-scan-func-broken check-mutant-equivalence check-flat-timing test-checks

own-checks: own-checks-layout check-figures

check-flat-timing: $(LANE)/final.odb $(ENGINE)/final.odb
	$(PYTHON_EXE) flow/check/flat_timing.py --lib-dir $(KIT_DIR)/lib/NLDM \
		--lane-netlist $(LANE)/final.v --lane-spef $(LANE_RESULTS)/6_final.spef \
		--top-netlist $(ENGINE)/final.v --top-spef $(ENGINE_RESULTS)/6_final.spef \
		--jobs 2 --threads 1 --out $(CHECKS)/flat --summary $(CHECKS)/flat/summary.txt

check-figures: $(LANE)/final.odb $(ENGINE)/final.odb
	openroad -python -exit -no_splash flow/check/figures.py \
		--lane-odb $(LANE)/final.odb --top-odb $(ENGINE)/final.odb \
		--lane-report $(LANE)/signoff/report.json --top-report $(ENGINE)/signoff/report.json \
		--summary $(CHECKS)/figures.txt

test-checks: $(LANE)/final.odb $(ENGINE)/final.odb
	tests/cases/checks/run.sh $(LANE)/final.odb $(ENGINE)/final.odb

ci: ci-model test-kit test-spef-bypass ci-flow test-flow-checks check-floorplan-lane ci-early-lane ci-early-engine ci-withdrawn ci-function

# hand-off views and the netlist rate check, after CI is set
include flow/handoff/handoff.mk
include flow/check/rate.mk
include flow/check/scan_func.mk
include flow/check/mutants.mk
