# Floorplan and scan check

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
puts "Checking $::env(CHECK_ODB)"

# Report one result
proc result {ok what detail} {
  global failures
  if {$ok} {
    puts "PASS $what: $detail"
  } else {
    puts "FAIL $what: $detail"
    incr failures
  }
}

# Box of an object in um
proc box {rect} {
  global dbu
  return [list [expr {[$rect xMin] / $dbu}] [expr {[$rect yMin] / $dbu}] \
    [expr {[$rect xMax] / $dbu}] [expr {[$rect yMax] / $dbu}]]
}

# Overlap area of two boxes
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$w <= 0 || $h <= 0} { return 0.0 }
  return [expr {$w * $h}]
}

lassign [box [$block getCoreArea]] left bottom right top
lassign [box [$block getDieArea]] die_left die_bottom die_right die_top
set width [expr {$right - $left}]
set height [expr {$top - $bottom}]

# Outline
# The aspect ratio holds for the die. Its width must be the multiple of the
# placement grid (0.432 um, a site and an M5 pitch) nearest to the height
# over the ratio.
puts "Checking the outline"
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set aspect [expr {$die_height / $die_width}]
set target_aspect $::env(CORE_ASPECT_RATIO)
set grid_step 0.432
set ideal_width [expr {$die_height / $target_aspect}]
set grid_width [expr {round($ideal_width / $grid_step) * $grid_step}]
result [expr {abs($die_width - $grid_width) < 0.001}] "aspect" \
  [format "die %.3f x %.3f um, height %.4f times width (target %s: width %.3f um on the %.3f um grid)" \
    $die_width $die_height $aspect $target_aspect $grid_width $grid_step]
set on_steps [expr {abs($width / $grid_step - round($width / $grid_step)) < 1e-6}]
result $on_steps "core width" [format "%.3f um, %.2f grid steps" $width [expr {$width / $grid_step}]]

# Utilization after scan and taps
# Fill and decap cells are left out. The 53% target holds at the start of
# placement; once the clock tree and repair buffers are in, the block is only
# held below 70%, where routing stays clean.
puts "Checking utilization"
set area 0.0
set scan_flops 0
set plain_flops 0
set tree_built 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match DECAP* [$master getName]]} { continue }
  if {[string match clkbuf_* [$inst getName]]} { set tree_built 1 }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[string match SDFH* [$master getName]]} { incr scan_flops }
  if {[string match DFFHQN* [$master getName]]} { incr plain_flops }
}
set utilization [expr {100.0 * $area / ($width * $height)}]
set target_utilization $::env(CORE_UTILIZATION)
if {$tree_built} {
  result [expr {$utilization <= 70.0}] "utilization" \
    [format "%.2f%% with %d scan flops, taps, tree and repair buffers (at most 70 after the tree)" $utilization $scan_flops]
} else {
  result [expr {abs($utilization - $target_utilization) <= 1.0}] "utilization" \
    [format "%.2f%% with %d scan flops and taps (target %s +- 1)" $utilization $scan_flops $target_utilization]
}

