# Trial clock tree on the placed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_thread_count $::env(NUM_CORES)
source flow/clock_tree_prepare.tcl
set_dont_use $::env(DONT_USE_CELLS)

puts "Trial arguments: $::env(TRIAL_ARGS)"
clock_tree_synthesis {*}$::env(TRIAL_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Finish the tree as the flow does, short of repair
set ::clock_tree_trial 1
source flow/clock_tree_finish.tcl

# Report sink arrivals
foreach clock {clk_ctrl clk_core} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend arrivals [list $arrival [get_full_name $pin]]
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set total 0.0
  foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set earliest [lindex $arrivals 0 0]
  set latest [lindex $arrivals end 0]
  puts [format "%s: %d sinks, arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps, latest %s" \
    $clock [llength $arrivals] $earliest $latest [expr {$total / [llength $arrivals]}] \
    [expr {$latest - $earliest}] [lindex $arrivals end 1]]
}

# Report the longest hops from a leaf buffer to its parent
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set hops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    continue
  }
  lassign [[$inst findITerm A] getAvgXY] ok x y
  lassign [$driver getAvgXY] ok parent_x parent_y
  set length [expr {(abs($x - $parent_x) + abs($y - $parent_y)) / double($dbu)}]
  lappend hops [list $length [$inst getName] [[$driver getInst] getName]]
}
foreach hop [lrange [lsort -real -decreasing -index 0 $hops] 0 5] {
  puts [format "Hop of %.1f um from %s to %s" {*}$hop]
}

# Write the trial for the clock tree check, if asked
if {[info exists ::env(TRIAL_OUTPUT)] && $::env(TRIAL_OUTPUT) ne ""} {
  write_db $::env(TRIAL_OUTPUT)
  puts "Wrote $::env(TRIAL_OUTPUT)"
}
