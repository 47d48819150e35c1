# Sustained rate at the other lane counts

# The sign-off bench runs the chosen LANES only, and the specification holds
# the sustained rate at every LANES from 3 to 6, so the workload is run again
# at each other setting and held to the locked segment_lane_cycles goal.
LANES_RANGE = 4 5 6
LANES_RANGE_OUT = $(BUILD)/checks/lanes_range
LANES_RANGE_THREADS = 4
LANES_RANGE_SOURCES = $(wildcard $(RTL_DIR)/*.sv) $(wildcard tb/*.sv tb/models/*.sv model/*.sv) design.json \
  checks/lanes_range.py
LANES_RANGE_BENCHES = $(foreach lanes,$(LANES_RANGE),$(LANES_RANGE_OUT)/lanes_$(lanes)/obj/bench)

# No lane count can beat 256 tone groups of 64 three-cycle products, which is
# 49,152 cycles times lanes, so the fault limit lies below every setting.
LANES_RANGE_FAULT_LIMIT = 48000

.PHONY: check-lanes-range check-lanes-range-fault

$(LANES_RANGE_OUT)/lanes_%/obj/bench: $(LANES_RANGE_SOURCES)
	@python3 -u checks/lanes_range.py build $* --rtl $(RTL_DIR) --out $(LANES_RANGE_OUT) \
	  --threads $(LANES_RANGE_THREADS) || { echo "FAIL: the bench was not built at LANES = $*"; exit 1; }

check-lanes-range: $(LANES_RANGE_BENCHES)
	@$(call run_own_check,python3 -u checks/lanes_range.py run $(LANES_RANGE) --out $(LANES_RANGE_OUT),$(LANES_RANGE_OUT)/check.log)

# Show that the check fails at every setting when the limit is below the
# measured figure
check-lanes-range-fault: $(LANES_RANGE_BENCHES)
	@if python3 -u checks/lanes_range.py run $(LANES_RANGE) --out $(LANES_RANGE_OUT) \
	    --limit $(LANES_RANGE_FAULT_LIMIT) 2>&1 | tee $(LANES_RANGE_OUT)/fault.log; then \
	  echo "FAIL: the rate check passed a limit of $(LANES_RANGE_FAULT_LIMIT)"; exit 1; fi
	@for lanes in $(LANES_RANGE); do \
	  grep -q "^FAIL lanes $$lanes: segment_cycles x lanes = [0-9]* is over $(LANES_RANGE_FAULT_LIMIT)$$" \
	    $(LANES_RANGE_OUT)/fault.log || { echo "FAIL: missed LANES = $$lanes"; exit 1; }; \
	  echo "caught: LANES = $$lanes"; done
	@echo "PASS: the rate check fails when the limit is below the measured figure"
