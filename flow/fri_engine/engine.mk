# fri_engine flow, through placement, with the lanes as hardened macros

ENGINE := build/fri_engine
ENGINE_RESULTS := $(ENGINE)/orfs/results/asap7/fri_engine/base
ENGINE_REPORTS := $(ENGINE)/orfs/reports/asap7/fri_engine/base
# threads of the top's flow, which is part of its stages' inputs. Detailed route
# takes most of it; the lane's sign-off (4 threads) overlaps only its first stages.
ENGINE_CORES ?= 12

# The lanes' abstract and Liberty views. A run may point this at other views.
LANE_VIEWS ?= build/fri_lane/views
LANE_VIEW_FILES := $(addprefix $(LANE_VIEWS)/,fri_lane.lef fri_lane_slow.lib fri_lane_fast.lib)

# The platform's list, with DFFHQx4 added because it has no scan twin, and
# without SDF* so that repair can size the scan flops after the swap.
# Synthesis maps to LVT alone.
ENGINE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_*
ENGINE_SYNTH_DONT_USE := $(ENGINE_DONT_USE) *_ASAP7_75t_SL

ENGINE_ORFS_BASE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/fri_engine/config.mk \
	LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
	ENGINE_BUILD=$(abspath $(ENGINE)) \
	NUM_CORES=$(ENGINE_CORES)
ENGINE_ORFS := $(ENGINE_ORFS_BASE) DONT_USE_CELLS="$(ENGINE_DONT_USE)"
ENGINE_ORFS_SYNTH := $(ENGINE_ORFS_BASE) DONT_USE_CELLS="$(ENGINE_SYNTH_DONT_USE)"
ENGINE_INPUTS := flow/fri_engine/config.mk constraints/fri_engine/func.sdc constraints/fri_engine/flow.sdc $(KIT_STAMP) $(LANE_VIEW_FILES) --text '$(ENGINE_ORFS)'
ENGINE_RTL = $(addprefix rtl/,reset_pipe.sv sync_2ff.sv clk_gate.sv exchange_xbar.sv ingress.sv egress.sv \
	round_seq.sv chal_fifo.sv axil_regs.sv hash_pipe.sv fri_engine.sv)

.PHONY: engine-outline engine-synth engine-floorplan engine-gplace engine-place engine-cts engine-grt engine-route engine-eco engine-fix \
	engine-final engine-route-image engine-signoff engine-netsim engine-netsim-broken engine-scan engine-scan-broken \
	engine-scan-trace engine-scan-trace-broken engine-images engine-excerpts \
	check-floorplan-lane check-floorplan-engine check-floorplan-doctored

# outline from the lane's size
$(ENGINE)/outline.hash: FORCE
	@$(HASH) $@ flow/fri_engine/floorplan.py $(LANE_VIEWS)/fri_lane.lef

$(ENGINE)/floorplan/floorplan.mk: $(ENGINE)/outline.hash
	$(PYTHON_EXE) flow/fri_engine/floorplan.py --lane-lef $(LANE_VIEWS)/fri_lane.lef --out $(ENGINE)/floorplan

$(ENGINE)/synth.hash: FORCE $(KIT_STAMP) $(ENGINE)/floorplan/floorplan.mk
	@$(HASH) $@ $(ENGINE_RTL) $(ENGINE_INPUTS) --text '$(ENGINE_ORFS_SYNTH)'

$(ENGINE)/synth.v: $(ENGINE)/synth.hash
	$(ENGINE_ORFS_SYNTH) do-yosys-canonicalize do-yosys do-1_synth
	cp $(ENGINE_RESULTS)/1_synth.odb $(ENGINE)/synth.odb
	cp $(ENGINE_RESULTS)/1_2_yosys.v $@

