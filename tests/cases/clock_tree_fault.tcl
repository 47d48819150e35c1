# Clock tree fault for the clock tree check

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

# Hang one memory clock pin behind a chain of ten buffers
set memory [$block findInst u_fb_mem1/u_ram]
set clock_pin [$memory findITerm clk]
set net [$clock_pin getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set pin_box [$clock_pin getBBox]
$clock_pin disconnect
for {set index 0} {$index < 10} {incr index} {
  set buffer [odb::dbInst_create $block $master fault_clock_buffer_$index]
  $buffer setLocation [expr {[$pin_box xMin] - 2000 - 1000 * $index}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block fault_clock_net_$index]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "Moved [$memory getName]/clk behind 10 buffers of [$master getName]"

write_db $::env(FAULT_OUTPUT)
