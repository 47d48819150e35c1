# Liberty views of the block at one corner

set_thread_count $::env(NUM_CORES)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)

# Read one corner
set libraries $::env(VIEWS_LIBERTY)
if {[llength $libraries] < 3} { error "no Liberty list for the $corner corner" }
puts "Reading the $corner corner and $::env(VIEWS_ODB)"
foreach library $libraries { read_liberty $library }
read_db $::env(VIEWS_ODB)

# Read the view constraints
source checks/liberty_views.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Read the parasitics
# Every SPEF line must apply, so the reader's warnings are counted.
proc read_parasitics {spef} {
  sta::redirect_string_begin
  read_spef $spef
  set messages [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} [sta::redirect_string_end]]
  foreach message [lrange $messages 0 4] { puts "  $message" }
  if {[llength $messages]} { error "[llength $messages] SPEF lines not applied" }
}
set spef $::env(VIEWS_SPEF)
if {$spef eq ""} { error "no SPEF for the $corner corner" }
puts "Reading $spef"
read_parasitics $spef

# Write the model of the clocked inputs
# write_timing_model gives each output only its late delay, timed with no
# load beyond the pin and extended over the load table by the driving cell
# at zero input slew. That misses the early side and the resistance of the
# wire to the pin, so its output arcs are replaced below and only its setup
# and hold arcs, which it times from both sides, are kept.
set model [file join $views pcu_${corner}_model.lib]
write_timing_model -library_name pcu_$corner -cell_name pcu $model
puts "Wrote $model"

# Find the output arcs of the model
set file [open $model]
set text [read $file]
close $file
set arcs {}
set capacitance {}
foreach {block name} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : output;} $text] {
  set start [string first $block $text]
  set body [string range $text $start [expr {[string first "\n    \}\n" $text $start]}]]
  if {![regexp {capacitance : ([0-9.eE+-]+);} $body -> pin_capacitance]} { error "no capacitance on $name in $model" }
  dict set capacitance $name $pin_capacitance
  foreach {group related type} [regexp -all -inline {related_pin : "([^"]+)";\s*(?:timing_sense : \S+;\s*)?timing_type : (\S+);} $body] {
    if {$type ni {rising_edge combinational}} { error "$name has a $type arc from $related, which this script does not time" }
    lappend arcs [list $name $related]
  }
}
puts "[llength $arcs] output arcs on [dict size $capacitance] outputs"

# Constrain every path to an output from a clock edge at time 0
# The inputs count from a virtual clock of their own, so that a path from a
# clock port starts at a register. Each arc is then the arrival at the
# output, early and late, counted from the clock port or the input.
set outputs [all_outputs]
create_clock -name inputs -period 941.176
set_input_delay 0 -clock inputs [all_inputs -no_clocks]
set_output_delay 0 -clock clk_core $outputs

# Time every output arc at each load
# OpenSTA times a load set after read_spef wrongly, so the SPEF is read
# again after each set_load.
set loads {0 2.88 5.76 11.52 23.04 46.08 92.16}
set timing {}
foreach load $loads {
  puts "Timing the outputs at $load fF"
  set_load $load $outputs
  read_parasitics $spef
  foreach arc $arcs {
    lassign $arc name related
    set port [get_ports $name]
    set from [expr {$related in {clk_core clk_ctrl} ? "-rise_from [get_clocks $related]" : "-from [get_ports $related]"}]
    foreach transition {rise fall} {
      foreach side {max min} {
        set end [lindex [find_timing_paths {*}$from -${transition}_to $port -path_delay $side] 0]
        if {$end eq ""} { error "no $side path from $related to $transition at $name" }
        dict set timing [list $name $related $transition $side $load] [sta::time_sta_ui [[$end path] arrival]]
        dict set timing [list $name slew $transition $side $load] [get_property $port slew_${side}_$transition]
      }
    }
  }
}

# Write a table of the load on the output pin
proc table {kind values} {
  upvar indices indices
  set line "          index_1(\"[join $indices {, }]\");\n"
  append line "          values(\"[join [lmap value $values { format %.5f $value }] {, }]\");\n"
  return "        $kind\(template_1\) \{\n$line        \}\n"
}

# Write the late and the early view
# A top reads the first for setup and the second for hold (read_liberty -max
# and -min). Both hold the model's setup and hold arcs.
set conditions "clocks propagated from ideal ports, no driver on any input, no derate, outputs timed at [join $loads {, }] fF beyond the pin"
foreach side {max min} suffix {{} _early} label {late early} {
  set output $text
  set library pcu_$corner$suffix
  regsub {library \(pcu_[^)]*\)} $output "library ($library)" output
  regsub {comment\s*: "[^"]*";} $output "comment : \"$label delays of the routed block at the $corner corner, $conditions\";" output
  foreach arc $arcs {
    lassign $arc name related
    set pin_capacitance [dict get $capacitance $name]
    set indices [lmap load $loads { format %.5f [expr {$pin_capacitance + $load}] }]
    set tables ""
    foreach transition {rise fall} {
      set delays {}
      set slews {}
      foreach load $loads {
        lappend delays [dict get $timing [list $name $related $transition $side $load]]
        lappend slews [dict get $timing [list $name slew $transition $side $load]]
      }
      append tables [table cell_$transition $delays] [table ${transition}_transition $slews]
    }

    # Replace the four tables of this arc
    set pin_start [string first "pin(\"$name\")" $output]
    set pin_end [string first "\n    \}\n" $output $pin_start]
    set arc_start [string first "related_pin : \"$related\";" $output $pin_start]
    set first [string first "        cell_rise(" $output $arc_start]
    set last [string first "\n      \}\n" $output $first]
    if {$pin_start < 0 || $arc_start < 0 || $first < 0 || $last < 0 || $last > $pin_end} {
      error "no tables for $related to $name in $model"
    }
    set output [string replace $output $first $last $tables]
  }
  set view [file join $views $library.lib]
  set out [open $view w]
  puts -nonewline $out $output
  close $out
  puts "Wrote $view"
}
