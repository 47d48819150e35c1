# Clock tree completion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/clock_ctrl_trim.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Place a buffer beside each memory clock pin
# The buffer goes against the macro on the side of its pin face, and the
# legalizer then moves it to the nearest row outside the halo.
set memory_master [[ord::get_db] findMaster $::env(CLOCK_MEMORY_CELL)]
if {$memory_master eq "NULL"} {
  utl::error FLW 918 "No master $::env(CLOCK_MEMORY_CELL) for the memory clock buffers."
}
set memory_buffers {}
set index 0
foreach entry $::memory_clock_pins {
  lassign $entry pin root
  set memory [$pin getInst]
  set box [$memory getBBox]
  lassign [$pin getAvgXY] found pin_x pin_y
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - [$memory_master getWidth]}]
  } else {
    set x [$box xMax]
  }
  set buffer [odb::dbInst_create $block $memory_master clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  $pin connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x [expr {$pin_y - [$memory_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend memory_buffers [list $buffer $root [$memory getName]/[[$pin getMTerm] getName]]
  incr index
}
detailed_placement
estimate_parasitics -placement

# Find the nets of one clock's free tree
# The tree is walked from the root through buffers only, so branches behind
# a clock gate and the new memory buffers are left out. Each net comes with
# its driver's output arrival and the points of its pins.
proc free_tree_nets {root} {
  set found {}
  set queue [list [[ord::get_db_block] findNet $root]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match clkbuf_memory_* [$inst getName]]
          || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set next [$output getNet]
      if {$next eq "NULL"} {
        continue
      }
      lappend queue $next
      set points {}
      foreach pin [$next getITerms] {
        lassign [$pin getAvgXY] ok x y
        lappend points $x $y
      }
      set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
      lappend found [list $next $arrival $points]
    }
  }
  return $found
}

# Register statistics of the core clock, late arrivals in ps
set register_arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    lappend register_arrivals $arrival
  }
}
set register_arrivals [lsort -real $register_arrivals]
set target [clock_mean_arrival clk_core]
utl::info FLW 916 [format "clk_core registers from %.1f to %.1f ps, mean %.1f ps" \
  [lindex $register_arrivals 0] [lindex $register_arrivals end] $target]

# Find the far leaves of the register tree
# The tree builder draws its branch points towards the dense ungated
# registers, so a leaf among sparse ones can hang over 100 um from its parent
# and arrive over 100 ps after it. A leaf farther than CLOCK_LEAF_REACH from
# its parent leaves that net and is fed like a memory buffer below.
set reach $::env(CLOCK_LEAF_REACH)
set far_leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_leaf_([0-9]+)_clk_core_regs$} [$inst getName] -> index]} {
    continue
  }
  set input [$inst findITerm A]
  set parent [[$input getNet] getFirstOutput]
  lassign [$input getAvgXY] ok x y
  lassign [$parent getAvgXY] ok parent_x parent_y
  set hop [expr {(abs($x - $parent_x) + abs($y - $parent_y)) / double($dbu)}]
  if {$hop <= $reach} {
    continue
  }
  set registers {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers [[$iterm getInst] getName]/CLK
    }
  }
  utl::info FLW 923 [format "Leaf %s is %.1f um from its parent %s." [$inst getName] $hop [[$parent getInst] getName]]
  $input disconnect
  lappend far_leaves [list $inst clk_core $registers clkbuf_leaf_tap_$index]
}
utl::info FLW 924 "[llength $far_leaves] leaves are farther than $reach um from their parents."

# Mean late arrival of a list of pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Choose the feed of each memory buffer and far leaf
# A feed is any net of the free tree. A tap buffer at the feed's pin nearest
# the buffer drives the wire to it, so the feed itself sees one more input
# and no long wire. The memory pin, or the mean of the leaf's registers, is
# predicted to arrive at the feed's arrival, plus the wire's Elmore delay on
# M5 and an overhead for both buffers that is measured after each round and
# corrected. The feed nearest the register mean wins, where 20 um of wire
# counts as 1 ps, and the best feed measured in any round is kept.
set feed_entries $far_leaves
foreach entry $memory_buffers {
  lassign $entry buffer root memory_pin
  regsub {^clkbuf_memory_} [$buffer getName] {} index
  lappend feed_entries [list $buffer $root [list $memory_pin] clkbuf_memory_tap_$index]
}
set tap_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set quadratic 0.0016
foreach entry $feed_entries {
  lassign $entry buffer root measured tap_name
  set name [$buffer getName]
  set overhead($name) 60.0
  set choice($name) ""
  set best_error($name) ""
  set tap($name) [odb::dbInst_create $block $tap_master $tap_name]
  regsub {^clkbuf_} $tap_name {clknet_} net_name
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$tap($name) findITerm Y] connect $net
  [$buffer findITerm A] connect $net
  $tap($name) setPlacementStatus PLACED
  lassign [[$buffer findITerm A] getAvgXY] ok buffer_x buffer_y
  set feeds($name) {}
  foreach feed [free_tree_nets $root] {
    lassign $feed net arrival points
    set distance 1e9
    foreach {x y} $points {
      set length [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
      if {$length < $distance} {
        set distance $length
        set point [list $x $y]
      }
    }
    lappend feeds($name) [list $net $arrival $distance $point]
  }
  if {[llength $feeds($name)] == 0} {
    utl::error FLW 912 "No buffered net of $root found to feed $name."
  }
}

