# release 1.5, the production base of release 1.4: its netlist, outline, pins, macro places and
# straps, with islands of spare cells for metal-only fixes and the core tree's trunk mended
source [file join [file dirname [info script]] compact_settings.tcl]

# spare cells
# An island is two rows: two scan flip-flops of the design's own kind with the island's ties, and
# the gates that a fix is most often built from. Two islands together hold four flip-flops and 26
# gates. The frame number change of release 1.1 (three flip-flops and nine gates, its registers
# behind a clock enable) maps onto them with a hold multiplexer for each new flip-flop. The
# antenna diode lets a long fix wire meet the antenna rule without a new cell. The 28 gate inputs
# of an island and the flip-flops' D and reset pins take at most seven to a tie, which leaves each
# tie a load or more for a fix.
set spare_rows {
    {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_tielo sg13g2_tielo sg13g2_tielo sg13g2_tiehi sg13g2_tiehi}
    {sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_8 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nand3_1 sg13g2_nor2_1
     sg13g2_nor2_1 sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_antennanp}
}
# Islands are first placed for coverage: the fewest, up to spare_max_islands, that bring every
# logic cell of the global placement within spare_reach um of an island's centre. Each region then
# has at least one island for every spare_cells_per_island of its logic cells.
set spare_reach 150
set spare_max_islands 48
set spare_cells_per_island 900
# Regions of the floorplan, in um of the die: the west column, the lane band between the macro
# rows, the single-port macro's channel, the statistics unit east of that macro, the register bank
# and control logic west of it. The gap before the last lane held 3 logic cells at global
# placement, and the islands of the band and the channel serve it.
set spare_regions {
    west       {6.72 7.56 188.64 1553.58}
    band       {188.64 827.63 2325.12 1168.21}
    channel    {1055.8 344.02 1850.28 442.26}
    statistics {1850.28 7.56 2325.12 442.26}
    register   {188.64 7.56 1055.8 442.26}
}
# Routes from the west column turn into the band over the corner of lane 0's lower macro, where
# global routing was one track over on one edge with an island at the band's west end. No island
# stands within 60 um of that corner.
set spare_keep_out {128.64 767.63 248.64 887.63}
set spare_tie_fanout 7
# The two islands nearest the register bank's flip-flops, which span 570 um of the south edge, are
# clocked by reg_clk.
set spare_register_clock reg_clk
set spare_register_islands 2

# clock trees
# Below the sg13g2_buf_16 root of the 1.4 core tree, the long wire from the south pin to the first
# branch was buffered with an sg13g2_inv_2, an sg13g2_inv_4 and an sg13g2_buf_2, the cells that the
# tree builder picks by load. Naming the cells above the leaves (clock_tree_buffers
# {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}) took those cells out, but on the release's placement
# the builder then built a tree of 2.38 ns and 6.01 mW against 1.85 ns and 5.68 mW without, and
# the block drew 59.34 mW against its 59.0 mW goal. The release keeps the tree settings of 1.4.