# Memories
puts "Checking the memories"
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend memories $inst }
}
result [expr {[llength $memories] == 7}] "memory count" "[llength $memories] (7 expected)"
set expected {
  u_fb_mem0 fakeram_256x64 MY west lower
  u_fb_mem1 fakeram_256x64 R0 east lower
  u_fb_mem2 fakeram_256x64 MY west top
  u_fb_mem3 fakeram_256x64 R0 east top
  u_basis_mem0 fakeram_256x128 R0 row bottom
  u_basis_mem1 fakeram_256x128 R0 row bottom
  u_basis_mem2 fakeram_256x128 R0 last bottom
}
set tolerance 0.01
set boxes {}
foreach {prefix master orient column row} $expected {
  set inst ""
  foreach memory $memories {
    if {[string match $prefix/* [$memory getName]]} { set inst $memory }
  }
  if {$inst eq ""} {
    result 0 "memory $prefix" "not found"
    continue
  }
  set name [$inst getName]
  set placed [box [$inst getBBox]]
  dict set boxes $name $placed
  lassign $placed x0 y0 x1 y1
  result [expr {[[$inst getMaster] getName] eq $master}] "master $name" [[$inst getMaster] getName]
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "fixed $name" [$inst getPlacementStatus]
  result [expr {[$inst getOrient] eq $orient}] "orientation $name" "[$inst getOrient] ($orient expected)"
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set on_grid [expr {[[$inst getBBox] xMin] % $grid == 0 && [[$inst getBBox] yMin] % $grid == 0}]
  set inside [expr {$x0 >= $left - $tolerance && $x1 <= $right + $tolerance && \
    $y0 >= $bottom - $tolerance && $y1 <= $top + $tolerance}]
  result [expr {$inside && $on_grid}] "inside $name" [format "%.3f %.3f %.3f %.3f" {*}$placed]
  set flush 1
  if {$column eq "west"} { set flush [expr {$flush && abs($x0 - $left) < $tolerance}] }
  if {$column eq "last"} { set flush [expr {$flush && abs($x1 - $right) < $tolerance}] }
  if {$row eq "top"} { set flush [expr {$flush && abs($y1 - $top) < $tolerance}] }
  if {$row eq "bottom"} { set flush [expr {$flush && abs($y0 - $bottom) < $tolerance}] }
  result $flush "flush $name" "against its core edges"
}

# Overlaps between memories
set names [dict keys $boxes]
for {set i 0} {$i < [llength $names]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    set a [lindex $names $i]
    set b [lindex $names $j]
    if {[overlap [dict get $boxes $a] [dict get $boxes $b]] > 0} { result 0 "overlap" "$a and $b" }
  }
}

# Stacked memories
# A memory's M4 obstruction is wide metal, so every M4 pin of a memory
# stacked on another must clear it by the wide spacing.
set m4 [[[ord::get_db] getTech] findLayer M4]
dict for {lower lower_box} $boxes {
  dict for {upper upper_box} $boxes {
    lassign $lower_box lx0 ly0 lx1 ly1
    lassign $upper_box ux0 uy0 ux1 uy1
    if {$lower eq $upper || $ux1 <= $lx0 || $ux0 >= $lx1 || $uy0 < $ly1 - $tolerance || $uy0 > $ly1 + 1.0} continue
    set master [[$block findInst $upper] getMaster]
    set spacing [expr {[$m4 getSpacing [$master getWidth] [$master getHeight]] / $dbu}]
    set lowest 1e9
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] eq "M4"} { set lowest [expr {min($lowest, [$shape yMin] / $dbu)}] }
        }
      }
    }
    set clearance [expr {$uy0 - $ly1 + $lowest}]
    result [expr {$clearance >= $spacing - 0.0005}] "stacking $upper" \
      [format "lowest M4 pin %.3f um above %s (wide spacing %.3f um)" $clearance $lower $spacing]
  }
}

# Channels in front of the pin faces
# Every memory has its pins on one face (west, east when mirrored). In front
# of it lies 12 um of channel, 24 um where two faces meet.
set channel 12.0
set channels {}
dict for {name placed} $boxes {
  lassign $placed x0 y0 x1 y1
  set inst [$block findInst $name]
  set facing [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
  set face [expr {$facing eq "east" ? $x1 : $x0}]
  set free 1e9
  set needed $channel
  dict for {other other_box} $boxes {
    if {$other eq $name} continue
    lassign $other_box ox0 oy0 ox1 oy1
    if {$oy1 <= $y0 || $oy0 >= $y1} continue
    if {$facing eq "east" && $ox0 >= $x1} {
      set free [expr {min($free, $ox0 - $x1)}]
      if {[[$block findInst $other] getOrient] ne "MY"} { set needed [expr {2 * $channel}] }
    }
    if {$facing eq "west" && $ox1 <= $x0} {
      set free [expr {min($free, $x0 - $ox1)}]
      if {[[$block findInst $other] getOrient] eq "MY"} { set needed [expr {2 * $channel}] }
    }
  }
  set free [expr {min($free, $facing eq "east" ? $right - $x1 : $x0 - $left)}]
  result [expr {$free >= $needed - $tolerance}] "channel $name" \
    [format "%.2f um free on its %s pin face (%.0f needed)" $free $facing $needed]
  if {$facing eq "east"} {
    lappend channels [list $x1 $y0 [expr {$x1 + $channel}] $y1]
  } else {
    lappend channels [list [expr {$x0 - $channel}] $y0 $x0 $y1]
  }
}

# Keep-outs around the memories
# No row may reach into a memory's halo.
set halo $::env(MACRO_ROWS_HALO_X)
set intruders 0
foreach row [$block getRows] {
  set row_box [box [$row getBBox]]
  dict for {name placed} $boxes {
    lassign $placed x0 y0 x1 y1
    set kept [list [expr {$x0 - $halo + $tolerance}] [expr {$y0 - $halo + $tolerance}] \
      [expr {$x1 + $halo - $tolerance}] [expr {$y1 + $halo - $tolerance}]]
    if {[overlap $row_box $kept] > 0} { incr intruders }
  }
}
result [expr {$intruders == 0}] "keep-outs" "$intruders rows inside a $halo um memory halo"

# Blockages over the channels and their mouths
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [box [$blockage getBBox]] }
}
foreach lane $channels {
  lassign $lane x0 y0 x1 y1
  set covered 0.0
  foreach blocked $soft { set covered [expr {$covered + [overlap $lane $blocked]}] }
  result [expr {$covered >= 0.9 * ($x1 - $x0) * ($y1 - $y0)}] "channel blockage" \
    [format "channel at x %.2f to %.2f, y %.2f to %.2f" $x0 $x1 $y0 $y1]
  foreach mouth [list [list $x0 [expr {$y1}] $x1 [expr {$y1 + 2.0}]] [list $x0 [expr {$y0 - 2.0}] $x1 $y0]] {
    lassign $mouth mx0 my0 mx1 my1
    if {$my0 < $bottom - $tolerance || $my1 > $top + $tolerance} continue
    set closed 0
    dict for {name placed} $boxes {
      if {[overlap $mouth $placed] > 0} { set closed 1 }
    }
    foreach other $channels {
      if {[overlap $mouth $other] > 0} { set closed 1 }
    }
    if {$closed} continue
    set covered 0
    foreach blocked $soft {
      if {[overlap $mouth $blocked] >= 0.9 * ($mx1 - $mx0) * ($my1 - $my0)} { set covered 1 }
    }
    result $covered "mouth blockage" [format "mouth at x %.2f to %.2f, y %.2f" $mx0 $mx1 $my0]
  }
}

# Pins
puts "Checking the pins"
proc pin {block name} {
  set bterm [$block findBTerm $name]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} { return {} }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  return [list [[$shape getTechLayer] getName] {*}[box $shape]]
}

set user_bottom 1e9
set basis_top 0
dict for {name placed} $boxes {
  if {[string match u_fb_mem* $name]} { set user_bottom [expr {min($user_bottom, [lindex $placed 1])}] }
  if {[string match u_basis_mem* $name]} { set basis_top [expr {max($basis_top, [lindex $placed 3])}] }
}
set edge_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set shape [pin $block $name]
  if {![llength $shape]} {
    result 0 "pin $name" "not placed"
    continue
  }
  lassign $shape layer x0 y0 x1 y1
  set side ""
  if {abs($x0 - $die_left) < $tolerance} { set side west }
  if {abs($x1 - $die_right) < $tolerance} { set side east }
  if {abs($y0 - $die_bottom) < $tolerance} { set side south }
  if {abs($y1 - $die_top) < $tolerance} { set side north }
  set centre_x [expr {($x0 + $x1) / 2.0}]
  set centre_y [expr {($y0 + $y1) / 2.0}]
  switch -glob $name {
    fb_in_* {
      set ok [expr {$side eq "west" && $layer eq "M4" && $centre_y > $basis_top && $centre_y < $user_bottom}]
      set twin [pin $block [string map {fb_in_ fb_out_} $name]]
      if {[llength $twin]} {
        lassign $twin twin_layer tx0 ty0 tx1 ty1
        result [expr {$twin_layer eq $layer && abs($ty0 - $y0) < 0.0005 && abs($ty1 - $y1) < 0.0005}] \
          "pin twin [string map {fb_in_ fb_out_} $name]" \
          [format "%s at y %.3f, %s at y %.3f" $layer $y0 $twin_layer $ty0]
      } else {
        result 0 "pin twin $name" "no fb_out_ twin"
      }
    }
    fb_out_* { set ok [expr {$side eq "east" && $layer eq "M4" && $centre_y > $basis_top && $centre_y < $user_bottom}] }
    res_* { set ok [expr {$side eq "south" && $layer eq "M5" && $centre_x <= $left + 50.0}] }
    csr_* - irq { set ok [expr {$side eq "north" && $layer eq "M5" && $centre_x >= ($die_left + $die_right) / 2.0}] }
    clk_* - rst_* - scan_* { set ok [expr {$side eq "north" && $layer eq "M5"}] }
    default { set ok 0 }
  }
  if {!$ok} {
    result 0 "pin $name" [format "%s on the %s edge at %.3f %.3f" $layer [expr {$side eq "" ? "no" : $side}] $centre_x $centre_y]
  } else {
    incr edge_pins
  }
}
result 1 "pin sides" "$edge_pins pins on their edges and layers"

# Routing and supply layers
puts "Checking the layers"
result [expr {$::env(MIN_ROUTING_LAYER) eq "M2"}] "MIN_ROUTING_LAYER" "$::env(MIN_ROUTING_LAYER) (M2 expected)"
result [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "MAX_ROUTING_LAYER" "$::env(MAX_ROUTING_LAYER) (M7 expected)"
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > 7} { incr high_wires }
    }
  }
}
result [expr {$high_wires == 0}] "supply layers" "$high_wires supply shapes above M7"
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] { lappend layers [[$shape getTechLayer] getName] }
    }
  }
  result [expr {[lsort -unique $layers] eq "M7"}] "supply pins $supply" "on [lsort -unique $layers]"
}

# Supply connections
puts "Checking the supply connections"
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
result [expr {$unconnected == 0}] "supply pins" "$unconnected cell supply pins on no net"
foreach supply {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $supply -floorplanning} message]}]
  result $ok "grid $supply" [expr {$ok ? "connected" : $message}]
}

# Scan chains
puts "Checking the scan chains"

# Chain elements that a net feeds, through buffers
proc chain_loads {net} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found $inst
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend found {*}[chain_loads [$output getNet]] }
      }
    }
  }
  return $found
}

# Whether a net reaches a port, through buffers
proc reaches_port {net port} {
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [reaches_port [$output getNet] $port]} { return 1 }
    }
  }
  return 0
}

# Clock port of a clock pin, through gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {[$inst findITerm $input] eq "NULL"} break
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
if {!$stitched} {
  puts "NOTE scan chains: not stitched yet, so chains are not judged"
} else {
  set lengths {}
  set on_chains 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    if {$bterm eq "NULL"} {
      result 0 "scan chain $chain" "no scan_in\[$chain\]"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set previous_domain ""
    set problem ""
    set visited {}
    while {1} {
      set loads [chain_loads $net]
      if {[llength $loads] > 1} { set problem "forks at [[lindex $loads 0] getName]"; break }
      if {![llength $loads]} break
      set element [lindex $loads 0]
      if {$element in $visited} { set problem "loops at [$element getName]"; break }
      lappend visited $element
      set domain [clock_port [$element findITerm CLK]]
      if {[string match DLL* [[$element getMaster] getName]]} {
        set lockup $domain
        set net [[$element findITerm Q] getNet]
        continue
      }
      if {$previous_domain ne "" && $domain ne $previous_domain && ![info exists lockup]} {
        set problem "changes from $previous_domain to $domain at [$element getName] without a lockup latch"
      }
      unset -nocomplain lockup
      set previous_domain $domain
      incr length
      set net [[$element findITerm QN] getNet]
    }
    if {$problem eq "" && ![reaches_port $net scan_out\[$chain\]]} {
      set problem "does not end at scan_out\[$chain\]"
    }
    result [expr {$problem eq "" && $length > 0}] "scan chain $chain" \
      [expr {$problem eq "" ? "$length flops" : $problem}]
    lappend lengths $length
    incr on_chains $length
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  result [expr {$shortest > 0 && $longest <= 1.05 * $shortest}] "scan chain lengths" \
    "$shortest to $longest flops (within 5%)"
  result [expr {$on_chains == $scan_flops}] "scan chain coverage" \
    "$on_chains of $scan_flops scan flops on chains, $plain_flops plain flops left off"
}

puts "Floorplan check: $failures failures"
if {$failures} { exit 1 }
