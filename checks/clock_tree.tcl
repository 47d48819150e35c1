# Clock insertion and skew check

set_thread_count $::env(NUM_CORES)
set corner $::env(CLOCK_TREE_CORNER)
set max_insertion 350.0
set max_skew 80.0
set failures 0

# Report one result
proc result {ok what detail} {
  global failures
  if {$ok} {
    puts "pass $what: $detail"
  } else {
    puts "FAIL $what: $detail"
    incr failures
  }
}

# Read one corner
switch $corner {
  slow { set libraries [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  fast { set libraries [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "unknown corner $corner" }
}
puts "Reading the $corner corner and $::env(CLOCK_TREE_ODB)"
foreach library $libraries { read_liberty $library }
read_db $::env(CLOCK_TREE_ODB)
set block [ord::get_db_block]

# Read or estimate the parasitics
# A database from the tree stage has no extraction yet, so it is timed with
# the placement estimate. Every SPEF line must apply, so the reader's
# warnings are counted.
if {$::env(CLOCK_TREE_SPEF) ne ""} {
  puts "Reading $::env(CLOCK_TREE_SPEF)"
  sta::redirect_string_begin
  read_spef $::env(CLOCK_TREE_SPEF)
  set messages [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} [sta::redirect_string_end]]
  foreach message [lrange $messages 0 4] { puts "  $message" }
  if {[llength $messages]} { error "[llength $messages] SPEF lines not applied" }
} else {
  puts "Estimating parasitics from placement, clock wires on M5"
  source $::env(SET_RC_TCL)

  # Estimate clock wires as the tree stage does
  # Clock nets are routed on M5 to M7, and the platform's clock wire figure
  # (51 ohm/um) is nearly three times M5's.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Read the functional constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/pcu_func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Find the latest or earliest arrival of each clock's rising edge at a pin
proc arrivals {pin side} {
  set found {}
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {[dict exists $found $clock]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock]]
      }
      dict set found $clock $time
    }
    $paths finish
  }
  return $found
}

# Find the nominal arrival at a pin
# The SDC derates late paths by 5% and early ones by 5%, so the midpoint of
# the two is the arrival without OCV.
proc nominal {pin} {
  set early [arrivals $pin min]
  set late [arrivals $pin max]
  set found {}
  dict for {clock time} $early {
    if {[dict exists $late $clock]} {
      dict set found $clock [expr {($time + [dict get $late $clock]) / 2.0}]
    }
  }
  return $found
}

# Count the cells of a clock tree, walking down from its port
proc tree_cells {net} {
  set buffers 0
  set gates 0
  set depth 0
  set level [list $net]
  while {[llength $level]} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
          incr buffers
        } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
          incr gates
        } else {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    if {[llength $next]} { incr depth }
    set level $next
  }
  return [list $buffers $gates $depth]
}

# Find the memories
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend memories [$inst getName] }
}
result [expr {[llength $memories] == 7}] "memories" "[llength $memories] found (7 expected)"

# Measure every sink
puts "Measuring arrivals at every register, latch and memory clock pin"
set sinks {}
set unreached {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set times [nominal $pin]
  if {![dict size $times]} {
    lappend unreached $name
    continue
  }
  dict for {clock time} $times { dict set sinks $clock $name $time }
}
result [expr {[llength $unreached] == 0}] "sinks reached" \
  [string trim "[llength $unreached] register clock pins reached by no clock [lrange $unreached 0 4]"]

# Format a list of sinks
proc sink_list {pairs} {
  set text {}
  foreach pair $pairs { lappend text [format "%s %.1f" {*}$pair] }
  return [join $text ", "]
}

# Judge each clock
foreach clock {clk_core clk_ctrl} {
  puts "Clock $clock at the $corner corner"
  set port_pin [sta::get_port_pin [get_ports $clock]]
  set port_times [nominal $port_pin]
  if {![dict exists $port_times $clock] || ![dict exists $sinks $clock]} {
    result 0 "$clock arrivals" "no propagated arrival at the port or its sinks"
    continue
  }
  set source [dict get $port_times $clock]

  # Describe the tree
  lassign [tree_cells [[$block findBTerm $clock] getNet]] buffers gates depth
  result [expr {$buffers > 0}] "$clock tree" "$buffers buffers, $gates clock gates, $depth cells deep"

  # Measure insertion from the port
  set latencies {}
  dict for {name time} [dict get $sinks $clock] { lappend latencies [list $name [expr {$time - $source}]] }
  set latencies [lsort -real -index 1 $latencies]
  set earliest [lindex $latencies 0 1]
  set latest [lindex $latencies end 1]
  set total 0.0
  foreach pair $latencies { set total [expr {$total + [lindex $pair 1]}] }
  set mean [expr {$total / [llength $latencies]}]
  set skew [expr {$latest - $earliest}]
  puts [format "  %d sinks, mean insertion %.1f ps" [llength $latencies] $mean]
  puts "  earliest: [sink_list [lrange $latencies 0 4]]"
  puts "  latest: [sink_list [lrange $latencies end-4 end]]"

  # List the memory clock pins
  set memory_pins {}
  foreach pair $latencies {
    if {[file dirname [lindex $pair 0]] in $memories} { lappend memory_pins $pair }
  }
  if {[llength $memory_pins]} { puts "  memory clock pins: [sink_list [lsort -index 0 $memory_pins]]" }
  if {$clock eq "clk_core"} {
    result [expr {[llength $memory_pins] == [llength $memories]}] "$clock memory pins" \
      "[llength $memory_pins] of [llength $memories] memory clock pins on the tree"
  }

  result [expr {$latest <= $max_insertion}] "$clock insertion" \
    [format "%.1f ps at %s (limit %.0f)" $latest [lindex $latencies end 0] $max_insertion]
  result [expr {$skew <= $max_skew}] "$clock skew" \
    [format "%.1f ps, from %.1f to %.1f ps (limit %.0f)" $skew $earliest $latest $max_skew]
}

puts "Clock tree check at the $corner corner: $failures failures"
if {$failures} { exit 1 }
