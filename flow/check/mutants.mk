# Equivalence of the two control mutants that the bench cannot catch

MUTANTS_PROOF ?= $(CHECKS)/mutants

.PHONY: check-mutant-equivalence

# The proof runs with both mutants' signals cut free; the two negative tasks
# cut a signal that does reach the lanes and must fail.
check-mutant-equivalence: rtl/exchange_xbar.sv rtl/lane_ctrl.sv rtl/clk_gate.sv
	mkdir -p $(MUTANTS_PROOF)
	for task in prove negative_rx_valid negative_partner_hit; do \
		(cd tests/mutants && sby -f -d $(abspath $(MUTANTS_PROOF))/$$task partner_miter.sby $$task) || exit 1; \
		grep -q "DONE (PASS, rc=0)\|DONE (FAIL, rc=0)" $(MUTANTS_PROOF)/$$task/logfile.txt || exit 1; \
	done
