# Floorplan faults for the floorplan check

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

# Turn one user memory so that its pins face the east column's back
set memory [$block findInst u_fb_mem1/u_ram]
$memory setPlacementStatus PLACED
$memory setOrient MY
$memory setPlacementStatus FIRM
puts "Mirrored [$memory getName]"

# Widen the die by one placement grid step
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 432}] [$die yMax]]
puts "Widened the die by 0.432 um"

# Close the gap between the stacked west memories
set lower [$block findInst u_fb_mem0/u_ram]
set upper [$block findInst u_fb_mem2/u_ram]
$lower setPlacementStatus PLACED
$lower setLocation [[$lower getBBox] xMin] [expr {[[$upper getBBox] yMin] - [[$lower getMaster] getHeight]}]
$lower setPlacementStatus FIRM
puts "Moved [$lower getName] up against [$upper getName]"

# Move one forwarded pin a track above its west twin
set bpin [lindex [[$block findBTerm fb_out_data\[5\]] getBPins] 0]
set shape [lindex [$bpin getBoxes] 0]
set layer [$shape getTechLayer]
set rect [list [$shape xMin] [expr {[$shape yMin] + 48}] [$shape xMax] [expr {[$shape yMax] + 48}]]
odb::dbBox_destroy $shape
odb::dbBox_create $bpin $layer {*}$rect
puts "Moved fb_out_data\[5\] up by 48 nm"

# Cut the third chain after its first flop
set head [[$block findBTerm scan_in\[2\]] getNet]
foreach iterm [$head getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set head [[[$iterm getInst] findITerm Y] getNet]
  }
}
foreach iterm [$head getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} { set first [$iterm getInst] }
}
set next [[$first findITerm QN] getNet]
foreach iterm [$next getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    puts "Cut chain 2 at [[$iterm getInst] getName]"
    break
  }
}

write_db $::env(FAULT_OUTPUT)
