# Hand-off views and their read-back

VIEWS_ODB ?= $(if $(filter command line,$(origin CHECK_ODB)),$(CHECK_ODB),$(ECO_RESULTS)/6_final.odb)
VIEWS_GDS ?= $(VIEWS_ODB:.odb=.gds)
VIEWS_SPEF ?= $(VIEWS_ODB:.odb=.spef)
VIEWS_DIR = $(BUILD)/views
VIEWS_CHECK = $(VIEWS_DIR)/check
VIEWS_THREADS = 2
VIEW_MODES = func shift
VIEW_CORNERS = slow typical fast
VIEWS_LYT = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
views_lefs = $(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)
views_openroad = openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS)
views_sta = sta -no_init -no_splash -exit

.PHONY: views view-gds view-lef view-netlist view-spef view-sdc view-pins

views: liberty-views view-gds view-lef view-netlist view-spef view-sdc view-pins
	@echo "Views of $(VIEWS_ODB) in $(VIEWS_DIR)"
	@ls -l $(VIEWS_DIR)/pcu*

view-gds: $(VIEWS_DIR)/pcu.gds
view-lef: $(VIEWS_DIR)/pcu.lef
view-netlist: $(VIEWS_DIR)/pcu.v $(VIEWS_DIR)/pcu_physical.v
view-spef: $(VIEWS_DIR)/pcu.spef
view-sdc: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/pcu_$(mode)_$(corner).sdc))
view-pins: $(VIEWS_DIR)/pcu_pins.csv

# The flow's GDS and SPEF are handed over as they are. The kit's extraction
# rules hold one RC corner, so one SPEF serves SS, TT and FF.
$(VIEWS_DIR)/pcu.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/pcu.spef: $(VIEWS_SPEF)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/pcu.lef: $(VIEWS_ODB) flow/views_lef.tcl
	@mkdir -p $(@D)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) $(views_openroad) flow/views_lef.tcl

$(VIEWS_DIR)/pcu.v $(VIEWS_DIR)/pcu_physical.v &: $(VIEWS_ODB) flow/views_netlist.tcl
	@mkdir -p $(@D)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) $(views_openroad) flow/views_netlist.tcl

# Each mode's SDC at each corner with the clock references resolved, and the
# same constraints one port a line for the pin map
views_mode = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))

