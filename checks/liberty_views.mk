# Liberty views and their check against the routed block

VIEWS_ODB ?= $(if $(filter command line,$(origin CHECK_ODB)),$(CHECK_ODB),$(ECO_RESULTS)/6_final.odb)
VIEWS_NETLIST ?= $(VIEWS_ODB:.odb=.v)
VIEWS_SPEF ?= $(VIEWS_ODB:.odb=.spef)
VIEWS_DIR = $(BUILD)/views
VIEW_CORNERS = slow typical fast

# Port timing in sta, of the block (flat) or of a late and an early view
views_timing = VIEWS_CORNER=$(1) VIEWS_MODE=$(2) VIEWS_LIBERTY='$(call corner_liberty,$(1))' \
  VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_VIEW=$(3) VIEWS_EARLY=$(4) VIEWS_DIR=$(VIEWS_DIR) \
  VIEWS_TABLE=$(VIEWS_DIR)/block_$(1).txt VIEWS_VIEW_TABLE=$(5) NUM_CORES=$(NUM_CORES) \
  sta -no_init -no_splash -exit checks/liberty_views_timing.tcl

.PHONY: liberty-views check-liberty-views check-liberty-views-fault
liberty-views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/pcu_$(corner).lib $(VIEWS_DIR)/pcu_$(corner)_early.lib)

# One corner a session, which writes the late and the early view
$(VIEWS_DIR)/pcu_%.lib: $(VIEWS_ODB) $(VIEWS_SPEF) checks/liberty_views_write.tcl checks/liberty_views.sdc constraints/environment.sdc
	@mkdir -p $(VIEWS_DIR)
	$(ORFS) run RUN_SCRIPT=checks/liberty_views_write.tcl VIEWS_CORNER=$* \
	  VIEWS_LIBERTY='$(call corner_liberty,$*)' VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
	  VIEWS_SPEF=$(abspath $(VIEWS_SPEF)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) RUN_LOG_NAME_STEM=liberty_view_$*

$(VIEWS_DIR)/pcu_%_early.lib: $(VIEWS_DIR)/pcu_%.lib
	@test -s $@ || { echo "FAIL: $@ was not written with $<"; exit 1; }

# Port timing of the routed block
$(VIEWS_DIR)/block_%.txt: $(VIEWS_NETLIST) $(VIEWS_SPEF) checks/liberty_views_timing.tcl checks/liberty_views.sdc constraints/environment.sdc
	@mkdir -p $(VIEWS_DIR)
	$(call views_timing,$*,flat) 2>&1 | tee $(VIEWS_DIR)/block_$*.log

check-liberty-views: liberty-views $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/block_$(corner).txt)
	@failed=""; \
	$(foreach corner,$(VIEW_CORNERS),$(call views_timing,$(corner),view,$(VIEWS_DIR)/pcu_$(corner).lib,$(VIEWS_DIR)/pcu_$(corner)_early.lib,$(VIEWS_DIR)/view_$(corner).txt) 2>&1 \
	  | tee $(VIEWS_DIR)/view_$(corner).log | grep -v "^Warning" || failed="$$failed $(corner)";) \
	if [ -n "$$failed" ]; then echo "FAIL: a Liberty view misses the routed block at:$$failed"; exit 1; fi; \
	echo "PASS: the late and early views at $(VIEW_CORNERS) are within 10 ps of the routed block under sign-off's derate with no setup or hold figure optimistic, and so is their clock-to-output without derate"

# Show that the check catches one arc moved by 20 ps, in the late view and in
# the early one, and views whose setup and hold arcs carry no derate
views_fault = $(VIEWS_DIR)/fault/view_fault_$(1).log
check-liberty-views-fault: liberty-views $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/block_$(corner).txt)
	@mkdir -p $(VIEWS_DIR)/fault
	tclsh tests/cases/liberty_view_fault.tcl setup $(VIEWS_DIR)/pcu_slow.lib $(VIEWS_DIR)/fault/pcu_slow_fault.lib
	@if $(call views_timing,slow,view,$(VIEWS_DIR)/fault/pcu_slow_fault.lib,$(VIEWS_DIR)/pcu_slow_early.lib,$(VIEWS_DIR)/fault/view_fault_setup.txt) \
	    > $(call views_fault,setup) 2>&1; then \
	  echo "FAIL: the Liberty view check passed a late view with one arc moved by 20 ps"; exit 1; fi
	@grep "^FAIL" $(call views_fault,setup) || true
	@grep -q "^FAIL derated setup fb_in_data\[9\] rise: .*off by -20" $(call views_fault,setup) || \
	  { echo "FAIL: missed the edited setup arc of fb_in_data[9]"; exit 1; }
	@echo "caught: fb_in_data[9] rising setup 20 ps longer"
	tclsh tests/cases/liberty_view_fault.tcl clock-to-output $(VIEWS_DIR)/pcu_slow_early.lib $(VIEWS_DIR)/fault/pcu_slow_early_fault.lib
	@if $(call views_timing,slow,view,$(VIEWS_DIR)/pcu_slow.lib,$(VIEWS_DIR)/fault/pcu_slow_early_fault.lib,$(VIEWS_DIR)/fault/view_fault_clock-to-output.txt) \
	    > $(call views_fault,clock-to-output) 2>&1; then \
	  echo "FAIL: the Liberty view check passed an early view with one arc moved by 20 ps"; exit 1; fi
	@grep "^FAIL" $(call views_fault,clock-to-output) || true
	@grep -q "^FAIL derated clock-to-output-min fb_out_data\[9\] rise: " $(call views_fault,clock-to-output) || \
	  { echo "FAIL: missed the edited clock-to-output arc of fb_out_data[9]"; exit 1; }
	@echo "caught: fb_out_data[9] rising clock-to-output 20 ps shorter in the early view"
	@$(foreach corner,$(VIEW_CORNERS),\
	  $(foreach view,pcu_$(corner) pcu_$(corner)_early,\
	    tclsh tests/cases/liberty_view_fault.tcl no-derate $(VIEWS_DIR)/$(view).lib $(VIEWS_DIR)/fault/$(view)_no_derate.lib \
	      $(VIEWS_DIR)/pcu_$(corner)_model.lib || exit 1;) \
	  if $(call views_timing,$(corner),view,$(VIEWS_DIR)/fault/pcu_$(corner)_no_derate.lib,$(VIEWS_DIR)/fault/pcu_$(corner)_early_no_derate.lib,$(VIEWS_DIR)/fault/view_fault_no_derate_$(corner).txt) \
	      > $(call views_fault,no-derate_$(corner)) 2>&1; then \
	    echo "FAIL: the Liberty view check passed views at the $(corner) corner whose setup and hold arcs carry no derate"; exit 1; fi; \
	  grep -A1 "^With derate" $(call views_fault,no-derate_$(corner)); \
	  grep -c "^FAIL derated \(setup\|hold\) .*optimistic by" $(call views_fault,no-derate_$(corner)) \
	    | sed 's/$$/ setup and hold figures optimistic at the $(corner) corner/'; \
	  grep -q "^FAIL derated \(setup\|hold\) .*optimistic by" $(call views_fault,no-derate_$(corner)) || \
	    { echo "FAIL: found no optimistic setup or hold arc in the views without derate at the $(corner) corner"; exit 1; }; \
	  echo "caught: setup and hold arcs without derate at the $(corner) corner";)
	@echo "PASS: the Liberty view check fails on a late and an early view with one arc moved by 20 ps, and on views without derate at $(VIEW_CORNERS)"
