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

# Pins without an access point
# The router can stop at a pin without an access point (DRT-1231) on a net
# that the change did not touch, when it tears up that net's old wire in a
# later pass. Such a pin is written to a list, and the stage runs again in a
# new session (Makefile), taking up the old wire of the listed pin's net
# before the route, so that the router lays that net anew from its access
# points. The router computes access points once for each cell, orientation
# and track offset, so the same pin of every instance of the listed cell in
# the same orientation within ECO_ROUTE_ACCESS_RADIUS (um) in x and y gets
# the same treatment. The names are the database's, as the router prints
# them.
set access_list $::env(ECO_RESULTS_DIR)/6_1_access.txt
set access_pins {}
if {[file exists $access_list]} {
  set file [open $access_list]
  set access_pins [split [string trim [read $file]] \n]
  close $file
}
set radius [expr {round($::env(ECO_ROUTE_ACCESS_RADIUS) * [$block getDbUnitsPerMicron])}]
set taken {}
foreach pin_name $access_pins {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 954 "Pin $pin_name of the access list is not on a net of the block."
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set orient [$inst getOrient]
  set mterm [[$iterm getMTerm] getName]
  lassign [$inst getLocation] x y
  set nets 0
  foreach other [$block getInsts] {
    if {[$other getMaster] ne $master || [$other getOrient] ne $orient} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    if {abs($other_x - $x) > $radius || abs($other_y - $y) > $radius} {
      continue
    }
    set net [[$other findITerm $mterm] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net isSpecial]} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    lappend taken [$net getName]
    incr nets
  }
  utl::info FLW 955 "$nets wires taken up at $mterm of [$master getName] within the radius of $pin_name, which had no access point."
}
utl::info FLW 958 "[llength $taken] wires taken up in all."

proc route_change {route_args} {
  global access_list access_pins
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
    error $message
  }
  if {$pin_name in $access_pins} {
    utl::error FLW 953 "Pin $pin_name has no access point with its old wire taken up."
  }
  if {[llength $access_pins] >= $::env(ECO_ROUTE_ACCESS_RETRIES)} {
    utl::error FLW 957 "Pin $pin_name has no access point, after [llength $access_pins] nets taken up."
  }
  set file [open $access_list a]
  puts $file $pin_name
  close $file
  utl::error FLW 956 "Pin $pin_name has no access point: it is listed, and the stage runs again."
}

set open [open_nets]
utl::info FLW 950 "[llength $open] nets have no wire."
if {[llength $open] > 0} {
  set start_time [clock seconds]
  set route_args [list -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt]
  route_change $route_args
  set iterations 0
  while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    route_change $route_args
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
