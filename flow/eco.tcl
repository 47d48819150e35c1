# Engineering change on the routed block
#
# Reads 5_route.odb and writes 6_0_eco.odb of the eco variant, which
# flow/eco_route.tcl routes where nets changed and writes as 6_1_fill.odb
# for the finishing stage to report and stream out.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set slvt_limit $::env(ECO_SLVT_SHARE)
set margin $::env(ECO_SETUP_MARGIN)

# Rename the control clock delay nets
# The clock tree stage gave them their buffers' names, which neither the SPEF
# nor a Verilog netlist can hold twice. The extraction renamed them alike.
foreach net [$block getNets] {
  if {[regexp {^clk_ctrl_delay_([0-9]+)$} [$net getName] -> index]} {
    $net rename "clk_ctrl_delayed_$index"
  }
}

# Annotate both corners from the extraction (flow/eco_extract.tcl)
# A threshold swap keeps the annotation of the nets on the cell.
read_spef -corner slow $::env(ECO_RESULTS_DIR)/5_route.spef
read_spef -corner fast $::env(ECO_RESULTS_DIR)/5_route.spef

# Count logic cells by threshold
# Physical-only cells (taps, fill, decap) are left out of the share.
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [logic_cells] {
    incr total
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $total}]
}

# Worst setup slack through a cell
proc cell_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Setup slack in ps; the timer works in seconds
proc setup_wns {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}

proc hold_wns {} {
  return [expr {[sta::worst_slack_cmd min] * 1e12}]
}

# Pins over Liberty's slew and capacitance limits
# Neither Liberty nor the SDC limits fanout, so there is nothing to count.
proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Output ports that switch with no buffer or register of their own before
# the pin
proc unbuffered_outputs {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $master]} {
      continue
    }
    if {![regexp {^(BUF|DFF|SDF)} $master] || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 1} {
      lappend ports $bterm
    }
  }
  return $ports
}

# Pins of a net by instance and terminal name
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc report_state {title} {
  puts [format "%s: SLVT %.2f%%, setup WNS %.2f ps, hold WNS %.2f ps, %d slew and %d capacitance violations, %d unbuffered outputs" \
    $title [slvt_share] [setup_wns] [hold_wns] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [llength [unbuffered_outputs]]]
}

# Time the scan inputs at their signed-off hold budget
# The flow's constraints repair their hold 30 ps early (constraints/pcu_flow.sdc),
# which the routed block no longer needs. The budget counts from the
# register nearest the mean clock arrival, chosen on the routed tree as
# sign-off does.
source /opt/signoff/sdc.tcl
unset_input_delay -min -clock clk_core [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {scan_in[*]}]

report_state "Before the change"

# Trim the control clock to the core clock
# Threshold swaps in its root delay chain need no new wires, and the
# annotation stays, so nothing has to be refreshed after each swap.
source flow/clock_ctrl_trim.tcl
clock_ctrl_trim 0 {}
report_state "After the control clock trim"

# Keep setup at the margin, or where it was if it started below, and hold
# and the electrical limits where they were
proc holds {} {
  global floor hold_floor electrical_floor
  return [expr {[setup_wns] >= $floor && [hold_wns] >= $hold_floor && [electrical_violations] <= $electrical_floor}]
}

