# Scan chain faults for the chain check

set_thread_count 1
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

# Chain element that a net feeds, through buffers
proc next_element {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      return $iterm
    }
    if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
      set found [next_element [[$inst findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

# Scan inputs of a chain's elements in order, lockup latches included
proc chain_inputs {chain} {
  global block
  set inputs {}
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  while {[set iterm [next_element $net]] ne ""} {
    lappend inputs $iterm
    set inst [$iterm getInst]
    set output [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]
    set net [[$inst findITerm $output] getNet]
  }
  return $inputs
}

# Move a scan input to another net
proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Find the chain with a lockup latch, and three others
set chains {}
for {set chain 0} {$chain < 8} {incr chain} { dict set chains $chain [chain_inputs $chain] }
set latched ""
set plain {}
dict for {chain inputs} $chains {
  set masters {}
  foreach iterm $inputs { lappend masters [[[$iterm getInst] getMaster] getName] }
  if {[lsearch -glob $masters DLL*] >= 0} { set latched $chain } else { lappend plain $chain }
}
if {$latched eq "" || [llength $plain] < 3} {
  puts "Cannot build the faults: no chain with a lockup latch and three without one"
  exit 1
}
lassign $plain skipping shortened lengthened

# Leave ten flops of one chain on no chain
set inputs [dict get $chains $skipping]
set after [lindex $inputs 101]
set resume [lindex $inputs 111]
set bypass [$after getNet]
$after disconnect
reconnect $resume $bypass
puts "Chain $skipping skips flops 101 to 110, from [[$after getInst] getName]"

# Move the first 200 flops of one chain to the head of another
set from [dict get $chains $shortened]
set to [dict get $chains $lengthened]
set head_from [[lindex $from 0] getNet]
set head_to [[lindex $to 0] getNet]
set tail_net [[lindex $from 200] getNet]
reconnect [lindex $from 200] $head_from
reconnect [lindex $to 0] $tail_net
reconnect [lindex $from 0] $head_to
puts "Moved 200 flops from the head of chain $shortened to the head of chain $lengthened"

# Take the lockup latch out of its chain
foreach iterm [dict get $chains $latched] {
  set inst [$iterm getInst]
  if {![string match DLL* [[$inst getMaster] getName]]} continue
  set launch [$iterm getNet]
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if {[$load isInputSignal]} { reconnect $load $launch }
  }
  puts "Removed [$inst getName] from chain $latched"
  odb::dbInst_destroy $inst
}

write_db $::env(FAULT_OUTPUT)
