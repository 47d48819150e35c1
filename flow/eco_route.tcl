# Routing of the engineering change
#
# Reads 6_0_eco.odb from flow/eco.tcl. Where the change took up wires, the
# detailed router runs along the guides of every net, antennas are repaired,
# and the fill cells go back. Where it only swapped thresholds, the database
# passes through unchanged. Writes 6_1_fill.odb for the finishing stage.

source $::env(SCRIPTS_DIR)/load.tcl
# The change lies in the eco variant, beside the base results.
load_design ../eco/6_0_eco.odb ../eco/6_0_eco.sdc
set block [ord::get_db_block]

# Signal nets with two or more pins and no wire
proc open_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

set open [open_nets]
utl::info FLW 950 "[llength $open] nets have no wire."
if {[llength $open] > 0} {
  set start_time [clock seconds]
  set route_args [list -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt]
  detailed_route {*}$route_args
  set iterations 0
  while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr iterations
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  utl::info FLW 951 "Routing of the change took [expr {[clock seconds] - $start_time}] s, [llength [open_nets]] nets without a wire left."
  if {[llength [open_nets]] > 0} {
    utl::error FLW 952 "The routing of the change left nets without a wire."
  }
}

orfs_write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
