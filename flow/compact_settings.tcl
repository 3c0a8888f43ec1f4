# release 1.4, the compact derivative of release 1.2

# outline
# 65% starting utilization at 1.5:1. The first 1.4 netlist measured 479,602 um2 of scan cells in
# the floorplan stage, which with 1,848,950 um2 of macros asks for 4,830 sites by 409 rows
# (2,318.40 x 1,546.02 um of core). That core is fixed for every later netlist of the release.
set core_utilization 0.65
set core_sites 4830
set core_rows 409

# macros
# Lanes 0 and 1 stand 20 um apart, and the gap between them is closed to routes, as none needs
# to pass there. The merged word comes down the 60 um gap before lane 2. That leaves a west
# column of 181.93 um. The single-port macro stands flush with the south edge with 480 um east of
# it for the statistics unit. Its channel is 98 um, since at 76.6 um the statistics cells that
# spill into it overflowed the global routes at its west end (7 edges). The lane channel takes
# the remaining 340 um.
set lane_gaps {20 60}
set closed_gaps {0}
set lane_channel 340
set merged_channel 98
set merged_east_space 480

# pins
# Each interface keeps its edge and the order and layers of its pins in release 1.2, whose pins
# are those of the 1.0 floorplan. Spans count from the core's lower left corner: the table over
# the west column, the pixels across the lane channel, the profile east of the statistics unit,
# the registers and the controls west of the single-port macro. The table and control spans
# start and end clear of the strap pairs at the ends of the west column and in the closed gap,
# and the floorplan stage moves any other pin off a strap.
set pin_order build/compact/pin_order.tsv
set pin_spans {
    table {13 163}
    pixel {900 1060}
    profile {10 400}
    register {20 820}
    control {886 1020}
}

# clock gates
# One gate for each enable, as in 1.2 (236 gates to 36, run 14).
set merge_clock_gates 1

# clock trees
# Each tree starts from an sg13g2_buf_16, which in 1.3 took the trunk from 14 levels to 10 and
# the mean register arrival from 1.88 to 1.49 ns (run 17). The leaves aim at 0.2 ns of slew at the
# register pins at the slow corner, as in 1.2.
set clock_root_buffer sg13g2_buf_16
set clock_pin_slew 0.2

# hold
# 0.13 ns after the tree, as in 1.2.
set hold_repair_margin 0.13

# power grid
# TopMetal1 straps of each net lie at most 200 um apart, as in 1.0, and every strip of rows has a
# VDD and a VSS strap within 4 and 10 um of each of its ends.
set strap_pitch 200
set strap_edge 4