# Connect one tap buffer to a feed
proc connect_feed {buffer feed} {
  lassign $feed net arrival distance point
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $buffer setLocation {*}$point
}

for {set round 1} {$round <= 6} {incr round} {
  set changed 0
  foreach entry $feed_entries {
    set name [[lindex $entry 0] getName]
    set best ""
    foreach feed $feeds($name) {
      lassign $feed net arrival distance
      set predicted [expr {$arrival + $quadratic * $distance * $distance + $overhead($name)}]
      set cost [expr {abs($predicted - $target) + 0.05 * $distance}]
      if {$best eq "" || $cost < $best} {
        set best $cost
        set chosen $feed
      }
    }
    if {[lindex $chosen 0] ne [lindex $choice($name) 0]} {
      connect_feed $tap($name) $chosen
      set choice($name) $chosen
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement

  # Measure each memory pin and leaf and correct its overhead
  foreach entry $feed_entries {
    lassign $entry buffer root measured
    set name [$buffer getName]
    lassign $choice($name) net arrival distance
    set arrival_now [mean_arrival $measured]
    set overhead($name) [expr {$arrival_now - $arrival - $quadratic * $distance * $distance}]
    set error [expr {abs($arrival_now - $target) + 0.05 * $distance}]
    if {$best_error($name) eq "" || $error < $best_error($name)} {
      set best_error($name) $error
      set best_feed($name) $choice($name)
    }
    utl::info FLW 913 [format "Round %d: %s fed from %s (%.1f ps, %.1f um away), at %.1f ps against %.1f ps" \
      $round $name [$net getName] $arrival $distance $arrival_now $target]
  }
}

# Return to the best feeds and legalize the new buffers
foreach entry $feed_entries {
  set name [[lindex $entry 0] getName]
  if {[lindex $best_feed($name) 0] ne [lindex $choice($name) 0]} {
    connect_feed $tap($name) $best_feed($name)
  }
}
detailed_placement
estimate_parasitics -placement

# Size each memory buffer by threshold
# The buffers start in the middle threshold, so the faster and the slower
# one each move a pin a few ps either way without touching the wiring.
set flavors {}
foreach vt {SL L R} {
  set master [[ord::get_db] findMaster [regsub {_(SL|L|R)$} [$memory_master getName] _$vt]]
  if {$master eq "NULL"} {
    continue
  }
  lappend flavors $master
  foreach entry $memory_buffers {
    [lindex $entry 0] swapMaster $master
  }
  estimate_parasitics -placement
  foreach entry $memory_buffers {
    set flavor_arrival([lindex $entry 0],$master) [get_property [get_pins [lindex $entry 2]] arrival_max_rise]
  }
}
foreach entry $memory_buffers {
  lassign $entry buffer root memory_pin
  set best ""
  foreach master $flavors {
    set error [expr {abs($flavor_arrival($buffer,$master) - $target)}]
    if {$best eq "" || $error < $best} {
      set best $error
      set chosen $master
    }
  }
  $buffer swapMaster $chosen
}
estimate_parasitics -placement
foreach entry $memory_buffers {
  lassign $entry buffer root memory_pin
  utl::info FLW 919 [format "%s from %s through %s, at %.1f ps against %.1f ps" $memory_pin \
    [[[$buffer findITerm A] getNet] getName] [[$buffer getMaster] getName] \
    [get_property [get_pins $memory_pin] arrival_max_rise] $target]
}

# Delay the control clock to the core clock
# The crossings between the two clocks are timed as synchronous paths, so
# buffers go in at the root of the short control tree until its mean is
# nearest the core mean, and threshold swaps in that chain close the rest.
# The placement estimate puts the core tree later against routing than the
# chain, so the chain aims short of the core mean by CLOCK_CTRL_CORRECTION.
set correction $::env(CLOCK_CTRL_CORRECTION)
set goal [expr {[clock_mean_arrival clk_core] - $correction}]
set ctrl_port [$block findBTerm clk_ctrl]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
set index 0
while {1} {
  set ctrl_mean [clock_mean_arrival clk_ctrl]
  utl::info FLW 914 [format "After %d delay buffers: clk_ctrl mean %.1f ps against %.1f ps" $index $ctrl_mean $goal]
  if {$index > 0 && $goal - $ctrl_mean < $step / 2} {
    break
  }
  if {$index >= 40} {
    utl::error FLW 915 "The control clock is still [expr {$goal - $ctrl_mean}] ps early after $index delay buffers."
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
    set step [expr {[clock_mean_arrival clk_ctrl] - $ctrl_mean}]
  }
  incr index
}
detailed_placement
estimate_parasitics -placement
clock_ctrl_trim $correction {estimate_parasitics -placement}
global_connect
if {[info exists ::clock_tree_trial]} {
  return
}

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
