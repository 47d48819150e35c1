# Clock insertion and skew

# A final database is timed with its own SPEF, any earlier one with the
# placement estimate.
CLOCK_TREE_ODB ?= $(if $(filter command line,$(origin CHECK_ODB)),$(CHECK_ODB),$(ECO_RESULTS)/6_final.odb)
CLOCK_TREE_SPEF ?= $(if $(filter 6_final.odb,$(notdir $(CLOCK_TREE_ODB))),$(CLOCK_TREE_ODB:.odb=.spef))

clock_tree = $(ORFS) run RUN_SCRIPT=checks/clock_tree.tcl CLOCK_TREE_ODB=$(abspath $(1)) \
  CLOCK_TREE_SPEF=$(if $(2),$(abspath $(2))) CLOCK_TREE_CORNER=$(3) RUN_LOG_NAME_STEM=clock_tree$(4)_$(3)

.PHONY: check-clock-tree check-clock-tree-fault

# Each corner in a session of its own
check-clock-tree: $(CLOCK_TREE_ODB) $(CLOCK_TREE_SPEF)
	@failed=""; \
	for corner in slow fast; do \
	  $(call clock_tree,$(CLOCK_TREE_ODB),$(CLOCK_TREE_SPEF),$$corner) || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: clock insertion or skew out of limits at$$failed"; exit 1; fi; \
	echo "PASS: clk_core and clk_ctrl within 350 ps of insertion and 80 ps of skew at slow and fast"

# Show that the check catches a memory clock pin behind a buffer chain
# The changed database no longer matches its SPEF, so it is timed with the
# placement estimate.
check-clock-tree-fault: $(CLOCK_TREE_ODB)
	$(ORFS) run RUN_SCRIPT=tests/cases/clock_tree_fault.tcl FAULT_INPUT=$(abspath $(CLOCK_TREE_ODB)) \
	  FAULT_OUTPUT=$(abspath $(BUILD)/clock_tree_fault.odb) RUN_LOG_NAME_STEM=clock_tree_fault
	@if $(call clock_tree,$(BUILD)/clock_tree_fault.odb,,slow,_fault) > $(BUILD)/clock_tree_fault.log 2>&1; then \
	  echo "FAIL: the clock tree check passed a memory clock pin behind ten buffers"; exit 1; fi
	@grep "u_fb_mem1/u_ram/clk" $(BUILD)/clock_tree_fault.log | grep -v "^\[" || true
	@for fault in "clk_core insertion: .* at u_fb_mem1/u_ram/clk" "clk_core skew"; do \
	  grep -q "^FAIL $$fault" $(BUILD)/clock_tree_fault.log || { echo "FAIL: missed $$fault"; exit 1; }; \
	  echo "caught: $$fault"; done
	@echo "PASS: the clock tree check fails on a memory clock pin behind ten buffers"
