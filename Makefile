# Possumhaw-PCU build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES = 8

# Thread counts of the flow's stages, pinned, since a stage's result depends
# on them: synthesis to global route on 8 threads, detailed routing and every
# stage after it on 10. The router holds the windows of one batch at once,
# so its memory hardly follows its threads: the first pass took 41.5 GB on
# 8 threads, the rebuild 40.9 GB on 6.
FLOW_THREADS = 8
ROUTE_THREADS = 10
BUILD ?= build/pcu
RTL_DIR ?= rtl

RESULTS = $(BUILD)/results/asap7/pcu/base
ECO_RESULTS = $(BUILD)/results/asap7/pcu/eco
LOGS = $(BUILD)/logs/asap7/pcu/base
STAMPS = $(BUILD)/stamps

# Yosys would map every flop to DFFHQx4, which has no scan twin. The platform
# overwrites DONT_USE_CELLS, so the full list goes on the command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(abspath $(BUILD)) FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(NUM_CORES) RTL_DIR=$(RTL_DIR) DONT_USE_CELLS='$(DONT_USE)'
ORFS_FLOW = $(ORFS) NUM_CORES=$(FLOW_THREADS)
ORFS_ROUTE = $(ORFS) NUM_CORES=$(ROUTE_THREADS)

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

.PHONY: all synth floorplan place cts grt route eco final clock-tree-trial ci-flow check-floorplan check-floorplan-fault FORCE
all: place

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
eco: $(ECO_RESULTS)/6_1_fill.odb
final: $(ECO_RESULTS)/6_final.gds

# Input stamps
# Each stamp holds a hash of what its stage reads, the previous stamp
# included, and is rewritten only when that hash changes. A stage is redone
# when its stamp is newer than its database.
synth_config = sed '/^\# floorplan$$/,$$d' flow/config.mk
config_section = sed -n '/^\# $(1)$$/,/^\# $(2)$$/p' flow/config.mk
finish_section = sed -n '/^\# finish$$/,$$p' flow/config.mk

define write_stamp
@mkdir -p $(STAMPS)
@new=$@.$$$$.new; { $(1); } | sha256sum > $$new; \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F) changed"; fi
endef