# Swap SLVT cells with slack to LVT
# The flavours share footprint and pins, so no wire changes. Clock tree cells
# and cells on no timed path stay as they are, and the rest are taken in order
# of falling slack. A batch that breaks a floor is undone half by half until
# every floor holds.
proc swap_to_lvt {} {
  global slvt_limit floor hold_floor electrical_floor margin
  set floor [expr {min([setup_wns], $margin)}]
  set hold_floor [expr {min([hold_wns], 0.0)}]
  set electrical_floor [electrical_violations]
  set candidates {}
  foreach inst [logic_cells] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name]} {
      continue
    }
    set lvt [[ord::get_db] findMaster [string range $name 0 end-2]L]
    if {$lvt eq "NULL"} {
      continue
    }
    set clocked [regexp {^(clkbuf_|delaybuf_|clk_ctrl_delay_)} [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    set slack [cell_slack $inst]
    if {$clocked || $slack > 1e8} {
      continue
    }
    lappend candidates [list $inst $slack $lvt]
  }
  set candidates [lsort -real -decreasing -index 1 $candidates]
  utl::info FLW 930 "[llength $candidates] SLVT cells could swap to LVT."

  set index 0
  set batch 2000
  while {[slvt_share] > $slvt_limit && $index < [llength $candidates]} {
    set chosen [lrange $candidates $index [expr {$index + $batch - 1}]]
    foreach entry $chosen {
      lassign $entry inst slack lvt
      set old([$inst getName]) [$inst getMaster]
      $inst swapMaster $lvt
    }
    while {![holds] && [llength $chosen] > 1} {
      set half [expr {[llength $chosen] / 2}]
      foreach entry [lrange $chosen $half end] {
        set inst [lindex $entry 0]
        $inst swapMaster $old([$inst getName])
      }
      set chosen [lrange $chosen 0 [expr {$half - 1}]]
    }
    if {![holds]} {
      set inst [lindex $chosen 0 0]
      $inst swapMaster $old([$inst getName])
      set batch [expr {max(1, $batch / 2)}]
    }
    incr index [llength $chosen]
    puts [format "Swapped up to candidate %d: SLVT %.2f%%, setup WNS %.2f ps, hold WNS %.2f ps" \
      $index [slvt_share] [setup_wns] [hold_wns]]
  }
}
swap_to_lvt
report_state "After the swap to LVT"

# Speed up the failing setup paths
# Their combinational cells go to SLVT, hold buffers and registers aside, as
# long as hold and the electrical limits stay where they were. A round that
# gains nothing is undone.
set floor -1e9
for {set round 1} {$round <= 6} {incr round} {
  set start [setup_wns]
  if {$start >= 0.0} {
    break
  }
  set swapped {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || [info exists raised([[$iterm getInst] getName])]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(hold|clkbuf_|delaybuf_|clk_ctrl_delay_)} [$inst getName]] \
          || [regexp {^(SDF|DFF|ICG|DLL)} $name] || ![regexp {_ASAP7_75t_[RL]$} $name]} {
        continue
      }
      set slvt [[ord::get_db] findMaster [regsub {[RL]$} $name SL]]
      if {$slvt eq "NULL"} {
        continue
      }
      set raised([$inst getName]) [$inst getMaster]
      $inst swapMaster $slvt
      lappend swapped $inst
    }
  }
  if {[llength $swapped] == 0} {
    break
  }
  if {![holds] || [setup_wns] <= $start} {
    foreach inst $swapped {
      $inst swapMaster $raised([$inst getName])
    }
    puts [format "Round %d undone: %d cells would leave setup at %.2f ps" $round [llength $swapped] $start]
    break
  }
  puts [format "Round %d: %d cells to SLVT, setup WNS %.2f ps, hold WNS %.2f ps" $round [llength $swapped] [setup_wns] [hold_wns]]
}
report_state "After the threshold swaps"

# Slow down the failing hold paths
# Each cell on such a path, the launching register included, moves one
# threshold slower (SLVT to LVT, LVT to RVT), from the end point back, until
# the end point meets hold. A swap is undone if it does not raise the end
# point's slack, lowers the worst hold slack or takes setup below the margin
# or an electrical limit past where it was. Threshold swaps keep the wires,
# so the change adds cells only where they fall short.
proc slower_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem vt]} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem[expr {$vt eq "SL" ? "L" : "R"}]]
}

proc clock_cell {inst} {
  if {[regexp {^(clkbuf_|delaybuf_|clk_ctrl_delay_)} [$inst getName]] \
      || [string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set floor [expr {min([setup_wns], $margin)}]
set electrical_floor [electrical_violations]
set slowed 0
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set endpoint [sta::sta_to_db_pin [get_property $path endpoint]]
  set cells {}
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm ne "NULL" && [lsearch -exact $cells [$iterm getInst]] < 0} {
      lappend cells [$iterm getInst]
    }
  }
  lappend endpoints [list [[$endpoint getInst] getName]/[[$endpoint getMTerm] getName] [lreverse $cells]]
}
foreach entry $endpoints {
  lassign $entry endpoint cells
  foreach inst $cells {
    set slack [get_property [get_pins $endpoint] slack_min]
    if {$slack >= 0.0} {
      break
    }
    set slower [slower_master $inst]
    if {$slower eq "NULL" || [clock_cell $inst]} {
      continue
    }
    set worst [hold_wns]
    set master [$inst getMaster]
    $inst swapMaster $slower
    if {[get_property [get_pins $endpoint] slack_min] <= $slack || [hold_wns] < min($worst, 0.0) \
        || [setup_wns] < $floor || [electrical_violations] > $electrical_floor} {
      $inst swapMaster $master
    } else {
      incr slowed
    }
  }
}
utl::info FLW 935 "[llength $endpoints] end points missed hold, $slowed cells slowed by one threshold."
report_state "After the hold swaps"

