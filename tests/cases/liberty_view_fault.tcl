# Liberty view faults for the Liberty view check

lassign $argv kind source target model
set file [open $source]
set text [read $file]
close $file

# Move every value of one table by a number of ps
proc shift_table {text start picoseconds} {
  set values_start [expr {[string first {values("} $text $start] + 8}]
  set values_end [expr {[string first {")} $text $values_start] - 1}]
  set values [split [string range $text $values_start $values_end] ","]
  set moved [lmap value $values { format %.5f [expr {[string trim $value] + $picoseconds}] }]
  puts "  [join [lmap value $values { string trim $value }] ,] -> [join $moved ,]"
  return [string replace $text $values_start $values_end [join $moved ","]]
}

switch $kind {
  setup {
    # Make the rising setup time of one input 20 ps longer in the late view
    set start [string first {pin("fb_in_data[9]")} $text]
    if {$start < 0} { error "no fb_in_data\[9\] in $source" }
    set arc [string first "timing_type : setup_rising" $text $start]
    set table [string first "rise_constraint(" $text $arc]
    if {$arc < 0 || $table < 0 || $arc > [string first "\n    \}\n" $text $start]} {
      error "no rising setup arc on fb_in_data\[9\] in $source"
    }
    puts "fb_in_data\[9\] rising setup 20 ps longer"
    set text [shift_table $text $table 20.0]
  }
  clock-to-output {
    # Make the rising clock-to-output of one output 20 ps shorter in the early view
    set start [string first {pin("fb_out_data[9]")} $text]
    if {$start < 0} { error "no fb_out_data\[9\] in $source" }
    set arc [string first "timing_type : rising_edge" $text $start]
    set table [string first "cell_rise(" $text $arc]
    if {$arc < 0 || $table < 0 || $arc > [string first "\n    \}\n" $text $start]} {
      error "no clock-to-output arc on fb_out_data\[9\] in $source"
    }
    puts "fb_out_data\[9\] rising clock-to-output 20 ps shorter"
    set text [shift_table $text $table -20.0]
  }
  no-derate {
    # Put back the model's setup and hold arcs, which carry no derate
    set file [open $model]
    set original [read $file]
    close $file
    set changed 0
    foreach {block name} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;} $original] {
      set model_start [string first $block $original]
      set model_end [string first "\n    \}\n" $original $model_start]
      set start [string first "pin(\"$name\")" $text]
      set end [string first "\n    \}\n" $text $start]
      if {$start < 0 || $end < 0} { error "no input $name in $source" }
      set input [string range $original $model_start $model_end]
      if {[string range $text $start $end] ne $input} { incr changed }
      set text [string replace $text $start $end $input]
    }
    if {!$changed} { error "$source already holds the setup and hold arcs of $model" }
    puts "[file tail $source]: setup and hold arcs of $changed inputs as written without derate"
  }
  default { error "unknown fault $kind" }
}

set file [open $target w]
puts -nonewline $file $text
close $file
