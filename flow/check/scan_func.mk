# Functional-mode proof behind the false path from the scan inputs

# the Makefile's folders, in case this file is read before them
LANE ?= build/fri_lane
ENGINE ?= build/fri_engine
KIT_DIR ?= build/kit/asap7
CHECKS ?= build/checks

SCAN_FUNC ?= $(CHECKS)/scan_func
SCAN_FUNC_SDC := constraints/fri_engine/func.sdc
SCAN_FUNC_CHECK := $(PYTHON_EXE) flow/check/scan_func_paths.py --lib-dir $(KIT_DIR)/lib/NLDM \
	--top fri_engine --top fri_lane

.PHONY: check-scan-func check-scan-func-broken

check-scan-func: $(ENGINE)/final.odb $(LANE)/final.odb
	$(SCAN_FUNC_CHECK) $(ENGINE)/final.v $(LANE)/final.v --sdc $(SCAN_FUNC_SDC) --summary $(SCAN_FUNC)/summary.txt

# The same proof must fail on copies of the final netlists and the SDC, each
# with one planted fault, and name the fault in its FAIL line.
check-scan-func-broken: $(ENGINE)/final.odb $(LANE)/final.odb
	PYTHON_EXE=$(PYTHON_EXE) tests/scan_func/run.sh $(SCAN_FUNC)/broken $(ENGINE)/final.v $(LANE)/final.v \
		$(SCAN_FUNC_SDC) $(SCAN_FUNC_CHECK)
