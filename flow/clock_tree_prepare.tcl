# Clock tree preparation

# Estimate clock wires on M5, where the trunk is routed. The platform's
# default assumes 51 ohm/um, against 19 on M5.
set_wire_rc -clock -layer M5

# Detach the memory clock pins
# The tree builder would put the seven memories on a macro tree of their own,
# clocked well ahead of the flops. Each gets a buffer of its own, fed from
# the register tree, once the tree is built.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 910 "Memory [$inst getName] has no clock net."
  }
  lappend ::memory_clock_pins [list $pin [$net getName]]
  $pin disconnect
}
utl::info FLW 911 "Detached [llength $::memory_clock_pins] memory clock pins."