# The lanes are placed by script. The stock macro placer refuses a design
# whose macros are all fixed (MPL-0065), so its step is replaced.
$(ENGINE)/floorplan.hash: FORCE $(ENGINE)/synth.v
	@$(HASH) $@ $(ENGINE)/synth.v $(ENGINE)/floorplan/floorplan.mk $(addprefix flow/fri_engine/,pins.tcl macros.tcl \
		hash_stages.tcl macro_step.tcl pdn.tcl pdn_post.tcl) flow/common/scan_swap.tcl $(ENGINE_INPUTS)

$(ENGINE)/floorplan.odb: $(ENGINE)/floorplan.hash
	$(ENGINE_ORFS) do-2_1_floorplan
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fri_engine/macro_step.tcl RUN_LOG_NAME_STEM=2_2_floorplan_macro
	$(ENGINE_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	cp $(ENGINE_RESULTS)/2_floorplan.odb $@

$(ENGINE)/place_gp.hash: FORCE $(ENGINE)/floorplan.odb
	@$(HASH) $@ $(ENGINE)/floorplan.odb $(addprefix flow/fri_engine/,global_place_post.tcl port_strips.tcl strip_census.tcl ready_tree.tcl scan_en_tree.tcl) \
		flow/common/scan_stitch.tcl flow/common/bisect.tcl $(ENGINE_INPUTS)

$(ENGINE)/place_gp.odb: $(ENGINE)/place_gp.hash
	$(ENGINE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(ENGINE_RESULTS)/3_3_place_gp.odb $@

$(ENGINE)/place.hash: FORCE $(ENGINE)/place_gp.odb
	@$(HASH) $@ $(ENGINE)/place_gp.odb $(ENGINE_INPUTS)

# Timing repair after legalization, whose result stands as the placed design
# that the clock tree starts from.
$(ENGINE)/place.odb: $(ENGINE)/place.hash
	$(ENGINE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	cp $(ENGINE_RESULTS)/3_6_place_repair_timing.odb $(ENGINE_RESULTS)/3_place.odb
	cp $(ENGINE_RESULTS)/3_place.odb $@

# clock tree with the lanes' feeds, and repair against the built tree
$(ENGINE)/cts.hash: FORCE $(ENGINE)/place.odb
	@$(HASH) $@ $(ENGINE)/place.odb $(addprefix flow/fri_engine/,cts_pre.tcl cts_post.tcl fanout_split.tcl clock_buffers.tcl clock_reach.tcl clock_late.tcl clock_balance.tcl clock_feeds.tcl scan_reorder.tcl strip_census.tcl) \
		flow/common/bisect.tcl $(LANE_VIEWS)/fri_lane_slow.latency $(ENGINE_INPUTS)

$(ENGINE)/cts.odb: $(ENGINE)/cts.hash
	$(ENGINE_ORFS) do-4_1_cts do-4_cts
	cp $(ENGINE_RESULTS)/4_cts.odb $@
	cp $(ENGINE_RESULTS)/scan_chains_cts.txt $(ENGINE)/scan_chains.txt

# global routing to M7, saved apart so that detailed routing can restart from it
$(ENGINE)/grt.hash: FORCE $(ENGINE)/cts.odb
	@$(HASH) $@ $(ENGINE)/cts.odb flow/fri_engine/pre_global_route.tcl flow/fri_engine/routing_layers.tcl flow/fri_engine/strip_census.tcl $(ENGINE_INPUTS)

$(ENGINE)/grt.odb: $(ENGINE)/grt.hash
	$(ENGINE_ORFS) do-5_1_grt
	cp $(ENGINE_RESULTS)/5_1_grt.odb $@
	cp $(ENGINE_RESULTS)/5_1_grt.sdc $(ENGINE)/grt.sdc

# detailed routing and fill
$(ENGINE)/route.hash: FORCE $(ENGINE)/grt.odb
	@$(HASH) $@ $(ENGINE)/grt.odb flow/fri_engine/pre_detail_route.tcl flow/fri_engine/routing_layers.tcl $(ENGINE_INPUTS)

$(ENGINE)/route.odb: $(ENGINE)/route.hash
	cp $(ENGINE)/grt.odb $(ENGINE_RESULTS)/5_1_grt.odb
	cp $(ENGINE)/grt.sdc $(ENGINE_RESULTS)/5_1_grt.sdc
	$(ENGINE_ORFS) do-5_2_route do-5_3_fillcell do-5_route.sdc
	cp $(ENGINE_RESULTS)/5_3_fillcell.odb $@

# The ECO writes 5_route.odb, from which the final stage starts.
# The func SDC is read again on extracted parasitics first (eco_sdc.tcl). The
# top's ECO (eco_top.tcl) takes delay buffers out of late clock branches
# (eco_clock.tcl), repairs slew and capacitance (eco_electrical.tcl), repairs
# setup without buffer removal, gives the spine's outer rails their vias
# (rail_ends.tcl) and, after its route, swaps cells to SL on its exit
# extraction (eco_post_swaps.tcl), which eco_swaps.tcl puts onto the routed
# database.
ENGINE_ECO_SCRIPTS := flow/common/eco.tcl flow/common/eco_swaps.tcl $(addprefix flow/fri_engine/,eco_sdc.tcl eco_top.tcl \
	eco_clock.tcl eco_lanes.tcl eco_electrical.tcl eco_post_swaps.tcl rail_ends.tcl routing_layers.tcl spef_bypass.py)

$(ENGINE)/eco.hash: FORCE $(ENGINE)/route.odb
	@$(HASH) $@ $(ENGINE)/route.odb $(ENGINE_ECO_SCRIPTS) $(ENGINE_INPUTS)

$(ENGINE)/eco.odb: $(ENGINE)/eco.hash
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fri_engine/eco_sdc.tcl RUN_LOG_NAME_STEM=5_4_eco_sdc
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fri_engine/eco_top.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_swaps.tcl RUN_LOG_NAME_STEM=5_5_eco_swaps
	cp $(ENGINE_RESULTS)/5_route.odb $@

# The closing ECO on the ECO stage's routed database, which it writes as
# 5_route.odb again: the database extracted in a session of its own
# (eco_fix_spef.tcl), then a buffer ahead of each group of early clk_core
# registers, hold repair, and a route from the guides (eco_fix.tcl).
ENGINE_FIX_SCRIPTS := $(addprefix flow/fri_engine/,eco_fix_spef.tcl eco_fix.tcl routing_layers.tcl)

$(ENGINE)/fix.hash: FORCE $(ENGINE)/eco.odb
	@$(HASH) $@ $(ENGINE)/eco.odb $(ENGINE_FIX_SCRIPTS) $(ENGINE_INPUTS)

$(ENGINE)/fix.odb: $(ENGINE)/fix.hash
	cp $(ENGINE)/eco.odb $(ENGINE_RESULTS)/5_route.odb
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fri_engine/eco_fix_spef.tcl RUN_LOG_NAME_STEM=5_6_fix_spef
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fri_engine/eco_fix.tcl RUN_LOG_NAME_STEM=5_6_fix
	cp $(ENGINE_RESULTS)/5_route.odb $@

# GDS with the lanes' GDS merged in, from the closing ECO's database
$(ENGINE)/final.hash: FORCE $(ENGINE)/fix.odb
	@$(HASH) $@ $(ENGINE)/fix.odb flow/fri_engine/pre_final_report.tcl build/fri_lane/final.gds $(ENGINE_INPUTS)

$(ENGINE)/final.odb: $(ENGINE)/final.hash
	cp $(ENGINE)/fix.odb $(ENGINE_RESULTS)/5_route.odb
	$(ENGINE_ORFS) do-finish do-gds
	cp $(ENGINE_RESULTS)/6_final.gds $(ENGINE)/final.gds
	cp $(ENGINE_RESULTS)/6_final.v $(ENGINE)/final.v
	cp $(ENGINE_RESULTS)/6_final.odb $@

ENGINE_LEFS := $(LANE_LEFS) $(abspath $(LANE_VIEWS))/fri_lane.lef

$(ENGINE)/route.png: $(ENGINE)/final.odb flow/common/layout_image.py
	$(PYTHON_EXE) flow/common/layout_image.py $(ENGINE_RESULTS)/6_final.def $@ --lef $(ENGINE_LEFS) --width 1200

# congestion map of the spine, from the global route's guides
$(ENGINE)/congestion.png: $(ENGINE)/grt.odb flow/fri_engine/congestion_map.py
	openroad -python -exit -no_splash flow/fri_engine/congestion_map.py $(ENGINE)/grt.odb $(ENGINE_RESULTS)/route.guide $@

engine-cts: $(ENGINE)/cts.odb
engine-grt: $(ENGINE)/grt.odb
engine-route: $(ENGINE)/route.odb
engine-eco: $(ENGINE)/eco.odb
engine-fix: $(ENGINE)/fix.odb
engine-final: $(ENGINE)/final.odb
engine-route-image: $(ENGINE)/route.png $(ENGINE)/congestion.png

# feed points at the bumps, from the final layout's M9 straps
signoff/fri_engine.power.toml: $(ENGINE)/final.odb flow/fri_engine/bumps.py
	openroad -python -exit -no_splash flow/fri_engine/bumps.py $(ENGINE)/final.odb $@

# four-state simulation of the final netlist with the lanes' final netlist
engine-netsim: $(ENGINE)/final.odb $(LANE)/final.odb
	tests/netsim/run.sh fri_engine $(ENGINE)/netsim $(ENGINE)/final.v $(LANE)/final.v

engine-netsim-broken: $(ENGINE)/final.odb $(LANE)/final.odb
	mkdir -p $(ENGINE)/netsim_broken
	$(PYTHON_EXE) tests/netsim/break_reset.py $(ENGINE)/final.v $(ENGINE)/netsim_broken/final.v --flop 'u_axi_reset.stage[0]'
	if tests/netsim/run.sh fri_engine $(ENGINE)/netsim_broken $(ENGINE)/netsim_broken/final.v $(LANE)/final.v; then \
		echo "netsim: the simulation passed a top whose AXI reset flop is tied off"; exit 1; fi

# scan shift through every chain of the top, the lanes' chains included; the
# simulator's build takes CHECK_JOBS threads, since it goes beside the top's
# sign-off run
CHECK_JOBS ?= 4
ENGINE_SCAN := SCAN_TOP=fri_engine SCAN_CLOCKS="clk_core clk_axi clk_fabric" SCAN_RESETS="rst_core_n rst_axi_n rst_fabric_n" \
	SCAN_LANE_NETLIST=$(LANE)/final.v SCAN_LANE_CHAINS=$(LANE)/scan_chains.txt SCAN_JOBS=$(CHECK_JOBS)

engine-scan: $(ENGINE)/final.odb $(LANE)/final.odb
	$(ENGINE_SCAN) tests/scan/run.sh $(ENGINE)/final.v $(ENGINE)/scan_chains.txt $(ENGINE)/scan

# the chains traced through the final database against the chain file
engine-scan-trace: $(ENGINE)/final.odb
	openroad -python -exit -no_splash tests/scan/trace_chains.py $(ENGINE)/final.odb $(ENGINE)/scan_chains.txt

engine-scan-trace-broken: $(ENGINE)/final.odb
	$(PYTHON_EXE) tests/scan/break_chain_file.py $(ENGINE)/scan_chains.txt $(ENGINE)/scan_chains_broken.txt
	if openroad -python -exit -no_splash tests/scan/trace_chains.py $(ENGINE)/final.odb $(ENGINE)/scan_chains_broken.txt; then \
		echo "trace_chains: passed a chain file with two flops swapped"; exit 1; fi

engine-scan-broken: $(ENGINE)/final.odb $(LANE)/final.odb
	mkdir -p $(ENGINE)/scan_broken
	$(PYTHON_EXE) tests/scan/break_chain.py $(ENGINE)/final.v $(ENGINE)/scan_broken/final.v
	if $(ENGINE_SCAN) tests/scan/run.sh $(ENGINE)/scan_broken/final.v $(ENGINE)/scan_chains.txt $(ENGINE)/scan_broken; then \
		echo "scan: the simulation passed a top netlist with a cut chain"; exit 1; fi

# redone when the layout, the lanes' layout, the configuration, the pending list
# or the constraints change; the stamp is written only on PASS or OPEN
ENGINE_SIGNOFF_INPUTS = signoff/fri_engine.toml signoff/fri_engine.limits.toml signoff/fri_engine.power.toml \
	signoff/pending constraints/fri_engine design.json tb $(ENGINE_RTL_ALL)

$(ENGINE)/signoff.hash: FORCE $(ENGINE)/final.odb signoff/fri_engine.power.toml
	@$(HASH) $@ $(ENGINE)/final.odb $(ENGINE)/final.gds $(ENGINE)/synth.v $(LANE)/final.gds $(LANE_VIEW_FILES) \
		$(ENGINE_SIGNOFF_INPUTS)

$(ENGINE)/signoff.done: $(ENGINE)/signoff.hash
	signoff run signoff/fri_engine.toml --out $(ENGINE)/signoff -j $(ENGINE_SIGNOFF_CORES) --record
	cp $< $@

engine-signoff: $(ENGINE)/signoff.done

engine-outline: $(ENGINE)/floorplan/floorplan.mk
engine-synth: $(ENGINE)/synth.v
engine-floorplan: $(ENGINE)/floorplan.odb
engine-gplace: $(ENGINE)/place_gp.odb
engine-place: $(ENGINE)/place.odb

# floorplan and scan targets of each level
CHECK_FLOORPLAN := FLOW_HOME=$(FLOW_HOME) openroad -python -exit -no_splash flow/check/check_floorplan.py

check-floorplan-lane: $(LANE)/place_gp.odb
	$(CHECK_FLOORPLAN) fri_lane $(LANE)/place_gp.odb --floorplan $(LANE)/floorplan.odb

check-floorplan-engine: $(ENGINE)/place.odb
	$(CHECK_FLOORPLAN) fri_engine $(ENGINE)/place.odb --var LANE_VIEWS=$(abspath $(LANE_VIEWS))

# The check must fail on a configuration doctored off two of its targets.
check-floorplan-doctored: $(ENGINE)/place.odb
	if $(CHECK_FLOORPLAN) fri_engine $(ENGINE)/place.odb --var LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
		--config tests/cases/check_floorplan/fri_engine_doctored.mk > $(ENGINE)/check_doctored.log; then \
		echo "check_floorplan passed a doctored configuration" >&2; exit 1; fi
	grep '^FAIL layers/config' $(ENGINE)/check_doctored.log
	grep '^FAIL scan/limit' $(ENGINE)/check_doctored.log

# pictures for the run records: the whole block, the spine's centre, the south strip
engine-images: $(ENGINE)/final.odb flow/fri_engine/layout_images.tcl
	mkdir -p $(ENGINE)/images
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(ENGINE)/final.odb IMAGE_DIR=$(ENGINE)/images \
		openroad -gui -no_splash flow/fri_engine/layout_images.tcl

# worst paths of the top's sign-off run for the run records: the worst path of
# each report named below
ENGINE_EXCERPT_RUN ?= fri_engine
# the commit that the run's build came from, which the caller names
ENGINE_EXCERPT_COMMIT ?= $(error name the run's commit: ENGINE_EXCERPT_COMMIT=...)
engine-excerpts: $(ENGINE)/signoff/report.json flow/common/path_excerpts.py
	$(PYTHON_EXE) flow/common/path_excerpts.py --signoff $(ENGINE)/signoff --run '$(ENGINE_EXCERPT_RUN)' \
		--commit '$(ENGINE_EXCERPT_COMMIT)' --out $(ENGINE)/excerpts.txt \
		--select func/SS/setup func/TT/setup func/FF/hold func/SS/hold
