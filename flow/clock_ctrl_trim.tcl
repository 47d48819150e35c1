# Control clock trim

# Mean late arrival of a clock at its registers, in ps
# Memory clock pins are left out, so the figure is the registers' alone.
proc clock_mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 940 "No register of $clock has a clock arrival."
  }
  return [expr {$total / $count}]
}

# Buffers of the control clock's root delay chain, in name order
proc clock_ctrl_chain {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_ctrl_delay_* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] { [ord::get_db_block] findInst $name }]
}

# Master of the same cell in another threshold voltage, or NULL
proc clock_ctrl_flavor {inst step} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem vt]} {
    return NULL
  }
  set order {SL L R}
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem[lindex $order $index]]
}

# Balance the control clock to the core clock by threshold swaps
# Each swap moves one chain buffer a threshold slower or faster, keeping its
# footprint and pins, so no wire changes. After each swap the command in
# update is run to refresh the parasitics, and the swap is undone if the
# gap grew. The control mean aims at the core mean less offset (ps).
proc clock_ctrl_trim {offset update} {
  set chain [clock_ctrl_chain]
  if {[llength $chain] == 0} {
    utl::error FLW 941 "The control clock has no delay chain to trim."
  }
  set core [clock_mean_arrival clk_core]
  set ctrl [clock_mean_arrival clk_ctrl]
  set gap [expr {$core - $offset - $ctrl}]
  utl::info FLW 942 [format "Control chain of %d buffers: clk_core %.1f ps, clk_ctrl %.1f ps, gap %.1f ps" \
    [llength $chain] $core $ctrl $gap]
  set swaps 0
  while {$swaps < 3 * [llength $chain]} {

    # Pick the next buffer to slow down or speed up
    # Slowing takes the fastest threshold first, speeding the slowest, and
    # each takes the first such buffer in chain order.
    set step [expr {$gap > 0 ? 1 : -1}]
    set chosen ""
    foreach vt [expr {$step > 0 ? {SL L} : {R L}}] {
      foreach inst $chain {
        if {[string match *_$vt [[$inst getMaster] getName]] && [clock_ctrl_flavor $inst $step] ne "NULL"} {
          set chosen $inst
          break
        }
      }
      if {$chosen ne ""} {
        break
      }
    }
    if {$chosen eq ""} {
      utl::warn FLW 943 [format "No threshold left to swap in the control chain, gap %.1f ps." $gap]
      break
    }

    # Swap it and keep the swap only if the gap shrinks
    set old [$chosen getMaster]
    $chosen swapMaster [clock_ctrl_flavor $chosen $step]
    {*}$update
    set core [clock_mean_arrival clk_core]
    set ctrl [clock_mean_arrival clk_ctrl]
    set new_gap [expr {$core - $offset - $ctrl}]
    if {abs($new_gap) >= abs($gap)} {
      $chosen swapMaster $old
      {*}$update
      break
    }
    utl::info FLW 944 [format "%s to %s: clk_core %.1f ps, clk_ctrl %.1f ps, gap %.1f ps" \
      [$chosen getName] [[$chosen getMaster] getName] $core $ctrl $new_gap]
    set gap $new_gap
    incr swaps
  }
  utl::info FLW 945 [format "Control clock trimmed with %d swaps, gap %.1f ps." $swaps $gap]
  return $gap
}
