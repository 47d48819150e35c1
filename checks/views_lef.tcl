# Abstract against the routed block

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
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

proc um {value} { format %.3f [expr {$value / $::dbu}] }
proc box_text {layer x0 y0 x1 y1} { return "$layer ([um $x0] [um $y0]) ([um $x1] [um $y1])" }

# Read the abstract as a library of its own
puts "Reading $::env(VIEWS_LEF) beside $::env(VIEWS_ODB)"
set before [llength [[ord::get_db] getLibs]]
read_lef -library $::env(VIEWS_LEF)
set master NULL
foreach lib [lrange [[ord::get_db] getLibs] $before end] {
  set found [$lib findMaster pcu]
  if {$found ne "NULL"} { set master $found }
}
if {$master eq "NULL"} {
  result 0 "macro" "no macro pcu in $::env(VIEWS_LEF)"
  puts "LEF check: $failures failures"
  exit 1
}

# Compare the size and class
result [expr {[$master getType] eq "BLOCK"}] "class" "[$master getType] (BLOCK expected)"
result [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] "size" \
  "[um [$master getWidth]] x [um [$master getHeight]] um, die [um [$die dx]] x [um [$die dy]] um"
set origin [$master getOrigin]
result [expr {[lindex $origin 0] == 0 && [lindex $origin 1] == 0 && [$die xMin] == 0 && [$die yMin] == 0}] "origin" \
  "macro origin $origin, die corner [um [$die xMin]] [um [$die yMin]]"

# Compare every pin, shape by shape
proc block_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}
proc macro_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}
set matched 0
set checked {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  dict set checked $name 1
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    result 0 "pin $name" "missing from the abstract"
    continue
  }
  set problems {}
  if {[$mterm getIoType] ne [$bterm getIoType]} { lappend problems "direction [$mterm getIoType], block [$bterm getIoType]" }
  if {[$mterm getSigType] ne [$bterm getSigType]} { lappend problems "use [$mterm getSigType], block [$bterm getSigType]" }
  set ours [block_shapes $bterm]
  set theirs [macro_shapes $mterm]
  if {$ours ne $theirs} {
    set extra [lmap shape $theirs { if {$shape in $ours} continue; box_text {*}$shape }]
    set lost [lmap shape $ours { if {$shape in $theirs} continue; box_text {*}$shape }]
    lappend problems "abstract has [join [lrange $extra 0 2] {, }] where the block has [join [lrange $lost 0 2] {, }]"
  }
  if {[llength $problems]} {
    result 0 "pin $name" [join $problems "; "]
  } else {
    incr matched
  }
}
foreach mterm [$master getMTerms] {
  if {![dict exists $checked [$mterm getName]]} { result 0 "pin [$mterm getName]" "in the abstract but not a port of the block" }
}
result [expr {$matched == [llength [$block getBTerms]]}] "pins" \
  "$matched of [llength [$block getBTerms]] ports match in direction, use, layer and shape"

# Collect the obstructions by layer
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
result [expr {[lsort [dict keys $obstructions]] eq {M1 M2 M3 M4 M5 M6 M7}}] "obstruction layers" \
  "[lsort [dict keys $obstructions]] (M1 to M7 expected, nothing above)"

# Measure the area that boxes cover, counting overlaps once
# The boxes are cut into a grid of their own edges.
proc covered {boxes} {
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs $i+1]
    set column {}
    foreach box $boxes {
      if {[lindex $box 0] <= $x0 && [lindex $box 2] >= $x1} { lappend column [list [lindex $box 1] [lindex $box 3]] }
    }
    set column [lsort -integer -index 0 $column]
    set length 0
    set top -1
    foreach span $column {
      lassign $span y0 y1
      if {$y0 > $top} {
        incr length [expr {$y1 - $y0}]
        set top $y1
      } elseif {$y1 > $top} {
        incr length [expr {$y1 - $top}]
        set top $y1
      }
    }
    set area [expr {$area + wide($x1 - $x0) * $length}]
  }
  return $area
}
set die_area [expr {wide([$die dx]) * [$die dy]}]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Judge M1 to M6, which must be covered whole
foreach layer {M1 M2 M3 M4 M5 M6} {
  if {![dict exists $obstructions $layer]} continue
  set boxes [dict get $obstructions $layer]
  set outside [lmap box $boxes { if {[lindex $box 0] >= [$die xMin] && [lindex $box 1] >= [$die yMin] && [lindex $box 2] <= [$die xMax] && [lindex $box 3] <= [$die yMax]} continue; set box }]
  set area [covered $boxes]
  result [expr {$area == $die_area && ![llength $outside]}] "obstruction $layer" \
    [format "%.3f%% of the die covered, %d boxes outside it" [expr {100.0 * $area / $die_area}] [llength $outside]]
}

# Judge M7, which must be covered except over the power pins
set power {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach shape [block_shapes $bterm] {
    if {[lindex $shape 0] eq "M7"} { lappend power [lrange $shape 1 end] }
  }
}
if {[dict exists $obstructions M7]} {
  set boxes [dict get $obstructions M7]
  set total [covered [concat $boxes $power]]
  set overlap [expr {[covered $boxes] + [covered $power] - $total}]
  result [expr {$total == $die_area}] "obstruction M7" \
    [format "%.3f%% of the die covered by obstructions and %d power pins together" [expr {100.0 * $total / $die_area}] [llength $power]]
  result [expr {$overlap == 0}] "power pins free" [format "%.3f um2 of obstruction over the M7 power pins" [expr {$overlap / $::dbu / $::dbu}]]
}

puts "LEF check: $failures failures"
if {$failures} {
  puts "FAIL: the abstract differs from the routed block"
  exit 1
}
puts "PASS: the abstract matches the routed block in size, class, [llength [$block getBTerms]] pins and M1 to M7 obstructions"
