# Engineering change on the routed block
#
# Reads 5_route.odb and writes 6_1_fill.odb of the eco variant, which the
# finishing stage then reports and streams out.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set slvt_limit $::env(ECO_SLVT_SHARE)
set margin $::env(ECO_SETUP_MARGIN)

# Read the routed parasitics (flow/eco_extract.tcl)
set spef $::env(ECO_RESULTS_DIR)/5_route.spef

# Annotate both corners from the extraction
# A master swap drops the annotation of the nets on the cell, so the file is
# read again after every change. The wires stay, so it stays true.
proc annotate {} {
  global spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
annotate

# Count logic cells by threshold
# Physical-only cells (taps, fill, decap) are left out of the share.
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [logic_cells] {
    incr total
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $total}]
}

# Worst setup slack through a cell
proc cell_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

puts [format "Before the change: SLVT %.2f%% of logic cells" [slvt_share]]
report_worst_slack -max
report_worst_slack -min

# Swap SLVT cells with slack to LVT
# The flavours share footprint and pins, so no wire changes. Clock tree cells
# and cells on no timed path stay as they are, and the rest are taken in order
# of falling slack. A batch that takes setup below the margin, or hold
# below where it started, is undone half by half until both hold.
set candidates {}
foreach inst [logic_cells] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $name]} {
    continue
  }
  set lvt [[ord::get_db] findMaster [string range $name 0 end-2]L]
  if {$lvt eq "NULL"} {
    continue
  }
  set clocked [regexp {^(clkbuf_|delaybuf_|clk_ctrl_delay_)} [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  set slack [cell_slack $inst]
  if {$clocked || $slack > 1e8} {
    continue
  }
  lappend candidates [list $inst $slack $lvt]
}
set candidates [lsort -real -decreasing -index 1 $candidates]
utl::info FLW 930 "[llength $candidates] SLVT cells could swap to LVT."

# Setup slack in ps; the timer works in seconds
proc setup_wns {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}

proc hold_wns {} {
  return [expr {[sta::worst_slack_cmd min] * 1e12}]
}

# Keep setup at the margin, or where it was if it started below, and hold
# where it was
set floor [expr {min([setup_wns], $margin)}]
set hold_floor [expr {min([hold_wns], 0.0)}]
proc holds {} {
  global floor hold_floor
  annotate
  return [expr {[setup_wns] >= $floor && [hold_wns] >= $hold_floor}]
}
set index 0
set batch 2000
while {[slvt_share] > $slvt_limit && $index < [llength $candidates]} {
  set chosen [lrange $candidates $index [expr {$index + $batch - 1}]]
  foreach entry $chosen {
    lassign $entry inst slack lvt
    set old([$inst getName]) [$inst getMaster]
    $inst swapMaster $lvt
  }
  while {![holds] && [llength $chosen] > 1} {
    set half [expr {[llength $chosen] / 2}]
    foreach entry [lrange $chosen $half end] {
      set inst [lindex $entry 0]
      $inst swapMaster $old([$inst getName])
    }
    set chosen [lrange $chosen 0 [expr {$half - 1}]]
  }
  if {![holds]} {
    set inst [lindex $chosen 0 0]
    $inst swapMaster $old([$inst getName])
    set batch [expr {max(1, $batch / 2)}]
  }
  incr index [llength $chosen]
  puts [format "Swapped up to candidate %d: SLVT %.2f%%, setup WNS %.2f ps, hold WNS %.2f ps" \
    $index [slvt_share] [setup_wns] [hold_wns]]
}
puts [format "After the swap to LVT: SLVT %.2f%% of logic cells" [slvt_share]]

# Speed up the failing setup paths
# Their combinational cells go to SLVT, hold buffers and registers aside, as
# long as hold stays where it was. A round that gains nothing is undone.
set floor -1e9
for {set round 1} {$round <= 6} {incr round} {
  set start [setup_wns]
  if {$start >= 0.0} {
    break
  }
  set swapped {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [info exists raised([$inst getName])]} {
        continue
      }
      set name [[$inst getMaster] getName]
      if {[regexp {^(hold|clkbuf_|delaybuf_|clk_ctrl_delay_)} [$inst getName]] \
          || [regexp {^(SDF|DFF|ICG|DLL)} $name] || ![regexp {_ASAP7_75t_[RL]$} $name]} {
        continue
      }
      set slvt [[ord::get_db] findMaster [regsub {[RL]$} $name SL]]
      if {$slvt eq "NULL"} {
        continue
      }
      set raised([$inst getName]) [$inst getMaster]
      $inst swapMaster $slvt
      lappend swapped $inst
    }
  }
  if {[llength $swapped] == 0} {
    break
  }
  if {![holds] || [setup_wns] <= $start} {
    foreach inst $swapped {
      $inst swapMaster $raised([$inst getName])
    }
    annotate
    puts [format "Round %d undone: %d cells would leave setup at %.2f ps" $round [llength $swapped] $start]
    break
  }
  puts [format "Round %d: %d cells to SLVT, setup WNS %.2f ps, hold WNS %.2f ps" $round [llength $swapped] [setup_wns] [hold_wns]]
}
puts [format "After the change: SLVT %.2f%% of logic cells" [slvt_share]]
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -format full_clock_expanded

# Rename the control clock delay nets
# The clock tree stage gave them their buffers' names, which a Verilog netlist
# cannot hold twice.
foreach net [$block getNets] {
  if {[regexp {^clk_ctrl_delay_([0-9]+)$} [$net getName] -> index]} {
    $net rename "clk_ctrl_delayed_$index"
  }
}

# Write the changed database for the finishing stage
orfs_write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