$(VIEWS_DIR)/pcu_%.sdc $(VIEWS_DIR)/resolved/pcu_%.sdc &: $(wildcard constraints/*.sdc) \
    $(VIEWS_DIR)/pcu.v $(VIEWS_DIR)/pcu.spef flow/views_sdc.tcl
	@mkdir -p $(VIEWS_DIR)/resolved
	VIEWS_MODE_SDC=constraints/pcu_$(call views_mode,$*).sdc VIEWS_CORNER=$(call views_corner,$*) \
	  VIEWS_LIBERTY='$(call corner_liberty,$(call views_corner,$*))' VIEWS_NETLIST=$(VIEWS_DIR)/pcu.v \
	  VIEWS_SPEF=$(VIEWS_DIR)/pcu.spef VIEWS_SDC_OUT=$(VIEWS_DIR)/pcu_$*.sdc \
	  VIEWS_SDC_FLAT=$(VIEWS_DIR)/resolved/pcu_$*.sdc NUM_CORES=$(VIEWS_THREADS) $(views_sta) flow/views_sdc.tcl 2>&1 \
	  | tee $(VIEWS_DIR)/resolved/pcu_$*.log | grep -v "^Warning"

$(VIEWS_DIR)/pcu_pins.csv $(VIEWS_DIR)/pcu_pins.rst &: $(VIEWS_ODB) $(VIEWS_DIR)/resolved/pcu_func_slow.sdc \
    $(VIEWS_DIR)/resolved/pcu_shift_slow.sdc flow/views_pins.tcl
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC_FLAT_FUNC=$(VIEWS_DIR)/resolved/pcu_func_slow.sdc \
	  VIEWS_SDC_FLAT_SHIFT=$(VIEWS_DIR)/resolved/pcu_shift_slow.sdc VIEWS_PINS=$(VIEWS_DIR)/pcu_pins.csv \
	  VIEWS_PIN_GROUPS=$(VIEWS_DIR)/pcu_pins.rst $(views_openroad) flow/views_pins.tcl

# Read-back
# Each view is read by the tool that an integrator would use and compared
# with the routed database or the project's own constraints.
.PHONY: check-views check-view-lef check-view-row check-view-gds check-view-netlist check-view-spef check-view-sdc \
  check-views-fault

check-views: check-view-lef check-view-row check-view-gds check-view-netlist check-view-spef check-view-sdc
	@echo "PASS: every hand-off view reads back and matches the routed block"

check-view-lef: $(VIEWS_DIR)/pcu.lef
	@$(call run_own_check,VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$< $(views_openroad) checks/views_lef.tcl,$(VIEWS_CHECK)/lef.log)

# Four abstracts in a row, with the chip's straps over them
views_row = VIEWS_TECH_LEF=$(call orfs_value,TECH_LEF) VIEWS_LEF=$(1) VIEWS_WORK=$(VIEWS_CHECK) \
  VIEWS_SOURCES=signoff/power_sources.toml $(views_openroad) checks/views_row.tcl

check-view-row: $(VIEWS_DIR)/pcu.lef signoff/power_sources.toml
	@$(call run_own_check,$(call views_row,$<),$(VIEWS_CHECK)/row.log)

check-view-gds: $(VIEWS_DIR)/pcu.gds $(VIEWS_DIR)/pcu_pins.csv $(VIEWS_DIR)/pcu.lef
	@$(call run_own_check,klayout -b -r checks/views_gds.py -rd gds=$< -rd pins=$(VIEWS_DIR)/pcu_pins.csv \
	  -rd lef=$(VIEWS_DIR)/pcu.lef -rd lyt=$(VIEWS_LYT),$(VIEWS_CHECK)/gds.log)

$(VIEWS_CHECK)/reference.txt: $(VIEWS_ODB) checks/views_reference.tcl
	@mkdir -p $(@D)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_REFERENCE=$@ $(views_openroad) checks/views_reference.tcl

# The logical netlist in OpenSTA, the physical one in OpenROAD
views_netlist = VIEWS_CHECK_NETLIST=$(1) VIEWS_REFERENCE=$(VIEWS_CHECK)/reference.txt \
  VIEWS_LIBERTY='$(call corner_liberty,slow)' VIEWS_LEFS='$(views_lefs)'

check-view-netlist: $(VIEWS_DIR)/pcu.v $(VIEWS_DIR)/pcu_physical.v $(VIEWS_CHECK)/reference.txt
	@$(call run_own_check,$(call views_netlist,$(VIEWS_DIR)/pcu.v) $(views_sta) checks/views_netlist.tcl \
	  | grep -v "^Warning 1212",$(VIEWS_CHECK)/netlist.log)
	@$(call run_own_check,$(call views_netlist,$(VIEWS_DIR)/pcu_physical.v) $(views_openroad) checks/views_netlist.tcl \
	  | grep -v "ORD-2011",$(VIEWS_CHECK)/netlist_physical.log)

# One corner a session
views_spef = VIEWS_CORNER=$(1) VIEWS_LIBERTY='$(call corner_liberty,$(1))' VIEWS_NETLIST=$(VIEWS_DIR)/pcu.v \
  VIEWS_CHECK_SPEF=$(2) NUM_CORES=$(VIEWS_THREADS) $(views_sta) checks/views_spef.tcl 2>&1 | grep -v "^Warning 1212"

check-view-spef: $(VIEWS_DIR)/pcu.spef $(VIEWS_DIR)/pcu.v
	@failed=""; \
	$(foreach corner,$(VIEW_CORNERS),($(call run_own_check,$(call views_spef,$(corner),$<),$(VIEWS_CHECK)/spef_$(corner).log)) \
	  || failed="$$failed $(corner)";) \
	if [ -n "$$failed" ]; then echo "FAIL: the SPEF does not read back at:$$failed"; exit 1; fi; \
	echo "PASS: the SPEF annotates the hand-off netlist at slow, typical and fast"

# Port budgets with the project's SDC and with the hand-off SDC, one mode
# and corner a session. Both take the same reference registers, so the
# budgets must agree to the 0.01 ps that the tables are written in.
VIEWS_SDC_TOLERANCE = 0.01
views_table = $(VIEWS_CHECK)/budgets_$(1)_$(2)_$(3).txt
views_budgets = VIEWS_CORNER=$(2) VIEWS_LIBERTY='$(call corner_liberty,$(2))' VIEWS_NETLIST=$(VIEWS_DIR)/pcu.v \
  VIEWS_SPEF=$(VIEWS_DIR)/pcu.spef VIEWS_CHECK_SDC=$(3) VIEWS_PROJECT_SDC=$(4) VIEWS_BUDGETS=$(5) \
  VIEWS_REFERENCE=$(6) VIEWS_TOLERANCE=$(VIEWS_SDC_TOLERANCE) NUM_CORES=$(VIEWS_THREADS) \
  $(views_sta) checks/views_sdc.tcl 2>&1 | grep -v "^Warning 1212"
views_project = $(call views_budgets,$(1),$(2),constraints/pcu_$(1).sdc,1,$(call views_table,project,$(1),$(2)).new,)
views_handoff = $(call views_budgets,$(1),$(2),$(VIEWS_DIR)/pcu_$(1)_$(2).sdc,0,$(call views_table,handoff,$(1),$(2)),$(call views_table,project,$(1),$(2)))

$(VIEWS_CHECK)/budgets_project_%.txt: $(VIEWS_DIR)/pcu.v $(VIEWS_DIR)/pcu.spef $(wildcard constraints/*.sdc) checks/views_sdc.tcl
	@mkdir -p $(@D)
	@$(call run_own_check,$(call views_project,$(call views_mode,$*),$(call views_corner,$*)),$(@:.txt=.log))
	@mv $@.new $@

check-view-sdc: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/pcu_$(mode)_$(corner).sdc)) \
    $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call views_table,project,$(mode),$(corner))))
	@failed=""; \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  ($(call run_own_check,$(call views_handoff,$(mode),$(corner)),$(VIEWS_CHECK)/sdc_$(mode)_$(corner).log)) \
	  || failed="$$failed $(mode)/$(corner)";)) \
	if [ -n "$$failed" ]; then echo "FAIL: the hand-off SDC differs from the project's at:$$failed"; exit 1; fi; \
	echo "PASS: the hand-off SDCs give the project's port budgets in both modes at slow, typical and fast"

# Damaged views
# Each check must fail on its damaged view, and for the damage it was given.
views_caught = grep -q $(2) $(1) || { echo "FAIL: missed $(3)"; exit 1; }; echo "caught: $(3)"

check-views-fault: $(VIEWS_DIR)/pcu.lef signoff/power_sources.toml $(VIEWS_DIR)/pcu.gds $(VIEWS_DIR)/pcu.v $(VIEWS_DIR)/pcu.spef \
    $(VIEWS_DIR)/pcu_func_slow.sdc $(VIEWS_DIR)/pcu_pins.csv $(VIEWS_CHECK)/reference.txt $(VIEWS_CHECK)/budgets_project_func_slow.txt
	@mkdir -p $(VIEWS_CHECK)/fault
	@echo "Damaging the abstract"
	@tclsh tests/cases/views_lef_fault.tcl $(VIEWS_DIR)/pcu.lef $(VIEWS_CHECK)/fault/pcu.lef
	@if VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(VIEWS_CHECK)/fault/pcu.lef $(views_openroad) checks/views_lef.tcl \
	    > $(VIEWS_CHECK)/fault/lef.log 2>&1; then echo "FAIL: the LEF check passed the damaged abstract"; exit 1; fi
	@grep "^FAIL" $(VIEWS_CHECK)/fault/lef.log
	@$(call views_caught,$(VIEWS_CHECK)/fault/lef.log,"^FAIL pin fb_in_data\[37\]: abstract has M4","the moved fb_in_data[37]")
	@$(call views_caught,$(VIEWS_CHECK)/fault/lef.log,"^FAIL obstruction layers: M1 M2 M4 M5 M6 M7 M8 ","the M3 and M8 obstructions")
	@if $(call views_row,$(VIEWS_CHECK)/fault/pcu.lef) > $(VIEWS_CHECK)/fault/row.log 2>&1; then \
	  echo "FAIL: the row check passed the damaged abstract"; exit 1; fi
	@grep "^FAIL" $(VIEWS_CHECK)/fault/row.log
	@$(call views_caught,$(VIEWS_CHECK)/fault/row.log,"^FAIL joint u_pcu0 to u_pcu1: 64 of 65","the moved pin in the row")
	@$(call views_caught,$(VIEWS_CHECK)/fault/row.log,"^FAIL chip grid: PDN-0006","the straps blocked on M8")
	@echo "Damaging the GDS"
	@klayout -b -r tests/cases/views_gds_fault.py -rd good=$(VIEWS_DIR)/pcu.gds -rd bad=$(VIEWS_CHECK)/fault/pcu.gds
	@if klayout -b -r checks/views_gds.py -rd gds=$(VIEWS_CHECK)/fault/pcu.gds -rd pins=$(VIEWS_DIR)/pcu_pins.csv \
	    -rd lef=$(VIEWS_DIR)/pcu.lef -rd lyt=$(VIEWS_LYT) > $(VIEWS_CHECK)/fault/gds.log 2>&1; then \
	  echo "FAIL: the GDS check passed the damaged GDS"; exit 1; fi
	@grep "^FAIL" $(VIEWS_CHECK)/fault/gds.log
	@$(call views_caught,$(VIEWS_CHECK)/fault/gds.log,"^FAIL pin fb_out_data\[12\]: no M4.LABEL","the missing label")
	@$(call views_caught,$(VIEWS_CHECK)/fault/gds.log,"^FAIL chip layers: 1 shapes","the M8 strap")
	@echo "Damaging the netlist"
	@python3 tests/cases/views_netlist_fault.py $(VIEWS_DIR)/pcu.v $(VIEWS_CHECK)/fault/pcu.v
	@if $(call views_netlist,$(VIEWS_CHECK)/fault/pcu.v) $(views_sta) checks/views_netlist.tcl \
	    > $(VIEWS_CHECK)/fault/netlist.log 2>&1; then echo "FAIL: the netlist check passed the damaged netlist"; exit 1; fi
	@grep "^FAIL" $(VIEWS_CHECK)/fault/netlist.log
	@$(call views_caught,$(VIEWS_CHECK)/fault/netlist.log,"^FAIL ports: .*irq input","the turned irq")
	@# The dropped cell is a BUFx4 of the control clock's delay chain, whose
	@# threshold the change stage's trim sets, so any flavour matches.
	@$(call views_caught,$(VIEWS_CHECK)/fault/netlist.log,"^FAIL cells: .* 1 masters differ {BUFx4_ASAP7_75t_[A-Z]* ","the dropped cell")
	@echo "Damaging the SPEF"
	@python3 tests/cases/views_spef_fault.py $(VIEWS_DIR)/pcu.spef $(VIEWS_CHECK)/fault/pcu.spef
	@if $(call views_spef,slow,$(VIEWS_CHECK)/fault/pcu.spef) > $(VIEWS_CHECK)/fault/spef.log; then \
	  echo "FAIL: the SPEF check passed the damaged SPEF"; exit 1; fi
	@grep "^FAIL" $(VIEWS_CHECK)/fault/spef.log
	@$(call views_caught,$(VIEWS_CHECK)/fault/spef.log,"^FAIL read: 1 SPEF lines","the renamed net")
	@$(call views_caught,$(VIEWS_CHECK)/fault/spef.log,"^FAIL annotation: .*fb_in_data\[5\]","the dropped net")
	@echo "Damaging the functional SDC"
	@tclsh tests/cases/views_sdc_fault.tcl $(VIEWS_DIR)/pcu_func_slow.sdc $(VIEWS_CHECK)/fault/pcu_func_slow.sdc
	@if $(call views_budgets,func,slow,$(VIEWS_CHECK)/fault/pcu_func_slow.sdc,0,$(VIEWS_CHECK)/fault/budgets.txt,$(call views_table,project,func,slow)) \
	    > $(VIEWS_CHECK)/fault/sdc.log; then \
	  echo "FAIL: the SDC check passed the damaged SDC"; exit 1; fi
	@grep "^FAIL budgets" $(VIEWS_CHECK)/fault/sdc.log
	@$(call views_caught,$(VIEWS_CHECK)/fault/sdc.log,"^FAIL port fb_in_valid: budget max","the 10 ps off the fb_in_ budget")
	@$(call views_caught,$(VIEWS_CHECK)/fault/sdc.log,"^FAIL port res_tdata\[0\]: budget max","the res_ outputs without a reference")
	@echo "PASS: every view check fails on its damaged view"