$(STAMPS)/synth: FORCE
	$(call write_stamp, cat $(sort $(wildcard $(RTL_DIR)/*.sv)) constraints/*.sdc flow/synth_memories.tcl flow/keep_top_bit.v; \
	  $(synth_config); echo '$(DONT_USE)'; yosys -V)

$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	$(call write_stamp, cat $< flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl; \
	  $(call config_section,floorplan,placement))

$(STAMPS)/place: $(STAMPS)/floorplan FORCE
	$(call write_stamp, cat $< flow/scan_stitch.tcl flow/connect_supplies.tcl; \
	  $(call config_section,placement,clock tree))

$(STAMPS)/cts: $(STAMPS)/place FORCE
	$(call write_stamp, cat $< flow/clock_tree_prepare.tcl flow/clock_tree_finish.tcl flow/clock_ctrl_trim.tcl; \
	  $(call config_section,clock tree,global route))

$(STAMPS)/grt: $(STAMPS)/cts FORCE
	$(call write_stamp, cat $< flow/global_route_prepare.tcl flow/global_route_finish.tcl; \
	  $(call config_section,global route,detailed route))

$(STAMPS)/route: $(STAMPS)/grt FORCE
	$(call write_stamp, cat $<; $(call config_section,detailed route,engineering change))

$(STAMPS)/eco: $(STAMPS)/route FORCE
	$(call write_stamp, cat $< flow/eco_extract.tcl flow/eco.tcl flow/clock_ctrl_trim.tcl; \
	  $(call config_section,engineering change,finish))

$(STAMPS)/eco_route: $(STAMPS)/eco FORCE
	$(call write_stamp, cat $< flow/eco_route.tcl)

$(STAMPS)/final: $(STAMPS)/eco_route FORCE
	$(call write_stamp, cat $<; $(finish_section))

# Stages
# OpenSTA's Verilog reader rejects the signed port declarations that Yosys
# writes for kept modules, so the keyword is dropped from the mapped netlist,
# where it has no meaning.
$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS_FLOW) do-yosys-canonicalize do-yosys
	sed -i -E 's/^(\s*(input|output|inout|wire|reg)) signed /\1 /' $(RESULTS)/1_2_yosys.v
	$(ORFS_FLOW) do-1_synth
	@grep "Chip area for top module" $(BUILD)/reports/asap7/pcu/base/synth_stat.txt || true

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan $(RESULTS)/1_synth.odb
	$(ORFS_FLOW) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place $(RESULTS)/2_floorplan.odb
	$(ORFS_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(STAMPS)/cts $(RESULTS)/3_place.odb
	$(ORFS_FLOW) do-cts

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt $(RESULTS)/4_cts.odb
	$(ORFS_FLOW) do-5_1_grt

$(RESULTS)/5_route.odb: $(STAMPS)/route $(RESULTS)/5_1_grt.odb
	$(ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The change stage writes the eco variant's 6_0_eco.odb, its routing stage
# 6_1_fill.odb, from which the finishing stage reports, extracts and streams
# out.
# The flow's run target does not time its script, so the time and peak
# memory of these stages are appended to their logs as the flow's own are.
stage_time = /usr/bin/time -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.' \
  -a -o $(LOGS)/$(1).log

$(ECO_RESULTS)/6_0_eco.odb: $(STAMPS)/eco $(RESULTS)/5_route.odb
	@mkdir -p $(ECO_RESULTS)
	$(call stage_time,eco_extract) $(ORFS_ROUTE) run RUN_SCRIPT=flow/eco_extract.tcl ECO_RESULTS_DIR=$(abspath $(ECO_RESULTS)) \
	  RUN_LOG_NAME_STEM=eco_extract
	$(call stage_time,eco) $(ORFS_ROUTE) run RUN_SCRIPT=flow/eco.tcl ECO_RESULTS_DIR=$(abspath $(ECO_RESULTS)) RUN_LOG_NAME_STEM=eco

# The routing stage stops with FLW-0956 when a pin has no access point, and
# lists the pin; it then runs again in a new session, which takes up the old
# wires at that pin (flow/eco_route.tcl limits the list). The list belongs
# to the change database that it was found on, whose sha1 it keeps in
# 6_1_access.sha1, and is dropped when that database changes. Each stopped
# attempt's log is kept as eco_route_attempt_N.log.
$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/eco_route $(ECO_RESULTS)/6_0_eco.odb
	rm -f $(LOGS)/eco_route_attempt_*.log
	@hash=$$(sha1sum < $(ECO_RESULTS)/6_0_eco.odb | cut -c1-40); \
	if [ "$$(cat $(ECO_RESULTS)/6_1_access.sha1 2>/dev/null)" != "$$hash" ]; then \
	  rm -f $(ECO_RESULTS)/6_1_access.txt; echo $$hash > $(ECO_RESULTS)/6_1_access.sha1; \
	else echo "eco_route: pins listed for this change database: $$(cat $(ECO_RESULTS)/6_1_access.txt 2>/dev/null)"; fi
	@for attempt in 1 2 3 4 5 6 7 8 9 10; do \
	  if $(call stage_time,eco_route) $(ORFS_ROUTE) run RUN_SCRIPT=flow/eco_route.tcl \
	      ECO_RESULTS_DIR=$(abspath $(ECO_RESULTS)) RUN_LOG_NAME_STEM=eco_route; then exit 0; fi; \
	  grep -q "FLW-0956" $(LOGS)/eco_route.log || exit 1; \
	  cp $(LOGS)/eco_route.log $(LOGS)/eco_route_attempt_$$attempt.log; \
	  echo "eco_route: attempt $$attempt stopped at a pin without access, running again"; \
	done; exit 1

$(ECO_RESULTS)/6_final.gds: $(STAMPS)/final $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ROUTE) FLOW_VARIANT=eco do-6_report do-gds

# Time, peak memory and database hash of each stage, from its log
.PHONY: stage-table
stage-table:
	@python3 $(FLOW_HOME)/util/genElapsedTime.py -d $(LOGS) $(BUILD)/logs/asap7/pcu/eco
	@for db in 6_0_eco 6_1_fill 6_final; do \
	  printf "%-25s %s\n" $$db "$$(sha1sum $(ECO_RESULTS)/$$db.odb 2>/dev/null | cut -c1-20)"; done

# Worst paths between clk_core and clk_ctrl at SS and FF on the final netlist
# and its parasitics, a report for the run records (sign-off judges them).
# CROSSING_SPEF_slow and CROSSING_SPEF_fast name other parasitics, such as
# those that the sign-off run extracted for its corners.
.PHONY: crossing-paths
crossing-paths: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(BUILD)/reports
	$(foreach corner,slow fast,CROSSING_CORNER=$(corner) CROSSING_LIBERTY='$(call corner_liberty,$(corner))' \
	  CROSSING_NETLIST=$(ECO_RESULTS)/6_final.v CROSSING_SPEF=$(or $(CROSSING_SPEF_$(corner)),$(ECO_RESULTS)/6_final.spef) NUM_CORES=$(NUM_CORES) \
	  sta -no_init -no_splash -exit flow/crossing_paths.tcl > $(BUILD)/reports/crossings_$(corner).txt 2>&1 \
	  || { tail -n 5 $(BUILD)/reports/crossings_$(corner).txt; exit 1; }; \
	  grep -E "^(setup|hold) " $(BUILD)/reports/crossings_$(corner).txt;)

# Trial clock tree on the placed block, for example
# make clock-tree-trial TRIAL_ARGS='-sink_clustering_enable -buf_list BUFx16f_ASAP7_75t_SL'
clock-tree-trial: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=flow/clock_tree_trial.tcl TRIAL_ARGS='$(TRIAL_ARGS)' RUN_LOG_NAME_STEM=clock_tree_trial

# Floorplan and scan check
CHECK_ODB ?= $(RESULTS)/3_3_place_gp.odb
check_floorplan = $(ORFS) run RUN_SCRIPT=flow/check_floorplan.tcl CHECK_ODB=$(abspath $(1)) \
  RUN_LOG_NAME_STEM=check_floorplan

check-floorplan: $(CHECK_ODB)
	$(call check_floorplan,$(CHECK_ODB))

# Show that the check catches a damaged floorplan and a wrong layer setting
check-floorplan-fault: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=tests/cases/floorplan_faults.tcl \
	  FAULT_INPUT=$(abspath $(RESULTS)/3_3_place_gp.odb) FAULT_OUTPUT=$(abspath $(BUILD)/floorplan_faults.odb) \
	  RUN_LOG_NAME_STEM=floorplan_faults
	@if $(ORFS) run RUN_SCRIPT=flow/check_floorplan.tcl CHECK_ODB=$(abspath $(BUILD)/floorplan_faults.odb) \
	    MAX_ROUTING_LAYER=M8 RUN_LOG_NAME_STEM=check_floorplan_faults > $(BUILD)/check_floorplan_faults.log 2>&1; then \
	  echo "FAIL: the floorplan check passed a damaged floorplan"; exit 1; fi
	@for fault in "orientation u_fb_mem1" "aspect" "stacking u_fb_mem2" "fb_out_data\[5\]" "MAX_ROUTING_LAYER" "scan chain"; do \
	  grep -q "FAIL.*$$fault" $(BUILD)/check_floorplan_faults.log || { echo "FAIL: missed $$fault"; exit 1; }; \
	  echo "caught: $$fault"; done
	@echo "PASS: the floorplan check fails on the damaged floorplan"

# Continuous integration: synthesis through global placement
ci-flow: $(RESULTS)/3_3_place_gp.odb
	@echo "Looking for constraints that match nothing"
	@! grep -HE "STA-[0-9]+\] .*' not found\.|no valid objects" $(LOGS)/2_1_floorplan.log $(LOGS)/3_3_place_gp.log
	@echo "Looking for unconstrained endpoints"
	@! grep -H "unconstrained endpoints\|unclocked register" $(LOGS)/2_1_floorplan.log
	signoff run signoff/pcu.toml --early $(RESULTS)/3_3_place_gp.odb
	$(call check_floorplan,$(RESULTS)/3_3_place_gp.odb)
	$(MAKE) --no-print-directory check-chains check-chains-fault CHECK_ODB=$(RESULTS)/3_3_place_gp.odb

# Own checks
include $(sort $(wildcard checks/*.mk))

# Generated tables
.PHONY: check-tables ci function
check-tables:
	@echo "Checking rtl/pcu_tables_pkg.sv against its generator"
	python3 rtl/gen_tables.py | cmp - rtl/pcu_tables_pkg.sv

# Lock, design and testbench checks on the sources
function:
	signoff run signoff/pcu.toml --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(NUM_CORES)

# Continuous integration
# The checks on the sources run beside the flow, each list in order, since a
# check and its fault case share a build folder.
CI_SOURCE_CHECKS = check-tables function check-reset-x check-reset-x-fault check-lanes-range \
  check-lanes-range-fault check-survivors check-constant-registers check-constant-registers-fault \
  check-bench-faults check-bench-faults-fault
CI_FLOW_CHECKS = ci-flow check-floorplan-fault

.PHONY: ci-source-checks ci-flow-checks
ci:
	@$(MAKE) --no-print-directory -j 2 ci-source-checks ci-flow-checks

ci-source-checks:
	@$(MAKE) --no-print-directory -j 1 $(CI_SOURCE_CHECKS)

ci-flow-checks:
	@$(MAKE) --no-print-directory -j 1 $(CI_FLOW_CHECKS)

# Release sign-off
# Build the block to GDS, then run the sign-off tool and every own check with
# its fault case on the final database, and end with a summary in which only
# SIGNOFF PASS and a passing check count. The sign-off tool and four groups
# of checks run side by side, each group in order, since the checks of a
# group share intermediate files. The Liberty views are written by the first
# check of their group, so the step that lists every view comes last in the
# other view group, long after they are written. Every step runs even after an earlier one
# fails. The sign-off step compares its figures with the record in
# runs/signoff.csv; the tool writes that record only in a run of its own
# (make signoff-record), never together with --release.
SIGNOFF_OUT ?= $(BUILD)/signoff/full
SIGNOFF_LOGS = $(BUILD)/signoff/summary
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?= --release
SIGNOFF_RTL_CHECKS = check-tables check-reset-x check-reset-x-fault check-lanes-range check-lanes-range-fault \
  check-survivors check-constant-registers check-constant-registers-fault check-bench-faults check-bench-faults-fault
SIGNOFF_LAYOUT_CHECKS = check-floorplan check-floorplan-fault check-chains check-chains-fault \
  check-scan-flush check-scan-flush-fault check-slvt check-slvt-fault \
  check-clock-tree check-clock-tree-fault
SIGNOFF_LIBERTY_CHECKS = check-liberty-views check-liberty-views-fault
SIGNOFF_VIEW_CHECKS = check-abutment check-abutment-fault check-views check-views-fault views
SIGNOFF_CHECKS = $(SIGNOFF_RTL_CHECKS) $(SIGNOFF_LAYOUT_CHECKS) $(SIGNOFF_LIBERTY_CHECKS) $(SIGNOFF_VIEW_CHECKS)
signoff_step = { echo "Running $(1)"; start=$$(date +%s); $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
  status=$$?; echo "$$status $(1) $$(( $$(date +%s) - start ))" >> $(SIGNOFF_LOGS)/status; \
  echo "Finished $(1) ($$status)"; tail -n 1 $(SIGNOFF_LOGS)/$(1).log; }
signoff_checks = $(foreach check,$(1),$(call signoff_step,$(check),$(MAKE) --no-print-directory $(check) \
  $(if $(filter check-floorplan check-chains,$(check)),CHECK_ODB=$(ECO_RESULTS)/6_final.odb));)

.PHONY: signoff-steps signoff-tool signoff-rtl-checks signoff-layout-checks signoff-liberty-checks signoff-view-checks
signoff-steps: signoff-tool signoff-rtl-checks signoff-layout-checks signoff-liberty-checks signoff-view-checks

signoff-tool:
	@$(call signoff_step,signoff-run,signoff run signoff/pcu.toml -D build=$(BUILD) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))

signoff-rtl-checks:
	@$(call signoff_checks,$(SIGNOFF_RTL_CHECKS))

signoff-layout-checks:
	@$(call signoff_checks,$(SIGNOFF_LAYOUT_CHECKS))

signoff-liberty-checks:
	@$(call signoff_checks,$(SIGNOFF_LIBERTY_CHECKS))

signoff-view-checks:
	@$(call signoff_checks,$(SIGNOFF_VIEW_CHECKS))

.PHONY: signoff signoff-summary signoff-record
signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	: > $(SIGNOFF_LOGS)/status
	@$(call signoff_step,flow,$(MAKE) --no-print-directory final)
	@$(MAKE) --no-print-directory -j 5 signoff-steps
	@$(MAKE) --no-print-directory signoff-summary

# Write the record of figures, runs/signoff.csv, from the built block
signoff-record:
	signoff run signoff/pcu.toml -D build=$(BUILD) --out $(BUILD)/signoff/record -j $(SIGNOFF_JOBS) --record

signoff-summary:
	@echo "Sign-off summary of $(BUILD)"
	@failed=0; \
	for step in flow signoff-run $(SIGNOFF_CHECKS); do \
	  status=$$(awk -v step=$$step '$$2 == step { print $$1 }' $(SIGNOFF_LOGS)/status); \
	  seconds=$$(awk -v step=$$step '$$2 == step { print $$3 }' $(SIGNOFF_LOGS)/status); \
	  last=$$(tail -n 1 $(SIGNOFF_LOGS)/$$step.log 2>/dev/null); \
	  if [ -z "$$status" ]; then verdict=FAIL; last="no status, the step did not run"; \
	  elif [ $$step = signoff-run ]; then verdict=$$(echo "$$last" | sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p'); \
	    [ -n "$$verdict" ] || verdict=FAIL; [ $$status -eq 0 ] || verdict=FAIL; \
	  elif [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	  printf "%-6s %-32s %6s s  %s\n" $$verdict $$step "$$seconds" "$$last"; \
	  [ $$verdict = PASS ] || failed=$$((failed + 1)); \
	done; \
	echo "Open items in signoff/pending:"; sed 's/^/  /' signoff/pending; \
	if [ $$failed -ne 0 ]; then echo "FAIL: $$failed steps did not pass, the design is not signed off"; exit 1; fi; \
	echo "PASS: SIGNOFF PASS and every own check passed"
