# SLVT shares at the limit for the SLVT check

set_thread_count 1
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set limit $::env(SLVT_LIMIT)

# Sort the cells by the check's rule
set counted {}
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
    lappend physical $inst
  } elseif {[$inst isPlaced]} {
    lappend counted $inst
  }
}
set total [llength $counted]

# Swap a cell to another threshold voltage
proc swap {inst flavour} {
  global db
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_$flavour" name
  set master [$db findMaster $name]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    puts "Cannot swap [$inst getName] to $name"
    exit 1
  }
}

# Bring the count of SLVT cells to a target
proc set_slvt {target} {
  global counted
  set slvt {}
  set other {}
  foreach inst $counted {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { lappend slvt $inst } else { lappend other $inst }
  }
  set count [llength $slvt]
  while {$count > $target} {
    swap [lindex $slvt [incr count -1]] R
  }
  set index 0
  while {$count < $target} {
    swap [lindex $other $index] SL
    incr index
    incr count
  }
}

# Write one SLVT cell above the limit
set over [expr {int(floor($limit / 100.0 * $total)) + 1}]
set_slvt $over
write_db $::env(FAULT_OVER)
puts "Wrote $::env(FAULT_OVER) with $over SLVT cells of $total"

# Write exactly the limit, with every physical-only cell made SLVT, which
# must not count
set_slvt [expr {$over - 1}]
foreach inst $physical { swap $inst SL }
write_db $::env(FAULT_LIMIT)
puts "Wrote $::env(FAULT_LIMIT) with [expr {$over - 1}] SLVT cells of $total and [llength $physical] SLVT physical-only cells"