# Repair with new wires where threshold swaps were not enough
# Buffers and new sizes go in under incremental global routing, and only the
# changed nets are then routed again in detail. The resizer keeps the
# extracted parasitics of the nets it leaves alone and sees a net that it
# changes without its wire (EST-0027), which the margins cover until the
# finishing stage extracts the block again. Estimating from the global
# routes instead clashes with the annotation (EST-0104).
# Its detailed route walks the whole block, and its memory passed 20 GB
# within a tenth of the first pass for 80 changed nets, so the repair runs
# only where ECO_NEW_WIRES allows it.
set repair [expr {[setup_wns] < $margin || [hold_wns] < 0.0 || [electrical_violations] > 0 \
  || [llength [unbuffered_outputs]] > 0}]
if {$repair && !$::env(ECO_NEW_WIRES)} {
  utl::warn FLW 934 "Violations remain and ECO_NEW_WIRES is 0, so no cell is added."
}
if {$repair && $::env(ECO_NEW_WIRES)} {
  set start_time [clock seconds]
  remove_fillers
  if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
  }
  source_step_tcl PRE GLOBAL_ROUTE

  # Record every cell and the pins of every net before the repair
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set nets_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets_before [$net getName] [net_pins $net]
    }
  }

  global_route -start_incremental
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

  # Buffer output ports
  # The tool's port buffering skips ports that were tied off when it ran,
  # such as the scan outputs before the chains were stitched. Each buffer
  # goes beside its pin and is legalised with the other new cells.
  set core [$block getCoreArea]
  set port_master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
  foreach bterm [unbuffered_outputs] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
    set net [$bterm getNet]
    set pin_net [odb::dbNet_create $block [$bterm getName]]
    if {$pin_net eq "NULL"} {
      set pin_net [odb::dbNet_create $block [regsub -all {\[|\]} [$bterm getName] _]pin]
    }
    $bterm connect $pin_net
    set buffer [odb::dbInst_create $block $port_master [regsub -all {\[|\]} [$bterm getName] _]buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pin_net
    utl::info FLW 931 "Buffered output [$bterm getName]."
  }

  # Repair slew and capacitance, then setup, then hold
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
  repair_timing -setup -setup_margin $margin -verbose
  repair_timing -hold -setup_margin $margin -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  report_state "After the repair, new wires estimated"

  # Place new and resized cells around the fixed rest
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take up the wires of every net whose pins changed or moved
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    if {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [net_pins $net]} {
      dict set touched [$net getName] $net
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 932 "[dict size $touched] nets changed, $destroyed routed nets taken up."

  # Hand the routing to flow/eco_route.tcl
  # Every net keeps its guides. Routing only the changed nets, with the
  # other guides cleared, left 247 markers after 20 iterations on the
  # closure block, all between 1.3 and 65 um from a new cell and most of
  # them between nets that the change did not touch. The router's workers
  # take up every net in their windows, and a net without guides has no
  # corridor to be routed again in.
  global_route -end_incremental
  utl::info FLW 933 "Repair with new wires took [expr {[clock seconds] - $start_time}] s before routing."
}

# Hold the SLVT share after the repair
# Its sizing may raise thresholds, and the swap back keeps every wire.
if {[slvt_share] > $slvt_limit} {
  swap_to_lvt
}
report_state "After the change"
report_tns
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

# Write the changed database for the routing of the change
# flow/eco_route.tcl routes it in a session of its own, without the timer's
# memory, and writes 6_1_fill.odb for the finishing stage.
orfs_write_db $::env(ECO_RESULTS_DIR)/6_0_eco.odb
orfs_write_sdc $::env(ECO_RESULTS_DIR)/6_0_eco.sdc
