# Port timing of the block or of its Liberty view

sta::set_thread_count $::env(NUM_CORES)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set netlist $::env(VIEWS_NETLIST)
set tolerance 10.0

# Read the ports from the netlist header
set ports {}
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
    lappend ports [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $file
if {![llength $ports]} { error "no port declarations in $netlist" }

# Read the routed block, or its view inside a wrapper with the same ports
switch $mode {
  flat {
    set libraries $::env(VIEWS_LIBERTY)
    if {[llength $libraries] < 3} { error "no Liberty list for the $corner corner" }
    puts "Reading the $corner corner and $netlist"
    foreach library $libraries { read_liberty $library }
    read_verilog $netlist
    link_design pcu
  }
  view {
    # Read the late view for setup and the early one for hold
    set late $::env(VIEWS_VIEW)
    set early $::env(VIEWS_EARLY)
    if {$late eq "" || $early eq ""} { error "the check needs a late and an early view" }
    puts "Reading the views $late (late) and $early (early)"
    read_liberty -max $late
    read_liberty -min $early
    set wrapper [file join $::env(VIEWS_DIR) pcu_view_top.v]
    set declarations {}
    set connections {}
    foreach port $ports {
      lassign $port direction range name
      lappend declarations "  $direction $range $name"
      lappend connections "    .$name\($name\)"
    }
    set out [open $wrapper w]
    puts $out "module pcu_view_top (\n[join $declarations ",\n"]\n);\n"
    puts $out "  pcu u_block (\n[join $connections ",\n"]\n  );\nendmodule"
    close $out
    read_verilog $wrapper
    link_design pcu_view_top
  }
  default { error "unknown mode $mode" }
}

# Constrain every port against both clocks
# Inputs have no driver, as when the view was written, and outputs carry
# the 10 fF of the port budgets.
source checks/liberty_views.sdc
set_propagated_clock [all_clocks]
set data_inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach clock {clk_core clk_ctrl} {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
  set_output_delay 0 -clock $clock -add_delay $outputs
}
set load 10
set_load $load $outputs

# Read the parasitics of the block
# They are read after set_load, which sta would otherwise apply wrongly.
# Every SPEF line must apply, so the reader's warnings are counted.
if {$mode eq "flat"} {
  puts "Reading $::env(VIEWS_SPEF)"
  sta::redirect_string_begin
  read_spef $::env(VIEWS_SPEF)
  set messages [regexp -all -inline -line {^(?:Warning|Error).*$} [sta::redirect_string_end]]
  foreach message [lrange $messages 0 4] { puts "  $message" }
  if {[llength $messages]} { error "[llength $messages] SPEF lines not applied" }
}
sta::worst_slack_cmd max

# State what this side holds
# The clock latency is the earliest and the latest rising clock arrival at a
# register or memory, which the view holds inside its arcs.
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 1
set report [sta::redirect_string_end]
set latencies {}
set rising 0
foreach line [split $report "\n"] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
    set rising 0
  } elseif {[string trim $line] eq "rise -> rise"} {
    set rising 1
  } elseif {$rising && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> earliest latest]} {
    lappend latencies "$clock $earliest to $latest ps"
    set rising 0
  }
}
if {[llength $latencies] != 2} { error "no rising latency of both clocks in report_clock_latency" }
set side [expr {$mode eq "flat" ? "block" : "view"}]
puts "The $side holds: clocks propagated from ideal ports (slew 0, no driver),"
puts "  data inputs at slew 0 without driver, $load fF on every output,"
puts "  clock latency [join $latencies {, }] without derate"
if {$mode eq "view"} {
  foreach view [list $late $early] {
    set file [open $view]
    set found [regexp {comment\s*:\s*"([^"]*)";} [read $file 4096] -> comment]
    close $file
    if {!$found || $comment eq ""} { error "$view does not say how it was written" }
    puts "  [file tail $view]: $comment"
  }
}

# Find the worst slack of a set of path ends
# Path ends last only until the next search, so each set is read at once.
proc worst {ends keep} {
  set found {}
  foreach end $ends {
    if {![{*}$keep $end]} continue
    set slack [sta::time_sta_ui [$end slack]]
    if {$found eq "" || $slack < $found} { set found $slack }
  }
  return $found
}

# Sort path ends by kind
proc at_check {end} { expr {![$end is_output_delay]} }
proc at_output {end} { expr {[$end is_output_delay]} }
proc from_clock {end} {
  set start [[[$end path] start_path] pin]
  expr {![$start is_top_level_port]}
}

# Time every port path
# Each figure is the worst slack of one kind of path at one port and
# transition. Slack differs between the block and its view by the
# difference of their arcs, because both are timed under the same
# constraints.
proc time_ports {condition data_inputs outputs} {
  set figures {}
  set search {-group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint}
  foreach pin $data_inputs {
    set name [get_full_name $pin]
    foreach transition {rise fall} {
      foreach side {max min} kind {setup hold} {
        set ends [find_timing_paths -${transition}_from $pin -path_delay $side {*}$search]
        set slack [worst $ends at_check]
        if {$slack ne ""} { dict set figures [list $condition $kind $name $transition] $slack }
        set through {}
        foreach end $ends {
          if {[at_output $end]} { lappend through [get_full_name [$end pin]] }
        }
        foreach output [lsort -unique $through] {
          set slack [worst [find_timing_paths -${transition}_from $pin -to $output -path_delay $side] at_output]
          dict set figures [list $condition $kind-through $name>$output $transition] $slack
        }
      }
    }
  }
  foreach pin $outputs {
    set name [get_full_name $pin]
    foreach transition {rise fall} {
      foreach side {max min} kind {clock-to-output-max clock-to-output-min} {
        set ends [find_timing_paths -${transition}_to $pin -path_delay $side {*}$search]
        set slack [worst $ends from_clock]
        if {$slack ne ""} { dict set figures [list $condition $kind $name $transition] $slack }
      }
    }
  }
  return $figures
}

