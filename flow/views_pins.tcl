# Pin map of the block

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Read the budgets of one mode from its resolved constraints
# The file holds one command a port, as write_sdc gives it, and is
# evaluated with commands that only record what they are given.
proc read_budgets {path} {
  set budgets {}
  set interp [interp create -safe]
  foreach command {get_ports get_pins get_clocks} {
    interp alias $interp $command {} apply {{kind args} { lmap name [lindex $args end] { list $kind $name } }} [string range $command 4 end-1]
  }
  interp alias $interp record {} apply {{budgets_name command args} {
    upvar #0 $budgets_name budgets
    lappend budgets [list $command {*}$args]
  }} ::views_budgets
  foreach command {create_clock set_input_delay set_output_delay set_max_delay set_false_path set_case_analysis} {
    interp eval $interp [list proc $command args "record $command {*}\$args"]
  }
  interp eval $interp {proc unknown args {}}
  set ::views_budgets {}
  set file [open $path]
  interp eval $interp [read $file]
  close $file
  interp delete $interp
  return $::views_budgets
}

# Find the named objects in a command's argument, however deeply listed
proc objects {value} {
  if {[llength $value] == 2 && [lindex $value 0] in {port pin clock} && [llength [lindex $value 1]] == 1} {
    return [list $value]
  }
  if {[llength $value] < 2 && $value eq [lindex $value 0]} { return {} }
  return [concat {*}[lmap element $value { objects $element }]]
}

# Turn the recorded commands into a row for each port
proc port_budgets {commands} {
  set found {}
  foreach command $commands {
    set name [lindex $command 0]
    set words [lrange $command 1 end]
    set ports [lmap object [objects [lindex $words end]] { if {[lindex $object 0] eq "port"} { lindex $object 1 } else continue }]
    switch $name {
      create_clock {
        set clock [lindex $words [expr {[lsearch $words -name] + 1}]]
        foreach port $ports { dict set found $port clock $clock }
      }
      set_input_delay - set_output_delay {
        set value [format %g [lindex $words 0]]
        set clock [lindex [objects [lindex $words [expr {[lsearch $words -clock] + 1}]]] 0 1]
        set side [expr {"-max" in $words ? "max" : "min"}]
        foreach port $ports {
          dict set found $port clock $clock
          dict set found $port $side $value
        }
      }
      set_max_delay {
        set from [objects [lindex $words [expr {[lsearch $words -from] + 1}]]]
        foreach object $from {
          dict set found [lindex $object 1] clock async
          dict set found [lindex $object 1] max [format %g [lindex $words end]]
        }
      }
      set_case_analysis {
        foreach port $ports { dict set found $port case [lindex $words 0] }
      }
    }
  }
  return $found
}

set modes {}
foreach mode {func shift} {
  set path $::env(VIEWS_SDC_FLAT_[string toupper $mode])
  puts "Reading the $mode budgets from $path"
  dict set modes $mode [port_budgets [read_budgets $path]]
}

# Describe the shape of a pin
# Offsets count from the die's south-west corner, along the edge that the
# pin lies on.
proc describe {box} {
  global die dbu
  set layer [[$box getTechLayer] getName]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$x0 == [$die xMin]} {
    set edge west
  } elseif {$x1 == [$die xMax]} {
    set edge east
  } elseif {$y1 == [$die yMax]} {
    set edge north
  } elseif {$y0 == [$die yMin]} {
    set edge south
  } else {
    set edge face
  }
  if {$edge in {west east}} {
    set offset [expr {($y0 + $y1) / 2.0 / $dbu}]
    set width [expr {($y1 - $y0) / $dbu}]
  } else {
    set offset [expr {($x0 + $x1) / 2.0 / $dbu}]
    set width [expr {($x1 - $x0) / $dbu}]
  }
  return [list $edge $layer [format %.3f $offset] [format %.3f $width] \
    {*}[lmap value [list $x0 $y0 $x1 $y1] { format %.3f [expr {$value / $dbu}] }]]
}

