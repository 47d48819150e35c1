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

# Extract the routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(ECO_RESULTS_DIR)/5_route.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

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
# The flavours share footprint and pins, so no wire changes. Cells are taken
# in order of falling slack. A batch that costs setup below the margin is
# undone half by half until it holds.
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
  lappend candidates [list $inst [cell_slack $inst] $lvt]
}
set candidates [lsort -real -decreasing -index 1 $candidates]
utl::info FLW 930 "[llength $candidates] SLVT cells could swap to LVT."

# Setup slack in ps; the timer works in seconds
proc setup_wns {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}

# Keep setup at the margin, or where it was if it started below
set floor [expr {min([setup_wns], $margin)}]
set index 0
set batch 2000
while {[slvt_share] > $slvt_limit && $index < [llength $candidates]} {
  set chosen [lrange $candidates $index [expr {$index + $batch - 1}]]
  foreach entry $chosen {
    lassign $entry inst slack lvt
    set old([$inst getName]) [$inst getMaster]
    $inst swapMaster $lvt
  }
  set wns [setup_wns]
  while {$wns < $floor && [llength $chosen] > 1} {
    set half [expr {[llength $chosen] / 2}]
    foreach entry [lrange $chosen $half end] {
      set inst [lindex $entry 0]
      $inst swapMaster $old([$inst getName])
    }
    set chosen [lrange $chosen 0 [expr {$half - 1}]]
    set wns [setup_wns]
  }
  if {$wns < $floor} {
    set inst [lindex $chosen 0 0]
    $inst swapMaster $old([$inst getName])
    set batch [expr {max(1, $batch / 2)}]
  }
  incr index [llength $chosen]
  puts [format "Swapped up to candidate %d: SLVT %.2f%%, setup WNS %.2f" $index [slvt_share] [setup_wns]]
}
puts [format "After the change: SLVT %.2f%% of logic cells" [slvt_share]]
report_worst_slack -max
report_worst_slack -min
report_tns

# Write the changed database for the finishing stage
orfs_write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
