# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chains 8

# Net behind a port, past its port buffer
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} { return [$output getNet] }
      }
    }
  }
  return $net
}

# Buffer inside the core beside a port
proc port_buffer {block bterm master name} {
  set core [$block getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Clock port that reaches a clock pin, through gates and buffers
proc clock_domain {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 911 "No clock port found for [[$iterm getInst] getName]."
}

# Output net of a chain element, made if it has none
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Collect the scan flops with their places and domains
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y [clock_domain [$inst findITerm CLK]]]
}
set count [llength $flops]
if {$count < $chains} { utl::error FLW 912 "Only $count scan flops for $chains chains." }

# Cut the block into strips of equal flop count, west to east
set flops [lsort -integer -index 1 $flops]
set scan_enable [port_net $block scan_en]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set input_master [$db findMaster BUFx2_ASAP7_75t_R]
set output_master [$db findMaster BUFx4_ASAP7_75t_L]
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]

  # Order each domain down the west half of the strip and back up the east
  # half, so that a chain changes domain once. The core domain goes first,
  # because the scan inputs are timed against the core clock and the control
  # clock's trim would move the hold of a control flop at the head.
  set middle [lindex $strip [expr {[llength $strip] / 2}] 1]
  set order {}
  foreach domain {clk_core clk_ctrl} {
    set west {}
    set east {}
    foreach flop $strip {
      if {[lindex $flop 3] ne $domain} continue
      if {[lindex $flop 1] < $middle} { lappend west $flop } else { lappend east $flop }
    }
    lappend order {*}[lsort -integer -decreasing -index 2 $west] {*}[lsort -integer -index 2 $east]
  }

  # Give scan_in a buffer of its own
  # The port was unused when the tool buffered ports. The buffer also puts a
  # fixed delay ahead of the first flop, whose hold counts from the mean
  # clock arrival and so moves with the tree.
  set previous [port_net $block scan_in\[$chain\]]
  if {[llength [$previous getBTerms]] > 0} {
    set buffer [port_buffer $block [lindex [$previous getBTerms] 0] $input_master scan_in_buffer_$chain]
    [$buffer findITerm A] connect $previous
    set previous [output_net $block $buffer Y]
  }

  # Stitch from scan_in to scan_out
  set previous_domain ""
  foreach flop $order {
    lassign $flop inst x y domain
    # Pass a change of domain through a lockup latch on the launching clock,
    # open while that clock is low, so that clock skew between the domains
    # in shift cannot race the data.
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
      $latch setLocation {*}$previous_place
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm D] connect $previous
      set previous [output_net $block $latch Q]
      incr latches
    }
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [output_net $block $inst QN]
    set previous_domain $domain
    set previous_clock [[$inst findITerm CLK] getNet]
    set previous_place [list $x $y]
  }

  # Drive scan_out from the last flop in place of its tie cell
  # The port was tied off when the tool buffered ports, so it gets a buffer
  # of its own here, and the last flop keeps its functional loads apart.
  set bterm [$block findBTerm scan_out\[$chain\]]
  set old_net [$bterm getNet]
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set buffered [string match BUF* [[$driver getMaster] getName]]
  if {$buffered} {
    set old_net [[$driver findITerm A] getNet]
    [$driver findITerm A] connect $previous
  } else {
    $bterm disconnect
  }
  if {![llength [$old_net getBTerms]] && [llength [$old_net getITerms]] == 1} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $old_net
  }
  if {!$buffered} {
    set pin_net [odb::dbNet_create $block [$bterm getName]]
    if {$pin_net eq "NULL"} { set pin_net [odb::dbNet_create $block scan_out_pin_$chain] }
    $bterm connect $pin_net
    set buffer [port_buffer $block $bterm $output_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $pin_net
  }
  puts "Chain $chain: [llength $order] flops"
}

global_connect
puts "Stitched $count scan flops into $chains chains with $latches lockup latches."