# Look up one budget of a port in a mode
proc budget {mode port key} {
  global modes
  if {[dict exists $modes $mode $port $key]} { return [dict get $modes $mode $port $key] }
  return ""
}

# Collect the rows
set rows {}
set missing {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend boxes $box }
  }
  if {![llength $boxes]} { lappend missing $name }
  foreach box $boxes {
    set notes {}
    foreach mode {func shift} {
      set case [budget $mode $name case]
      if {$case ne ""} { lappend notes "held at $case in $mode" }
    }
    if {[budget func $name clock] eq "async"} { lappend notes "asynchronous, no hold check" }
    if {[$bterm getSigType] in {POWER GROUND}} { lappend notes "M7 strap, chip M8 lands here" }
    lappend rows [list $name $direction {*}[describe $box] \
      [budget func $name clock] [budget func $name max] [budget func $name min] \
      [budget shift $name clock] [budget shift $name max] [budget shift $name min] [join $notes "; "]]
  }
}
if {[llength $missing]} { utl::error FLW 963 "Ports without a shape: [lrange $missing 0 9]" }
set rows [lsort -dictionary -index 0 $rows]

# Write the table
set out [open $::env(VIEWS_PINS) w]
puts $out "# Generated by flow/views_pins.tcl from [file tail $::env(VIEWS_ODB)] and the resolved func and shift constraints; do not edit."
puts $out "# Offsets and widths in um along the pin's edge from the die's south-west corner, delays in ps outside the block."
puts $out "pin,direction,edge,layer,offset,width,x_min,y_min,x_max,y_max,func_clock,func_max,func_min,shift_clock,shift_max,shift_min,note"
foreach row $rows {
  puts $out [join [lmap field $row { expr {[string match {*[,\"]*} $field] ? "\"[string map {\" \"\"} $field]\"" : $field} }] ,]
}
close $out
puts "Wrote [llength $rows] pin shapes of [llength [$block getBTerms]] ports to $::env(VIEWS_PINS)"

# Group the pins by bus for the documents
set groups {}
foreach row $rows {
  lassign $row name direction edge layer offset
  if {$edge eq "face"} continue
  set base [regsub {\[\d+\]$} $name ""]
  set key [list $base $direction $edge $layer [lindex $row 10] [lindex $row 11] [lindex $row 12]]
  dict lappend groups $key [list $name $offset]
}
set table [list [list Pins Dir Edge Layer "Offset (um)" Clock "Delay max, min (ps)"]]
foreach key [lsort -dictionary -index 0 [dict keys $groups]] {
  lassign $key base direction edge layer clock max min
  set members [dict get $groups $key]
  set offsets [lsort -real [lmap member $members { lindex $member 1 }]]
  if {[llength $members] == 1} {
    set label [lindex $members 0 0]
    set span [lindex $offsets 0]
  } else {
    set bits [lsort -integer [lmap member $members { regsub {^.*\[(\d+)\]$} [lindex $member 0] {\1} }]]
    set label "$base\[[lindex $bits end]:[lindex $bits 0]\]"
    set span "[lindex $offsets 0] to [lindex $offsets end]"
  }
  set delay [expr {$max eq "" ? "" : ($min eq "" ? "$max" : "$max, $min")}]
  lappend table [list "`$label`" [string map {input in output out} $direction] $edge $layer $span $clock $delay]
}

# Write the groups as a simple table
set widths {}
foreach column [lindex $table 0] { lappend widths 0 }
foreach row $table {
  set index 0
  foreach field $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
    incr index
  }
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
set out [open $::env(VIEWS_PIN_GROUPS) w]
puts $out ".. Generated by flow/views_pins.tcl from [file tail $::env(VIEWS_ODB)]; do not edit."
puts $out ""
puts $out $rule
foreach row $table {
  set line [string trimright [join [lmap field $row width $widths { format %-*s $width $field }] "  "]]
  puts $out $line
  if {$row eq [lindex $table 0]} { puts $out $rule }
}
puts $out $rule
close $out
puts "Wrote the pin groups to $::env(VIEWS_PIN_GROUPS)"
