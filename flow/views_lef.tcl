# Abstract of the block

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set output [file join $::env(VIEWS_DIR) pcu.lef]

# Write the pins and size
# The abstract writer covers every layer that the block uses, implant
# layers too, so its obstructions are replaced below.
set draft $output.draft
write_abstract_lef -bloat_occupied_layers $draft
set file [open $draft]
set text [read $file]
close $file
file delete $draft
set start [string first "\n  OBS\n" $text]
set finish [string first "\nEND pcu\n" $text]
if {$start < 0 || $finish < $start} { utl::error FLW 960 "No obstruction section in the written abstract." }

# Find the power straps on the top signal layer
# The chip's M8 straps land on them, so the M7 obstruction leaves them free.
set strap_layer M7
set straps {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $strap_layer} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {[llength $straps] < 2} { utl::error FLW 961 "Only [llength $straps] power pins on $strap_layer." }
set straps [lsort -integer -index 0 $straps]

# Cover M1 to M6 whole and M7 between and beyond the straps
proc rect {x0 y0 x1 y1} {
  global dbu
  return [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
}
set lines [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6} {
  lappend lines "    LAYER $layer ;" [rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}
lappend lines "    LAYER $strap_layer ;"
set x [$die xMin]
foreach strap $straps {
  lassign $strap x0 y0 x1 y1
  if {$x0 < $x} { utl::error FLW 962 "Power pins overlap at x = [expr {$x0 / $dbu}] um." }
  if {$x0 > $x} { lappend lines [rect $x [$die yMin] $x0 [$die yMax]] }
  if {$y0 > [$die yMin]} { lappend lines [rect $x0 [$die yMin] $x1 $y0] }
  if {$y1 < [$die yMax]} { lappend lines [rect $x0 $y1 $x1 [$die yMax]] }
  set x $x1
}
if {$x < [$die xMax]} { lappend lines [rect $x [$die yMin] [$die xMax] [$die yMax]] }
lappend lines "  END"

# Write the abstract
set out [open $output w]
puts -nonewline $out [string range $text 0 $start]
puts -nonewline $out [join $lines \n]
puts -nonewline $out [string range $text $finish end]
close $out
puts "Wrote $output: [llength $straps] power pins on $strap_layer, M1 to $strap_layer obstructed"
