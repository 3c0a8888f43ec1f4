read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# the first table pin moved to the west edge
set bpin [lindex [[$block findBTerm {s_tab_tdata[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm {s_tab_tdata[0]}]]
odb::dbBox_create $bpin $layer 0 400000 720 400200
$bpin setPlacementStatus PLACED
puts "moved s_tab_tdata\[0\] to the west edge"

write_db $::env(FAULT_DB)
