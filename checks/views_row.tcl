# Row of four abstracts with the chip's M8 straps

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

# Read the technology and the abstract
read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
set db [ord::get_db]
set master [$db findMaster pcu]
if {$master eq "NULL"} { error "no macro pcu in $::env(VIEWS_LEF)" }
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "Placing four %.3f x %.3f um abstracts in a row" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]

# Write the row as a DEF and read it
# The instances abut at orientation N, west to east, as the integration
# notes place them.
set def [file join $::env(VIEWS_WORK) pcu_row.def]
set file [open $def w]
puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN pcu_row ;\nUNITS DISTANCE MICRONS $dbu ;"
puts $file "DIEAREA ( 0 0 ) ( [expr {4 * $width}] $height ) ;"
puts $file "COMPONENTS 4 ;"
for {set i 0} {$i < 4} {incr i} {
  puts $file "- u_pcu$i pcu + FIXED ( [expr {$i * $width}] 0 ) N ;"
}
puts $file "END COMPONENTS\nEND DESIGN"
close $file
read_def $def
set block [ord::get_db_block]

# Compare the stream pins across each joint
# Every fb_out_ shape of one instance must meet its fb_in_ twin of the next
# on the same layer and span.
proc pin_boxes {inst name} {
  set boxes {}
  set mterm [[$inst getMaster] findMTerm $name]
  if {$mterm eq "NULL"} { return {} }
  lassign [$inst getLocation] x y
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
  return $boxes
}
set outputs [lmap mterm [$master getMTerms] { if {[string match fb_out_* [$mterm getName]]} { $mterm getName } else continue }]
for {set i 0} {$i < 3} {incr i} {
  set west [$block findInst u_pcu$i]
  set east [$block findInst u_pcu[expr {$i + 1}]]
  set met 0
  set missed {}
  foreach output $outputs {
    set input [string map {fb_out_ fb_in_} $output]
    set ours [pin_boxes $west $output]
    set theirs [pin_boxes $east $input]
    if {[llength $ours] != 1 || [llength $theirs] != 1} {
      lappend missed $output
      continue
    }
    lassign [lindex $ours 0] layer ox0 oy0 ox1 oy1
    lassign [lindex $theirs 0] other ix0 iy0 ix1 iy1
    if {$layer eq $other && $ox1 == $ix0 && $oy0 == $iy0 && $oy1 == $iy1} {
      incr met
    } else {
      lappend missed $output
    }
  }
  result [expr {$met == 65 && ![llength $missed]}] "joint u_pcu$i to u_pcu[expr {$i + 1}]" \
    [string trim "$met of [llength $outputs] fb_out_ pins meet their fb_in_ twins (65 expected) [lrange $missed 0 4]"]
}

# Build the chip's straps
# M8 runs east to west on a 21.6 um pitch, VDD at 5.4 um and VSS at 16.2 um
# above the south edge, and M9 north to south, as the IR analysis assumes.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name chip -voltage_domains CORE
add_pdn_stripe -grid chip -layer M8 -width 1.6 -pitch 21.6 -offset 4.6 -spacing 9.2 -starts_with POWER
add_pdn_stripe -grid chip -layer M9 -width 1.6 -pitch 21.6 -offset 4.6 -spacing 9.2 -starts_with POWER
add_pdn_connect -grid chip -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -macro -name blocks -cells pcu -halo 0 -grid_over_boundary
add_pdn_connect -grid blocks -layers {M7 M8}
set status [catch {pdngen} message]
result [expr {!$status}] "chip grid" [expr {$status ? $message : "M8 and M9 straps built over the row"}]
if {$status} {
  puts "Row check: $failures failures"
  puts "FAIL: the chip's straps could not be built over four abstracts"
  exit 1
}

# Read the feed points of the block's IR analysis
set points {}
set file [open $::env(VIEWS_SOURCES)]
foreach line [split [read $file] \n] {
  if {[regexp {^sources\.(\w+) = \[} $line -> net]} continue
  if {[regexp {\["M7", ([\d.]+), ([\d.]+)\]} $line -> x y]} {
    dict lappend points $net [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
}
close $file

# Collect the via stacks that land on M7
set vias {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      if {[[$via getBottomLayer] getName] ne "M7"} continue
      dict lappend vias $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Find a via stack at every feed point of every instance
foreach net {VDD VSS} {
  if {![dict exists $points $net]} {
    result 0 "$net feed points" "none in $::env(VIEWS_SOURCES)"
    continue
  }
  set stacks [expr {[dict exists $vias $net] ? [dict get $vias $net] : {}}]
  for {set i 0} {$i < 4} {incr i} {
    set offset [expr {$i * $width}]
    set found 0
    foreach point [dict get $points $net] {
      lassign $point x y
      set x [expr {$x + $offset}]
      foreach stack $stacks {
        lassign $stack x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          incr found
          break
        }
      }
    }
    set total [llength [dict get $points $net]]
    result [expr {$found == $total}] "$net on u_pcu$i" "$found of $total feed points of the IR analysis have an M7 to M8 via stack"
  }
}

puts "Row check: $failures failures"
if {$failures} {
  puts "FAIL: four abstracts do not abut or take the chip's M8 straps"
  exit 1
}
puts "PASS: four abstracts abut pin for pin and take the chip's M8 straps on their M7 pins"
