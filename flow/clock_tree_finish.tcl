# Clock tree completion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the leaves of one clock's free tree with their output arrivals
# The tree is walked from the root through buffers and inverters only, so
# branches behind a clock gate are left out. A leaf is a buffered net that
# drives no further buffer.
proc clock_leaves {root} {
  set leaves {}
  set queue [list [[ord::get_db_block] findNet $root]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
          incr fanout
        }
      }
    }
    if {$fanout > 0 || [$net getName] eq $root} {
      continue
    }
    set driver [$net getFirstOutput]
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $net $x $y $arrival]
  }
  return $leaves
}

# Join each memory clock pin to a nearby leaf
# Among the leaves within reach, take the one whose arrival is nearest the
# median leaf arrival, so the memory is clocked with the flops around it.
foreach entry $::memory_clock_pins {
  lassign $entry pin root
  set leaves [clock_leaves $root]
  if {[llength $leaves] == 0} {
    utl::error FLW 912 "No leaf of $root found for [[$pin getInst] getName]."
  }
  set arrivals [lsort -real [lmap leaf $leaves { lindex $leaf 3 }]]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  lassign [$pin getAvgXY] found pin_x pin_y
  set chosen ""
  foreach reach {30 60 120 400} {
    set best ""
    foreach leaf $leaves {
      lassign $leaf net x y arrival
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$distance > $reach} {
        continue
      }
      set error [expr {abs($arrival - $median)}]
      if {$best eq "" || $error < $best} {
        set best $error
        set chosen $leaf
      }
    }
    if {$chosen ne ""} {
      break
    }
  }
  lassign $chosen net x y arrival
  $pin connect $net
  utl::info FLW 913 [format "%s clk joined to %s, %.1f um away, leaf arrival %.1f ps against median %.1f ps" \
    [[$pin getInst] getName] [$net getName] [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}] \
    $arrival $median]
}

# Mean arrival of a clock at its registers, in ps
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}

# Delay the control clock to the core clock
# The crossings between the two clocks are timed as synchronous paths, so the
# short control tree (72 registers) gets buffers at its root until its mean
# arrival is within half a buffer of the core tree's.
set core_mean [mean_arrival clk_core]
set ctrl_port [$block findBTerm clk_ctrl]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
set index 0
while {1} {
  set ctrl_mean [mean_arrival clk_ctrl]
  set gap [expr {$core_mean - $ctrl_mean}]
  utl::info FLW 914 [format "Clock means after %d delay buffers: clk_core %.1f ps, clk_ctrl %.1f ps" $index $core_mean $ctrl_mean]
  if {$index > 0 && $gap < $step / 2} {
    break
  }
  if {$index >= 40} {
    utl::error FLW 915 "The control clock is still $gap ps early after $index delay buffers."
  }

  # Put one buffer between the port and the tree, where the tree starts
  set root [$ctrl_port getNet]
  lassign [[[lindex [$root getITerms] 0] getInst] getLocation] x y
  set net [odb::dbNet_create $block "clk_ctrl_delayed_$index"]
  $net setSigType CLOCK
  foreach iterm [$root getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block $delay_master "clk_ctrl_delay_$index"]
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  if {$index == 0} {
    set step [expr {[mean_arrival clk_ctrl] - $ctrl_mean}]
  }
  incr index
}
global_connect

# Re-read the constraints on the built tree
# Port budgets count from the mean register clock arrival, which only the
# built tree gives. The flow unsets SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold on the tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
