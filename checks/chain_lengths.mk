# Scan chain lengths

CHAINS_ODB ?= $(if $(filter command line,$(origin CHECK_ODB)),$(CHECK_ODB),$(ECO_RESULTS)/6_final.odb)
CHAINS_OUT = $(BUILD)/checks/chain_lengths

.PHONY: check-chains check-chains-fault

check-chains:
	@$(call run_own_check,CHAINS_ODB=$(abspath $(CHAINS_ODB)) \
	  openroad -exit -no_init checks/chain_lengths.tcl,$(CHAINS_OUT)/check.log)

# Show that the check catches flops left off a chain, unequal chains and a
# missing lockup latch
check-chains-fault:
	@mkdir -p $(CHAINS_OUT)
	@echo "Building the chain faults from $(CHAINS_ODB)"
	@FAULT_INPUT=$(abspath $(CHAINS_ODB)) FAULT_OUTPUT=$(abspath $(CHAINS_OUT)/faults.odb) \
	  openroad -exit -no_init tests/cases/chain_faults.tcl 2>&1 | tee $(CHAINS_OUT)/faults.log \
	  || { echo "FAIL: the chain faults were not built"; exit 1; }
	@if CHAINS_ODB=$(abspath $(CHAINS_OUT)/faults.odb) openroad -exit -no_init checks/chain_lengths.tcl 2>&1 \
	    | tee $(CHAINS_OUT)/fault_check.log; then \
	  echo "FAIL: the chain check passed the faulty chains"; exit 1; fi
	@for fault in "coverage: 10 scan flops" "lengths:" "without a lockup latch"; do \
	  grep -q "^FAIL .*$$fault" $(CHAINS_OUT)/fault_check.log || { echo "FAIL: missed $$fault"; exit 1; }; \
	  echo "caught: $$fault"; done
	@echo "PASS: the chain check fails on the faulty chains"
