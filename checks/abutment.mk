# Abutment of two instances

ABUTMENT_ODB ?= $(if $(filter command line,$(origin CHECK_ODB)),$(CHECK_ODB),$(ECO_RESULTS)/6_final.odb)
ABUTMENT_NETLIST ?= $(ABUTMENT_ODB:.odb=.v)
ABUTMENT_SPEF ?= $(ABUTMENT_ODB:.odb=.spef)
ABUTMENT_WORK = $(BUILD)/abutment

abutment_pins = $(ORFS) run RUN_SCRIPT=checks/abutment_pins.tcl ABUTMENT_ODB=$(abspath $(1)) \
  RUN_LOG_NAME_STEM=$(2)

# Two instances in sta, one corner a session
abutment_timing = ABUTMENT_CORNER=$(1) ABUTMENT_LIBERTY='$(call corner_liberty,$(1))' \
  ABUTMENT_NETLIST=$(ABUTMENT_NETLIST) ABUTMENT_SPEF=$(ABUTMENT_SPEF) ABUTMENT_WORK=$(ABUTMENT_WORK) \
  ABUTMENT_FAULT=$(2) NUM_CORES=$(NUM_CORES) sta -no_init -no_splash -exit checks/abutment_timing.tcl

.PHONY: check-abutment check-abutment-fault

check-abutment: $(ABUTMENT_ODB) $(ABUTMENT_NETLIST) $(ABUTMENT_SPEF)
	@mkdir -p $(ABUTMENT_WORK)
	@failed=""; \
	$(call abutment_pins,$(ABUTMENT_ODB),abutment_pins) || failed="$$failed pins"; \
	$(foreach corner,slow fast,$(call abutment_timing,$(corner)) 2>&1 | tee $(ABUTMENT_WORK)/timing_$(corner).log \
	  || failed="$$failed $(corner)";) \
	if [ -n "$$failed" ]; then echo "FAIL: the abutment check failed on:$$failed"; exit 1; fi; \
	echo "PASS: every fb_out_ pin meets its fb_in_ twin, and the forwarded stream meets setup and hold at slow and fast"

# Show that the check catches a moved pin and a slow wire between the instances
check-abutment-fault: $(ABUTMENT_ODB) $(ABUTMENT_NETLIST) $(ABUTMENT_SPEF)
	@mkdir -p $(ABUTMENT_WORK)
	$(ORFS) run RUN_SCRIPT=tests/cases/abutment_pin_fault.tcl FAULT_INPUT=$(abspath $(ABUTMENT_ODB)) \
	  FAULT_OUTPUT=$(abspath $(BUILD)/abutment_fault.odb) RUN_LOG_NAME_STEM=abutment_pin_fault
	@if $(call abutment_pins,$(BUILD)/abutment_fault.odb,abutment_pins_fault) > $(ABUTMENT_WORK)/pins_fault.log 2>&1; then \
	  echo "FAIL: the abutment check passed a moved fb_in_ pin"; exit 1; fi
	@grep -q "^FAIL twin fb_out_data\[37\]: fb_out_data\[37\] spans" $(ABUTMENT_WORK)/pins_fault.log || \
	  { echo "FAIL: missed the moved fb_in_data[37]"; exit 1; }
	@grep "^FAIL" $(ABUTMENT_WORK)/pins_fault.log
	@echo "caught: fb_in_data[37] moved"
	@if $(call abutment_timing,slow,tests/cases/abutment_timing_fault.tcl) > $(ABUTMENT_WORK)/timing_fault.log 2>&1; then \
	  echo "FAIL: the abutment check passed 1 ns on a stream wire"; exit 1; fi
	@grep -q "^FAIL setup u_east/fb_in_data\[17\]" $(ABUTMENT_WORK)/timing_fault.log || \
	  { echo "FAIL: missed the slow wire on fb_in_data[17]"; exit 1; }
	@grep "^Annotated\|^FAIL setup" $(ABUTMENT_WORK)/timing_fault.log
	@echo "caught: 1 ns on the fb_in_data[17] wire"
	@echo "PASS: the abutment check fails on a moved pin and on a slow stream wire"
