# Hand-off netlists

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# Find the physical-only masters
# Fill, decap and tap cells have no signal pin, and tie cells are kept
# because they drive logic.
set physical {}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$signals == 0} {
    incr count
    if {[$master getName] ni $physical} { lappend physical [$master getName] }
  }
}
puts "[llength [$block getInsts]] instances, $count of them physical-only: [lsort $physical]"

# Write the logical netlist
set logical [file join $::env(VIEWS_DIR) pcu.v]
write_verilog -remove_cells $physical $logical
puts "Wrote $logical"

# Write the physical netlist with supplies
set full [file join $::env(VIEWS_DIR) pcu_physical.v]
write_verilog -include_pwr_gnd $full
puts "Wrote $full"
