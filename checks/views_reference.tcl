# Ports and cells of the routed block, for the netlist check

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set out [open $::env(VIEWS_REFERENCE) w]

# List the ports
foreach bterm [$block getBTerms] {
  puts $out "port [$bterm getName] [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]]"
}

# Count the cells of each master
# A master without a signal pin is physical-only (fill, decap, tap).
set counts {}
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  dict incr counts $name
  if {![dict exists $kinds $name]} {
    set kind physical
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set kind logical }
    }
    dict set kinds $name $kind
  }
}
dict for {name count} $counts { puts $out "master $name [dict get $kinds $name] $count" }
close $out
puts "Wrote [llength [$block getBTerms]] ports and [llength [$block getInsts]] cells of [dict size $counts] masters to $::env(VIEWS_REFERENCE)"
