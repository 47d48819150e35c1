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

# Write the model of the ports
# write_timing_model gives each output only its late delay, timed with no
# load beyond the pin and extended over the load table by the driving cell
# at zero input slew. That misses the early side and the resistance of the
# wire to the pin, so its output arcs are replaced below. Its setup and hold
# arcs ignore the derate, so their values are replaced too, and only its
# file layout and list of arcs are kept.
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

# Find the setup and hold arcs of the model
set checks {}
foreach {block name} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;} $text] {
  set start [string first $block $text]
  set body [string range $text $start [expr {[string first "\n    \}\n" $text $start]}]]
  foreach group [lrange [split [string map {"timing() \{" \x01} $body] \x01] 1 end] {
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $group]} continue
    if {![regexp {^\s*related_pin : "([^"]+)";\s*timing_type : (\S+);} $group -> related type]} {
      error "unreadable timing group at $name in $model"
    }
    if {$type ni {setup_rising hold_rising}} { error "$name has a $type arc from $related, which this script does not time" }
    set transitions [regexp -all -inline {rise|fall} [regexp -all -inline {(?:rise|fall)_constraint} $group]]
    if {![llength $transitions]} { error "no constraint table in the $type arc from $related at $name" }
    lappend checks [list $name $related $type $transitions]
  }
}
puts "[llength $checks] setup and hold arcs"

# Time every setup and hold arc under sign-off's derate
# Each clock in turn launches every input at its rising edge at time 0, so a
# setup arc is the clock period less the worst slack and a hold arc is the
# worst hold slack negated. The derate is removed again before the output
# arcs are timed.
puts "Applying sign-off's derate"
set derates [apply_signoff_derate]
foreach line $derates { puts "  $line" }
set constraints {}
foreach clock {clk_core clk_ctrl} {
  puts "Timing setup and hold against $clock"
  unset_input_delay [all_inputs -no_clocks]
  set_input_delay 0 -clock $clock [all_inputs -no_clocks]
  set period [get_property [get_clocks $clock] period]
  foreach check $checks {
    lassign $check name related type transitions
    if {$related ne $clock} continue
    set side [expr {$type eq "setup_rising" ? "max" : "min"}]
    foreach transition $transitions {
      set end [lindex [find_timing_paths -${transition}_from [get_ports $name] -to [get_clocks $clock] -path_delay $side] 0]
      if {$end eq "" || ![$end is_check] || [get_name [$end target_clk]] ne $clock} {
        error "no $type check from $transition at $name against $clock"
      }
      set slack [sta::time_sta_ui [$end slack]]
      dict set constraints [list $name $related $type $transition] \
        [expr {$type eq "setup_rising" ? $period - $slack : -$slack}]
    }
  }
}
unset_input_delay [all_inputs -no_clocks]
unset_timing_derate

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
# and -min). Both hold the same setup and hold arcs.
set conditions "clocks propagated from ideal ports, no driver on any input, outputs timed at [join $loads {, }] fF beyond the pin"
append conditions ", delay arcs without derate, setup and hold arcs under [join $derates {; }]"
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

  # Replace the value of every setup and hold arc
  foreach check $checks {
    lassign $check name related type transitions
    set pin_start [string first "pin(\"$name\")" $output]
    set pin_end [string first "\n    \}\n" $output $pin_start]
    set arc_start [string first "related_pin : \"$related\";\n        timing_type : $type;" $output $pin_start]
    if {$pin_start < 0 || $arc_start < 0 || $arc_start > $pin_end} { error "no $type arc from $related at $name in $model" }
    foreach transition $transitions {
      set pin_end [string first "\n    \}\n" $output $pin_start]
      set arc_end [string first "\n      \}\n" $output $arc_start]
      set table [string first "${transition}_constraint(scalar) \{\n          values(\"" $output $arc_start]
      if {$table < 0 || $table > $arc_end || $arc_end > $pin_end} { error "no scalar $transition table in the $type arc at $name in $model" }
      set first [expr {[string first {values("} $output $table] + 8}]
      set last [expr {[string first {")} $output $first] - 1}]
      set value [format %.5f [dict get $constraints [list $name $related $type $transition]]]
      set output [string replace $output $first $last $value]
    }
  }
  set view [file join $views $library.lib]
  set out [open $view w]
  puts -nonewline $out $output
  close $out
  puts "Wrote $view"
}
