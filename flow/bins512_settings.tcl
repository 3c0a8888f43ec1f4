# release 1.7, the 512-bin derivative: the spare cells, trees, hold margin, pin order and strap rules
# of release 1.5 in an outline, macro arrangement and pin spans of its own
source [file join [file dirname [info script]] spares_settings.tcl]
unset -nocomplain spare_keep_out lane_gaps closed_gaps lane_channel merged_channel merged_east_space

# outline
# 65% starting utilization at 1.5:1. The derivative's first netlist measured 475,498 um2 of scan
# cells in the floorplan stage, which with 1,054,003 um2 of macros asks for 3,915 sites by 332 rows
# (1,879.20 x 1,254.96 um of core). That core is fixed for every later netlist of the release.
set core_utilization 0.65
set core_sites 3915
set core_rows 332

# macro arrangement
# Every memory keeps its pins on its lower edge (R0) or, mirrored, on its upper edge (MX). The lane
# macros are 685.49 x 219.77 um and the single-port macro 784.48 x 191.34 um. Lanes 0 and 1 stand
# side by side along the north edge with each lane's signal macro over its weight macro, facing
# across the lane channel, between a west column for the dispatcher and an east column for the
# statistics unit. BINS512_ARRANGEMENT picks one of the three arrangements that were placed and
# globally routed, and the release takes b.
set arrangement b
if {[info exists ::env(BINS512_ARRANGEMENT)] && $::env(BINS512_ARRANGEMENT) ne ""} {
    set arrangement $::env(BINS512_ARRANGEMENT)
}
set outline_width [expr {$core_sites * 0.48}]
set outline_height [expr {$core_rows * 3.78}]
set lane_width 685.49
set lane_height 219.77
set merged_width 784.48
set merged_height 191.34
set west_column 200
# In b about 115 routes cross the weight row between lanes 0 and 1 on the way to the merge, and the
# strap pairs at the gap's ends take a quarter of its vertical tracks. The global routes after the
# trees overflowed there on Metal2 and Metal4 with gaps of 20 um (76 edges) and 60 um (126), so
# the gap is 120 um.
set lane_gap [expr {$arrangement eq "b" ? 120 : 20}]
set lane_pair_width [expr {2 * $lane_width + $lane_gap}]
set east_column [expr {$west_column + $lane_pair_width}]
set lane1_x [expr {$west_column + $lane_width + $lane_gap}]
set signal_y [expr {$outline_height - $lane_height}]

