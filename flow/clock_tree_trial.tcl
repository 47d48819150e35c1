# Trial clock tree on the placed block
#
# Builds one tree with the clock_tree_synthesis arguments in TRIAL_ARGS on
# 3_place.odb and prints each clock's register arrivals at SS with placement
# parasitics. Nothing is written. Run through the flow's "run" target.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_thread_count 2
source flow/clock_tree_prepare.tcl
set_dont_use $::env(DONT_USE_CELLS)

puts "Trial arguments: $::env(TRIAL_ARGS)"
clock_tree_synthesis {*}$::env(TRIAL_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report register arrivals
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
  puts [format "%s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps, latest %s" \
    $clock [llength $arrivals] $earliest $latest [expr {$total / [llength $arrivals]}] \
    [expr {$latest - $earliest}] [lindex $arrivals end 1]]
}
