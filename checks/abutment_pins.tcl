# Forwarded stream pin twins

read_db $::env(ABUTMENT_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set failures 0
puts "Checking the stream pins of $::env(ABUTMENT_ODB)"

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

# Find the layer and box of a port, or the reason it has none
proc pin_shape {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { return "no such port" }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend shapes $box }
  }
  if {[llength $shapes] != 1} { return "[llength $shapes] shapes" }
  set box [lindex $shapes 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Collect the stream ports by bit name
set outputs {}
set inputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^fb_out_(.*)$} $name -> bit]} { dict set outputs $bit $name }
  if {[regexp {^fb_in_(.*)$} $name -> bit]} { dict set inputs $bit $name }
}
result [expr {[dict size $outputs] == 65 && [dict size $inputs] == 65}] "stream ports" \
  "[dict size $inputs] fb_in_ and [dict size $outputs] fb_out_ ports (65 each expected)"

# Look for inputs without an output twin
foreach bit [dict keys $inputs] {
  if {![dict exists $outputs $bit]} { result 0 "twin fb_in_$bit" "no fb_out_$bit" }
}

# Compare each output with its twin
# An east pin must touch the east die edge and its west twin the west edge,
# on the same layer and over the same span in y, so that the two meet when
# instances abut.
set matched 0
foreach bit [lsort -dictionary [dict keys $outputs]] {
  set output fb_out_$bit
  set input fb_in_$bit
  if {![dict exists $inputs $bit]} {
    result 0 "twin $output" "no $input"
    continue
  }
  set east [pin_shape $block $output]
  set west [pin_shape $block $input]
  if {[llength $east] != 5 || [llength $west] != 5} {
    result 0 "twin $output" "$output: [expr {[llength $east] == 5 ? "placed" : $east}], $input: [expr {[llength $west] == 5 ? "placed" : $west}]"
    continue
  }
  lassign $east east_layer ex0 ey0 ex1 ey1
  lassign $west west_layer wx0 wy0 wx1 wy1
  set problems {}
  if {$ex1 != [$die xMax]} { lappend problems [format "%s ends %.3f um short of the east edge" $output [expr {([$die xMax] - $ex1) / $dbu}]] }
  if {$wx0 != [$die xMin]} { lappend problems [format "%s starts %.3f um inside the west edge" $input [expr {($wx0 - [$die xMin]) / $dbu}]] }
  if {$east_layer ne $west_layer} { lappend problems "$output on $east_layer, $input on $west_layer" }
  if {$ey0 != $wy0 || $ey1 != $wy1} {
    lappend problems [format "%s spans y %.3f to %.3f um, %s %.3f to %.3f um" \
      $output [expr {$ey0 / $dbu}] [expr {$ey1 / $dbu}] $input [expr {$wy0 / $dbu}] [expr {$wy1 / $dbu}]]
  }
  if {[llength $problems]} {
    result 0 "twin $output" [join $problems ", "]
  } else {
    incr matched
  }
}
result [expr {$matched == [dict size $outputs] && $matched > 0}] "twins" \
  "$matched of [dict size $outputs] fb_out_ pins meet their fb_in_ twins on the same layer and span"

puts "Abutment pin check: $failures failures"
if {$failures} { exit 1 }