switch $arrangement {
    a {
        # lane 2's macros side by side under the north block, facing the single-port macro across
        # the merged channel, which holds lane 2, the merge and the statistics reads
        set lane_channel 230
        set weight_y [expr {$signal_y - $lane_channel - $lane_height}]
        set lane2_y [expr {$weight_y - 10 - $lane_height}]
        set macro_places [dict create \
            signal0 [list $west_column $signal_y R0] weight0 [list $west_column $weight_y MX] \
            signal1 [list $lane1_x $signal_y R0] weight1 [list $lane1_x $weight_y MX] \
            signal2 [list $west_column $lane2_y R0] weight2 [list $lane1_x $lane2_y R0] \
            merged [list [expr {$east_column - $merged_width}] 0 MX]]
        set probe_regions [list \
            west [list 0 0 $west_column $outline_height] \
            lanes [list $west_column [expr {$weight_y + $lane_height}] $east_column $signal_y] \
            merged [list $west_column $merged_height $east_column $lane2_y] \
            register [list $west_column 0 [expr {$east_column - $merged_width}] $merged_height] \
            east [list $east_column 0 $outline_width $outline_height]]
        set pin_spans {table {13 163} pixel {600 760} profile {10 400} register {215 640} control {660 790}}
    }
    b {
        # lane 2 as a third sandwich in the south-west, and the single-port macro south-east with
        # its pins up, over a band for the register bank, under the merge and the statistics unit
        set lane_channel 200
        set weight_y [expr {$signal_y - $lane_channel - $lane_height}]
        set lane2_channel [expr {$weight_y - 15 - 2 * $lane_height}]
        set register_band 60
        set macro_places [dict create \
            signal0 [list $west_column $signal_y R0] weight0 [list $west_column $weight_y MX] \
            signal1 [list $lane1_x $signal_y R0] weight1 [list $lane1_x $weight_y MX] \
            signal2 [list $west_column [expr {$lane_height + $lane2_channel}] R0] weight2 [list $west_column 0 MX] \
            merged [list $lane1_x $register_band MX]]
        set probe_regions [list \
            west [list 0 0 $west_column $outline_height] \
            lanes [list $west_column [expr {$weight_y + $lane_height}] $east_column $signal_y] \
            lane2 [list $west_column $lane_height $lane1_x [expr {$lane_height + $lane2_channel}]] \
            merged [list $lane1_x [expr {$register_band + $merged_height}] $outline_width $weight_y] \
            register [list $lane1_x 0 $outline_width $register_band] \
            east [list $east_column $weight_y $outline_width $outline_height]]
        # The registers and the controls keep the west half and the centre third of the south edge
        # that the floorplan check holds: the registers under the west column beside lane 2 and the
        # controls in the gap between lane 2 and the single-port macro.
        set pin_spans {table {13 163} pixel {600 760} profile {10 400} register {20 175} control {905 1020}}
    }
    c {
        # every lane's two macros side by side: lane 0 over lane 1 across a channel that both
        # share, and lane 2 facing the single-port macro as in a
        set lane_channel 230
        set lane1_y [expr {$signal_y - $lane_channel - $lane_height}]
        set lane2_y [expr {$lane1_y - 10 - $lane_height}]
        set macro_places [dict create \
            signal0 [list $west_column $signal_y R0] weight0 [list $lane1_x $signal_y R0] \
            signal1 [list $west_column $lane1_y MX] weight1 [list $lane1_x $lane1_y MX] \
            signal2 [list $west_column $lane2_y R0] weight2 [list $lane1_x $lane2_y R0] \
            merged [list [expr {$east_column - $merged_width}] 0 MX]]
        set probe_regions [list \
            west [list 0 0 $west_column $outline_height] \
            lanes [list $west_column [expr {$lane1_y + $lane_height}] $east_column $signal_y] \
            merged [list $west_column $merged_height $east_column $lane2_y] \
            register [list $west_column 0 [expr {$east_column - $merged_width}] $merged_height] \
            east [list $east_column 0 $outline_width $outline_height]]
        set pin_spans {table {13 163} pixel {600 760} profile {10 400} register {215 640} control {660 790}}
        # The spare plan put islands over each other near the 10 um gap between the lane 1 and
        # lane 2 rows, at a reach of 150 um and of 170 um, so this arrangement is placed without
        # spare islands.
        unset spare_rows
    }
    default { error "no macro arrangement $arrangement" }
}

# cells stay out of the gaps between side-by-side macros, whose places snap to sites and rows
set soft_keep_outs {}
dict for {unit place} $macro_places {
    lassign $place x y
    if {abs($x - $lane1_x) < 1} {
        lappend soft_keep_outs [list [expr {$x - $lane_gap - 1}] [expr {$y - 4}] [expr {$x + 1}] [expr {$y + $lane_height + 4}]]
    }
}

# Routes from the west column and the gap turn into the north lane channel over the corners of the
# weight macros, where their pins end and the global routes after the trees overflowed in b by one
# track on four edges. Cells fill the 40 um of the west column beside the channel and of lane 1's
# channel beside the gap only to half, as beside the lane band of 1.4. At half, the corner of lane
# 0's weight macro at the gap, where its data bits 29 to 31 come out, still overflowed by a track
# on Metal3 and Metal4, so the end of lane 0's channel there takes cells to 30%.
lassign [dict get $probe_regions lanes] - channel_bottom - channel_top
set density_keep_outs [list \
    [list [expr {$west_column - 40}] [expr {$channel_bottom - 20}] $west_column $channel_top] 50 \
    [list [expr {$lane1_x - $lane_gap - 40}] $channel_bottom [expr {$lane1_x - $lane_gap}] $channel_top] 30 \
    [list $lane1_x $channel_bottom [expr {$lane1_x + 40}] $channel_top] 50]

# regions of the probe in um of the core, and of the spare plan in um of the die
set spare_regions {}
foreach {name box} $probe_regions {
    lassign $box x0 y0 x1 y1
    lappend spare_regions $name [list [expr {$x0 + 6.72}] [expr {$y0 + 7.56}] [expr {$x1 + 6.72}] [expr {$y1 + 7.56}]]
}
