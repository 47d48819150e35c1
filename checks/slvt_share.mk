# SLVT share of placed cells

# SLVT limit of the specification, in percent of the placed cells
SLVT_LIMIT = 25
SLVT_ODB ?= $(if $(filter command line,$(origin CHECK_ODB)),$(CHECK_ODB),$(ECO_RESULTS)/6_final.odb)
SLVT_OUT = $(BUILD)/checks/slvt_share

.PHONY: check-slvt check-slvt-fault

check-slvt:
	@$(call run_own_check,SLVT_LIMIT=$(SLVT_LIMIT) SLVT_ODB=$(abspath $(SLVT_ODB)) \
	  openroad -exit -no_init checks/slvt_share.tcl,$(SLVT_OUT)/check.log)

# Show that one SLVT cell above the limit fails, and that exactly the limit
# passes even with every physical-only cell made SLVT
check-slvt-fault:
	@mkdir -p $(SLVT_OUT)
	@echo "Building the SLVT cases from $(SLVT_ODB)"
	@SLVT_LIMIT=$(SLVT_LIMIT) FAULT_INPUT=$(abspath $(SLVT_ODB)) FAULT_OVER=$(abspath $(SLVT_OUT)/over.odb) \
	  FAULT_LIMIT=$(abspath $(SLVT_OUT)/limit.odb) openroad -exit -no_init tests/cases/slvt_faults.tcl \
	  > $(SLVT_OUT)/faults.log 2>&1 || { tail -n 5 $(SLVT_OUT)/faults.log; echo "FAIL: the SLVT cases were not built"; exit 1; }
	@if SLVT_LIMIT=$(SLVT_LIMIT) SLVT_ODB=$(abspath $(SLVT_OUT)/over.odb) \
	    openroad -exit -no_init checks/slvt_share.tcl 2>&1 | tee $(SLVT_OUT)/over.log; then \
	  echo "FAIL: the SLVT check passed one cell above the limit"; exit 1; fi
	@grep -q "^FAIL: SLVT is" $(SLVT_OUT)/over.log || { echo "FAIL: the SLVT check failed for another reason"; exit 1; }
	@SLVT_LIMIT=$(SLVT_LIMIT) SLVT_ODB=$(abspath $(SLVT_OUT)/limit.odb) \
	  openroad -exit -no_init checks/slvt_share.tcl 2>&1 | tee $(SLVT_OUT)/limit.log \
	  || { echo "FAIL: the SLVT check failed exactly at the limit"; exit 1; }
	@echo "PASS: the SLVT check fails one cell above the limit and passes at it"
