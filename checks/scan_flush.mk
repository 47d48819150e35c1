# Scan flush simulation

CHECK_NETLIST ?= $(ECO_RESULTS)/6_final.v
FLUSH_OUT = $(BUILD)/checks/scan_flush
FLUSH_FAULT_OUT = $(BUILD)/checks/scan_flush_fault
FLUSH_THREADS = 4

# Cell models from the kit's slow Liberty, all three thresholds
# Yosys builds no model for the clock gate, whose model is in tb/models.
ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLUSH_LIBERTY = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))
FLUSH_MODELS = tb/models/asap7_cells.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv

.PHONY: check-scan-flush check-scan-flush-fault

$(BUILD)/checks/asap7_cells.v: $(FLUSH_LIBERTY)
	@mkdir -p $(@D)
	@test $(words $(FLUSH_LIBERTY)) -eq 15 || { echo "FAIL: $(words $(FLUSH_LIBERTY)) of 15 Liberty files found in $(ASAP7_NLDM)"; exit 1; }
	@echo "Writing cell models from the Liberty files"
	@yosys -q -l $@.log -p 'read_liberty -ignore_miss_func $(FLUSH_LIBERTY); write_verilog -noattr $@' \
	  || { echo "FAIL: the cell models were not written"; exit 1; }

# Copy of the netlist, rewritten only when it changes
$(FLUSH_OUT)/netlist.v: FORCE
	@mkdir -p $(@D)
	@test -f $(CHECK_NETLIST) || { echo "FAIL: no netlist $(CHECK_NETLIST)"; exit 1; }
	@cmp -s $(CHECK_NETLIST) $@ || cp $(CHECK_NETLIST) $@

# Simulator for a netlist
# The C++ is compiled without optimization: the run takes a second, the
# compile minutes.
$(BUILD)/checks/%/Vscan_flush_tb: $(BUILD)/checks/%/netlist.v $(BUILD)/checks/asap7_cells.v $(FLUSH_MODELS) checks/scan_flush_tb.sv
	@echo "Building the flush simulator for $< in $(@D)/obj (a few minutes)"
	@verilator --binary --timing --timescale 1ps/1ps -j $(FLUSH_THREADS) --build-jobs $(FLUSH_THREADS) \
	  --output-split 5000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Wno-fatal -Wno-lint -Wno-style \
	  --top-module scan_flush_tb --Mdir $(@D)/obj -o $(abspath $@) \
	  $(BUILD)/checks/asap7_cells.v $(FLUSH_MODELS) $< checks/scan_flush_tb.sv > $(@D)/verilator.log 2>&1 \
	  || { tail -n 20 $(@D)/verilator.log; echo "FAIL: the flush simulator was not built"; exit 1; }

check-scan-flush: $(FLUSH_OUT)/Vscan_flush_tb
	@$(call run_own_check,python3 -u checks/scan_flush.py $(FLUSH_OUT)/netlist.v $<,$(FLUSH_OUT)/check.log)

# Show that the flush catches two swapped scan inputs and an open one
$(FLUSH_FAULT_OUT)/netlist.v: $(FLUSH_OUT)/netlist.v tests/cases/scan_flush_fault.py
	@mkdir -p $(@D)
	python3 tests/cases/scan_flush_fault.py $< $@

check-scan-flush-fault: $(FLUSH_FAULT_OUT)/Vscan_flush_tb
	@if python3 -u checks/scan_flush.py $(FLUSH_FAULT_OUT)/netlist.v $< 2>&1 | tee $(FLUSH_FAULT_OUT)/check.log; then \
	  echo "FAIL: the flush passed the broken chains"; exit 1; fi
	@for chain in 0 1 3; do \
	  grep -q "^FAIL chain $$chain: the output is not the input delayed" $(FLUSH_FAULT_OUT)/check.log || { echo "FAIL: missed chain $$chain"; exit 1; }; \
	  echo "caught: chain $$chain"; done
	@grep -q "^FAIL: 3 of 8 chains" $(FLUSH_FAULT_OUT)/check.log || { echo "FAIL: other chains failed too"; exit 1; }
	@echo "PASS: the flush fails on the broken chains"