# Time the ports without derate
puts "Timing every port path of the $side without derate"
set figures [time_ports no-derate $data_inputs $outputs]

# Derate the block as sign-off does, or the view as the top does
# The top derates the view's delay arcs as a cell's and never its setup and
# hold arcs, which were written under sign-off's derate.
if {$mode eq "flat"} {
  set derates [apply_signoff_derate]
} else {
  set derates {}
  foreach {edge value} {early 0.95 late 1.05} {
    set_timing_derate -$edge $value -cell_delay [get_cells u_block]
    lappend derates "set_timing_derate -$edge $value -cell_delay u_block"
  }
}
puts "Timing every port path of the $side under"
foreach line $derates { puts "  $line" }
set figures [dict merge $figures [time_ports derated $data_inputs $outputs]]
puts "[dict size $figures] port path figures"

# Write this side's figures
set table [expr {$mode eq "flat" ? $::env(VIEWS_TABLE) : $::env(VIEWS_VIEW_TABLE)}]
set out [open $table w]
dict for {key slack} $figures { puts $out [list {*}$key $slack] }
close $out
puts "Wrote $table"
if {$mode eq "flat"} { exit 0 }

# Read the block's figures
set block {}
set file [open $::env(VIEWS_TABLE)]
while {[gets $file line] >= 0} {
  if {[llength $line] != 5 || [lindex $line 0] ni {no-derate derated}} {
    error "unreadable line in $::env(VIEWS_TABLE): $line"
  }
  dict set block [lrange $line 0 3] [lindex $line 4]
}
close $file
foreach condition {no-derate derated} {
  if {![llength [dict filter $block key [list $condition *]]]} {
    error "$::env(VIEWS_TABLE) holds no $condition figures"
  }
}

# Compare the view with the block
# A positive difference is a view slack above the block's, which on a setup
# or hold figure is optimism. With derate the setup and hold figures may not
# be optimistic beyond the rounding of the written arcs. Without derate they
# carry sign-off's derate by design, so only the delay arcs are judged there.
set rounding 0.1
set failures 0
foreach condition {no-derate derated} {
  set compared 0
  set largest 0.0
  set largest_key ""
  set checks {}
  set optimism ""
  set optimism_key ""
  foreach key [lsort -unique [concat [dict keys $block] [dict keys $figures]]] {
    if {[lindex $key 0] ne $condition} continue
    if {![dict exists $figures $key]} {
      puts "FAIL [join $key]: the block has a path and the view has no arc"
      incr failures
      continue
    }
    if {![dict exists $block $key]} {
      puts "FAIL [join $key]: the view has an arc and the block has no path"
      incr failures
      continue
    }
    set view_slack [dict get $figures $key]
    set block_slack [dict get $block $key]
    set difference [expr {$view_slack - $block_slack}]
    incr compared
    set check [expr {[lindex $key 1] in {setup hold}}]
    if {$check} {
      lappend checks $difference
      if {$optimism eq "" || $difference > $optimism} {
        set optimism $difference
        set optimism_key [lrange $key 1 end]
      }
      if {$condition eq "no-derate"} continue
      if {$difference > $rounding} {
        puts [format "FAIL %s: view %.1f ps, block %.1f ps, optimistic by %+.1f ps" [join $key] \
          $view_slack $block_slack $difference]
        incr failures
        continue
      }
    }
    if {abs($difference) > abs($largest)} {
      set largest $difference
      set largest_key [lrange $key 1 end]
    }
    if {abs($difference) > $tolerance} {
      puts [format "FAIL %s: view %.1f ps, block %.1f ps, off by %+.1f ps" [join $key] \
        $view_slack $block_slack $difference]
      incr failures
    }
  }
  if {![llength $checks]} { error "no setup or hold figure in the $condition comparison" }
  set mean [expr {[tcl::mathop::+ {*}$checks] / [llength $checks]}]
  set held [expr {$condition eq "derated" ? "" : " of the delay arcs"}]
  set label [dict get {no-derate "Without derate" derated "With derate"} $condition]
  puts [format "%s at the %s corner: %d figures, largest difference%s %+.1f ps (%s)" \
    $label $corner $compared $held $largest [join $largest_key]]
  puts [format "  setup and hold: %d figures, mean %+.2f ps, most optimistic %+.2f ps (%s)%s" \
    [llength $checks] $mean $optimism [join $optimism_key] [expr {$condition eq "derated" ? "" : ", not judged"}]]
}
puts "Liberty view check at the $corner corner: $failures failures"
if {$failures} { exit 1 }
