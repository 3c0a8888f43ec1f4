read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set macro [$block findInst {g_lane\[0\].u_lane.u_signal_sram.u_macro}]
set neighbour [$block findInst {g_lane\[1\].u_lane.u_signal_sram.u_macro}]

$macro setPlacementStatus PLACED
switch $::env(FAULT) {
    rotated {
        $macro setOrient R90
    }
    overlap {
        lassign [$neighbour getLocation] x y
        $macro setLocation [expr {$x - 100000}] $y
    }
    supply {
        [[lindex [$block getInsts] 100] findITerm VDD] disconnect
    }
}
$macro setPlacementStatus FIRM

write_db $::env(LAYOUT_DIR)/pdn.odb
