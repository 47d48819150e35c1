# Floorplan of pcu

source flow/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the cells and memories
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Memory and channel sizes
set channel 12.0
set halo $::env(MACRO_ROWS_HALO_X)
set user_master [[ord::get_db] findMaster fakeram_256x64]
set basis_master [[ord::get_db] findMaster fakeram_256x128]
set user_width [expr {[$user_master getWidth] / double($dbu)}]
set user_height [expr {[$user_master getHeight] / double($dbu)}]
set basis_width [expr {[$basis_master getWidth] / double($dbu)}]
set basis_height [expr {[$basis_master getHeight] / double($dbu)}]
set user_block_width [expr {2 * $user_width + 2 * $channel}]

# Gap between the stacked user memories
# A memory's M4 obstruction is wide metal, so a pin of the memory above it
# needs the wide spacing, not the minimum. The gap is the shortfall of the
# pin clearance on either side, rounded up to whole M4 pitches so that the
# upper memory's pins stay on tracks.
set m4 [[[ord::get_db] getTech] findLayer M4]
set wide_spacing [expr {[$m4 getSpacing [$user_master getWidth] [$user_master getHeight]] / double($dbu)}]
set m4_pitch [expr {[$m4 getPitch] / double($dbu)}]
set pin_bottom [$user_master getHeight]
set pin_top 0
foreach mterm [$user_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M4"} continue
      set pin_bottom [expr {min($pin_bottom, [$box yMin])}]
      set pin_top [expr {max($pin_top, [$box yMax])}]
    }
  }
}
set clearance [expr {min($pin_bottom, [$user_master getHeight] - $pin_top) / double($dbu)}]
set stack_gap [expr {max(0, ceil(($wide_spacing - $clearance) / $m4_pitch - 1e-6)) * $m4_pitch}]
set user_block_height [expr {2 * $user_height + $stack_gap}]
puts [format "User memory stack gap %.3f um: pin clearance %.3f um, wide M4 spacing %.3f um" \
  $stack_gap $clearance $wide_spacing]

# Derive the outline
# Taps are counted as the placement check counts them. Each row holds two
# endcaps per segment and a tap every 50 um (25 um apart on alternate rows).
# Rows beside the user block have one extra segment, rows beside the basis
# row two.
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set row_height 0.27
set tap_area [expr {0.108 * $row_height}]
set taps 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set width [expr {sqrt(($cell_area + $macro_area + $taps * $tap_area) / $target / $aspect)}]
  set height [expr {$aspect * $width}]
  set rows [expr {$height / $row_height}]
  set free_length [expr {($width * $height - $macro_area) / $row_height}]
  set extra_segments [expr {(($user_block_height + $halo) + 2 * ($basis_height + $halo)) / $row_height}]
  set taps [expr {2 * ($rows + $extra_segments) + $free_length / 50.0}]
}

# Height on a common multiple of the row and M4 track pitches (2.16 um), so
# that memories flush with the north edge put their pins on tracks. The
# aspect ratio holds for the die, whose width is on one of the site and M5
# track pitches (0.432 um) like the margin.
set margin $::env(CORE_MARGIN)
set height [expr {round($height / 2.16) * 2.16}]

# Keep the outline of RTL freeze
# Changes made since then move the area by a few percent, which would step
# the height by 2.16 um and take the die out of its goal.
if {[info exists ::env(FROZEN_CORE_HEIGHT)] && $::env(FROZEN_CORE_HEIGHT) ne ""} {
  puts [format "Core height %.3f um from the area, %.3f um as frozen" $height $::env(FROZEN_CORE_HEIGHT)]
  set height $::env(FROZEN_CORE_HEIGHT)
}
set die_height [expr {$height + 2 * $margin}]
set die_width [expr {round($die_height / $aspect / 0.432) * 0.432}]
set width [expr {$die_width - 2 * $margin}]
set band_bottom [expr {$basis_height + $halo}]
set band_top [expr {$height - $user_block_height - $halo}]
if {$band_top - $band_bottom < 16.0} {
  utl::error FLW 903 [format "Outline %.2f x %.2f um leaves no room for the feedback pins between the memories." $width $height]
}
puts [format "Outline %.3f x %.3f um (die %.3f x %.3f um): cells %.1f um2, taps about %.1f um2, memories %.1f um2" \
  $width $height $die_width $die_height $cell_area [expr {$taps * $tap_area}] $macro_area]

# The margin keeps the outer rails inside the die and is a multiple of the
# same 2.16 um, so the core sits on the tracks too.
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(MAKE_TRACKS)

# Find the memories
proc memory {block pattern} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return $inst }
  }
  utl::error FLW 904 "No memory matches $pattern."
}

# Place one memory, flush and fixed
proc place_memory {inst x y orient} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Core edges
set left $margin
set bottom $margin
set right [expr {$margin + $width}]
set top [expr {$margin + $height}]

# User memories, 2 x 2 in the north-west
# The west column is mirrored so that both columns face a shared channel of
# two channel widths.
set east_column [expr {$left + $user_width + 2 * $channel}]
set top_row [expr {$top - $user_height}]
set lower_row [expr {$top - 2 * $user_height - $stack_gap}]
place_memory [memory $block u_fb_mem0*] $left $lower_row MY
place_memory [memory $block u_fb_mem1*] $east_column $lower_row R0
place_memory [memory $block u_fb_mem2*] $left $top_row MY
place_memory [memory $block u_fb_mem3*] $east_column $top_row R0

