# Abutment pin fault for the abutment check

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

# Move one west pin two M4 tracks above its east twin
set bpin [lindex [[$block findBTerm fb_in_data\[37\]] getBPins] 0]
set shape [lindex [$bpin getBoxes] 0]
set layer [$shape getTechLayer]
set rect [list [$shape xMin] [expr {[$shape yMin] + 96}] [$shape xMax] [expr {[$shape yMax] + 96}]]
odb::dbBox_destroy $shape
odb::dbBox_create $bpin $layer {*}$rect
puts "Moved fb_in_data\[37\] up by 96 nm"

write_db $::env(FAULT_OUTPUT)
