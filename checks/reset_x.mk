# Four-state reset simulation

# The simulation runs on the RTL. In the gate netlist the synthesized reset
# logic reads an unknown register twice, for example as the NOR of Q and its
# inverse, which is 0 in silicon but unknown in a four-state simulator, so
# registers that the hardware resets stay unknown there.
RESET_X_RTL ?= $(RTL_DIR)
RESET_X_OUT = $(BUILD)/checks/reset_x
RESET_X_FAULT_OUT = $(BUILD)/checks/reset_x_fault
RESET_X_MODELS = tb/models/asap7_cells.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv

# Convert, compile and run the RTL of a folder, $(call reset_x_run,RTL,OUT)
# Case statements become multiplexer trees before the Verilog is written,
# because Yosys writes a parallel case as a casez, which takes an unknown
# select as its default and would hide the X.
define reset_x_run
mkdir -p $(2); \
echo "Converting the RTL in $(1) with Yosys"; \
sources="$$(echo $(1)/*.sv)"; \
yosys -q -l $(2)/yosys.log -p "read_verilog -sv -lib $(RESET_X_MODELS); \
  read_slang --top pcu --ignore-assertions $$sources; \
  proc; memory; pmuxtree; bwmuxmap; opt_clean; write_verilog -noattr $(2)/pcu.v" && \
echo "Compiling with Icarus" && \
iverilog -g2012 -s reset_x_tb -o $(2)/reset_x.vvp $(RESET_X_MODELS) $(2)/pcu.v checks/reset_x_tb.sv && \
vvp -n $(2)/reset_x.vvp
endef

.PHONY: check-reset-x check-reset-x-fault

check-reset-x:
	@$(call run_own_check,$(call reset_x_run,$(RESET_X_RTL),$(RESET_X_OUT)),$(RESET_X_OUT)/check.log)

# Show that the check catches a control register left out of reset
check-reset-x-fault:
	@python3 tests/cases/reset_x_fault.py $(RESET_X_RTL) $(RESET_X_FAULT_OUT)/rtl
	@{ $(call reset_x_run,$(RESET_X_FAULT_OUT)/rtl,$(RESET_X_FAULT_OUT)); } 2>&1 | tee $(RESET_X_FAULT_OUT)/check.log || true
	@tail -n 1 $(RESET_X_FAULT_OUT)/check.log | grep -q "^FAIL: " \
	  || { echo "FAIL: the reset check did not fail on the RTL without the write response reset"; exit 1; }
	@grep -q "^csr_bvalid unknown" $(RESET_X_FAULT_OUT)/check.log || { echo "FAIL: csr_bvalid was not found unknown"; exit 1; }
	@echo "PASS: the reset check fails when the write response has no reset"