# Basis memories along the south edge, ending at the east edge
# Each has its channel on its west side, where its pins are.
set basis_channels {}
for {set index 0} {$index < 3} {incr index} {
  set x [expr {$right - (3 - $index) * $basis_width - (2 - $index) * $channel}]
  place_memory [memory $block u_basis_mem${index}*] $x $bottom R0
  lappend basis_channels [expr {$x - $channel}]
}

# Soft blockage, honoured by global placement only
proc soft_blockage {block region density} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $region { expr {round($value * $dbu)} }] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
  $blockage setMaxDensity $density
}

# Keep the channel mouths clear
# The placer would fill them with logic and the routes out of each channel
# would then overflow.
set mouth 6.0
set user_channel [expr {$left + $user_width}]
soft_blockage $block [list $user_channel [expr {$lower_row - $mouth}] $east_column $lower_row] 0
foreach x $basis_channels {
  set basis_top [expr {$bottom + $basis_height}]
  soft_blockage $block [list $x $basis_top [expr {$x + $channel}] [expr {$basis_top + $mouth}]] 0
}

# Leave half of each channel for its wires
# The channels still hold the memories' interface registers and hold buffers.
# The detailed placer takes any hard blockage as full and could not move
# cells out of a channel closed on three sides, so these are soft too.
soft_blockage $block [list $user_channel $lower_row $east_column $top] 50
foreach x $basis_channels {
  soft_blockage $block [list $x $bottom [expr {$x + $channel}] [expr {$bottom + $basis_height}]] 50
}

# Ports by name, in bit order
proc ports {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

# Track positions of a layer
proc tracks {block layer axis} {
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set dbu [$block getDbUnitsPerMicron]
  set positions {}
  foreach position [$grid getGrid$axis] { lappend positions [expr {$position / double($dbu)}] }
  return $positions
}

# Index of the first track at or beyond a position
proc first_track {positions start} {
  set index 0
  while {[lindex $positions $index] < $start} { incr index }
  return $index
}

# Feedback pins, west and east at the same heights on M4
# They sit in the band between the basis row and the user memories, every
# fourth track, centred in the band.
set fb_inputs [concat [ports $block fb_in_valid] [ports $block fb_in_data*]]
set fb_outputs [concat [ports $block fb_out_valid] [ports $block fb_out_data*]]
set m4_tracks [tracks $block M4 Y]
set step 4
set span [expr {([llength $fb_inputs] - 1) * $step * 0.048}]
set index [first_track $m4_tracks [expr {$bottom + ($band_bottom + $band_top - $span) / 2.0}]]
foreach input $fb_inputs output $fb_outputs {
  set y [lindex $m4_tracks $index]
  place_pin -pin_name $input -layer M4 -location [list 0.12 $y] -pin_size {0.240 0.024} -force_to_die_boundary
  place_pin -pin_name $output -layer M4 -location [list [expr {$die_width - 0.12}] $y] -pin_size {0.240 0.024} -force_to_die_boundary
  incr index $step
}

# Result pins, south edge west of the basis row on M5
set m5_tracks [tracks $block M5 X]
set res_pins [concat [ports $block res_tdata*] [ports $block res_tuser*] \
  [ports $block res_tlast] [ports $block res_tvalid] [ports $block res_tready]]
set index [first_track $m5_tracks [expr {$left + 2.0}]]
foreach name $res_pins {
  set x [lindex $m5_tracks $index]
  place_pin -pin_name $name -layer M5 -location [list $x 0.12] -pin_size {0.024 0.240} -force_to_die_boundary
  incr index 6
}
if {$x > [lindex $basis_channels 0] - 1.0 || $x > $left + 50.0} {
  utl::error FLW 905 [format "Result pins reach x = %.2f um, past the west 50 um or under the basis row." $x]
}

# Clock, reset and scan pins, north edge between the user block and the middle
set north_pins [concat [ports $block scan_in*] [ports $block scan_en] [ports $block rst_core_n] \
  [ports $block clk_core] [ports $block clk_ctrl] [ports $block rst_ctrl_n] \
  [ports $block scan_mode] [ports $block scan_out*]]
set index [first_track $m5_tracks [expr {$left + $user_block_width + 1.0}]]
foreach name $north_pins {
  set x [lindex $m5_tracks $index]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_height - 0.12}]] -pin_size {0.024 0.240} -force_to_die_boundary
  incr index 8
}
if {$x > $die_width / 2.0} {
  utl::error FLW 907 [format "Clock, reset and scan pins reach x = %.2f um, into the east half." $x]
}

# AXI4-Lite and interrupt pins, north edge east half
set csr_pins [concat [ports $block csr_aw*] [ports $block csr_w*] [ports $block csr_b*] \
  [ports $block csr_ar*] [ports $block csr_r*] [ports $block irq]]
set index [first_track $m5_tracks [expr {$die_width / 2.0 + 2.0}]]
foreach name $csr_pins {
  set x [lindex $m5_tracks $index]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_height - 0.12}]] -pin_size {0.024 0.240} -force_to_die_boundary
  incr index 12
}

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM FIXED LOCKED}} {
    utl::error FLW 906 "Port [$bterm getName] has no place in the floorplan."
  }
}
