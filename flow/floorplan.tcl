source [file join [file dirname [info script]] setup.tcl]

# design
foreach file $lef_files {
    read_lef $file
}
read_verilog $netlist
link_design $top
read_constraints $constraints
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# scan replacement
# every flip-flop is rebuilt as its scan twin under the same name. the scan data input loops back
# to the flop's own output until the chains are stitched after global placement, so the placer
# sees no new net
proc scan_twin {master} {
    foreach pin {D CLK} {
        if {[$master findMTerm $pin] eq "NULL"} { return "" }
    }
    if {[$master findMTerm SCD] ne "NULL"} { return "" }
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
    if {$twin eq "NULL"} { stop "[$master getName] has no scan twin" }
    foreach mterm [$master getMTerms] {
        if {[$twin findMTerm [$mterm getName]] eq "NULL"} { stop "[$twin getName] lacks pin [$mterm getName]" }
    }
    return $twin
}

set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "$name.scan_twin"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    [$scan_flop findITerm SCE] connect $scan_enable
    set output [$scan_flop findITerm Q]
    if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block "$name.scan_q"] }
    [$scan_flop findITerm SCD] connect [$output getNet]
    incr replaced
}
puts "scan replacement: $replaced flip-flops"

# Clock gates that synthesis inferred come with their test enable tied low, through buffers where
# the tie has many loads. Each takes scan_en, as the RTL's own gates do, so that shift clocks every
# flip-flop, and the ties and buffers left without a load go.
proc test_enable_source {net} {
    global scan_enable
    set inverted 0
    while {$net ne "NULL"} {
        if {$net eq $scan_enable} { return [expr {$inverted ? "other" : "scan_en"}] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tielo* $master]} { return [expr {$inverted ? "other" : "tie_low"}] }
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return other
}

set rewired 0
set dangling {}
foreach inst [$block getInsts] {
    set test_enable [$inst findITerm SCE]
    if {$test_enable eq "NULL" || [$inst findITerm GCLK] eq "NULL"} continue
    set net [$test_enable getNet]
    set source [test_enable_source $net]
    if {$source eq "scan_en"} continue
    if {$source ne "tie_low"} {
        stop "clock gate [$inst getName] has a test enable that is neither scan_en nor tied low"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    lappend dangling [$net getName]
    incr rewired
}
set removed 0
foreach name [lsort -unique $dangling] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [[$net getFirstOutput] getInst]
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$next eq "NULL"} break
        set net $next
    }
}
puts "scan replacement: $rewired inferred clock gates take scan_en, $removed ties and buffers removed"

# Synthesis splits the registers of one enable over gates of at most eight, Liberty's fanout. A
# release that sets merge_clock_gates gives each enable one gate, and the tree builder puts the
# buffers behind it, which switch only while the enable is on. Gates are matched by clock, test
# enable and the source of their enable through buffers.
proc enable_source {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

if {[info exists merge_clock_gates] && $merge_clock_gates} {
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[$inst findITerm GCLK] eq "NULL" || ![string match {*clockgate$*} [$inst getName]]} continue
        set key {}
        foreach pin {CLK SCE} {
            lappend key [[[$inst findITerm $pin] getNet] getName]
        }
        lappend key [[enable_source [[$inst findITerm GATE] getNet]] getName]
        dict lappend groups $key $inst
    }
    set merged 0
    foreach {key gates} $groups {
        set clock [[[lindex $gates 0] findITerm GCLK] getNet]
        foreach gate [lrange $gates 1 end] {
            set net [[$gate findITerm GCLK] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $gate} continue
                $iterm disconnect
                $iterm connect $clock
            }
            odb::dbInst_destroy $gate
            odb::dbNet_destroy $net
            incr merged
        }
    }
    puts "scan replacement: $merged inferred clock gates merged into [dict size $groups] with their enables"
}

# outline
set utilization 0.56
set aspect 1.5
set cell_area 0
set macro_area 0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
# The outline was fixed at RTL freeze: 5,238 sites by 444 rows, from the frozen RTL's scan netlist
# (510,955 um2 of cells and 1,848,950 um2 of macros at 56% and 1.5:1). The size that the current
# netlist would ask for is logged beside it.
set core_target [expr {($cell_area + $macro_area) / $utilization * $dbu * $dbu}]
set asked_width [expr {int(ceil(sqrt($core_target * $aspect) / $site_width)) * $site_width}]
set asked_height [expr {int(ceil(sqrt($core_target / $aspect) / $row_height)) * $row_height}]
set core_width [expr {5238 * $site_width}]
set core_height [expr {444 * $row_height}]
puts [format "outline: the netlist asks for %s x %s um, the frozen core is %s x %s um" \
    [um $asked_width] [um $asked_height] [um $core_width] [um $core_height]]

# there is no power ring, as the grid is fed from above, so the margins only clear the pins. both
# are whole tracks, and the bottom one whole rows, since rows count from the die's corner
set margin_x [expr {int(6.72 * $dbu)}]
set margin_y [expr {int(7.56 * $dbu)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 [um $die_width] [um $die_height]] \
    -core_area [list [um $margin_x] [um $margin_y] [um [expr {$margin_x + $core_width}]] [um [expr {$margin_y + $core_height}]]]
puts [format "outline: %d cells of %.0f um2 (scan netlist), macros %.0f um2" $cell_count $cell_area $macro_area]
puts [format "outline: core %s x %s um, utilization %.2f%%, aspect %.4f, die %s x %s um" \
    [um $core_width] [um $core_height] \
    [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / $core_width / $core_height}] \
    [expr {double($core_width) / $core_height}] [um $die_width] [um $die_height]]

# tracks on the pitches of the cells, which the platform's tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros by unit
set lanes {}
set merged ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^g_lane\\?\[(\d+)\\?\][./]u_lane[./]u_(signal|weight)_sram[./]} $name -> lane kind]} {
        dict set lanes $lane $kind $inst
    } elseif {[regexp {^u_merge[./]u_merged_sram[./]} $name]} {
        set merged $inst
    } else {
        stop "macro $name has no place in the floorplan"
    }
}
if {$merged eq "" || [dict size $lanes] == 0} { stop "lane or merge macros not found" }

set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]

# origins snap to the sites and rows. a macro that would leave under 14 um of rows to a core edge
# goes flush with that edge, as rows that short serve no cell well and get no taps
proc place_on_grid {inst x y orientation} {
    global core_left core_bottom core_right core_top site_width row_height dbu
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set flush [expr {14 * $dbu}]
    set x [expr {$core_left + round(double($x - $core_left) / $site_width) * $site_width}]
    set y [expr {$core_bottom + round(double($y - $core_bottom) / $row_height) * $row_height}]
    if {$x - $core_left < $flush} { set x $core_left }
    if {$core_right - ($x + $width) < $flush} { set x [expr {$core_right - $width}] }
    if {$y - $core_bottom < $flush} { set y $core_bottom }
    if {$core_top - ($y + $height) < $flush} { set y [expr {$core_top - $height}] }
    place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# lane sandwiches along the north edge, the last one flush east
# the signal macro sits on top with its pins down and the weight macro below it with its pins up,
# facing each other across the lane channel
set lane_channel [expr {int(350 * $dbu)}]
set lane_gap [expr {int(60 * $dbu)}]
set lane_master [[dict get $lanes 0 signal] getMaster]
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set lane_count [dict size $lanes]
set signal_y [expr {$core_top - $lane_height}]
set weight_y [expr {$signal_y - $lane_channel - $lane_height}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set x [expr {$core_right - ($lane_count - $lane) * $lane_width - ($lane_count - 1 - $lane) * $lane_gap}]
    place_on_grid [dict get $lanes $lane signal] $x $signal_y R0
    place_on_grid [dict get $lanes $lane weight] $x $weight_y MX
}
set lane_left [[[dict get $lanes 0 signal] getBBox] xMin]
set band_bottom [[[dict get $lanes 0 weight] getBBox] yMax]
set band_top [[[dict get $lanes 0 signal] getBBox] yMin]
set sandwich_bottom [[[dict get $lanes 0 weight] getBBox] yMin]

# single-port macro under the sandwiches
# its pins face up and it is centred on the gap before the last lane, which carries the merged word
# down from the band. The channel above it carries that word and the statistics reads along the
# pin edge, and 45 um left its routes over the global router's capacity there, so it is 20 rows.
set merged_channel [expr {int(75.6 * $dbu)}]
set merged_master [$merged getMaster]
set last_gap_centre [expr {[[[dict get $lanes [expr {$lane_count - 1}] signal] getBBox] xMin] - $lane_gap / 2}]
place_on_grid $merged [expr {$last_gap_centre - [$merged_master getWidth] / 2}] \
    [expr {$sandwich_bottom - $merged_channel - [$merged_master getHeight]}] MX

# keep-outs
# halos of 5 um cut the rows around every macro, and a hard blockage widens that to 10 um along
# the pin edge for the pin escapes and the grid's vias
set halo [expr {5 * $dbu}]
set pin_halo [expr {10 * $dbu}]
proc keep_out {left bottom right top args} {
    create_blockage -region [list [um $left] [um $bottom] [um $right] [um $top]] {*}$args
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        keep_out [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $pin_halo}]
    } else {
        keep_out [$box xMin] [expr {[$box yMin] - $pin_halo}] [$box xMax] [$box yMin]
    }
}
cut_rows -halo_width_x [um $halo] -halo_width_y [um $halo]

# cells stay out of the gaps between sandwiches beside the macros, and only half fill the band
# where it crosses a gap or opens to the west column, so that routes into the lane channels pass
for {set lane 1} {$lane < $lane_count} {incr lane} {
    set left [[[dict get $lanes [expr {$lane - 1}] signal] getBBox] xMax]
    set right [[[dict get $lanes $lane signal] getBBox] xMin]
    keep_out $left $band_top $right $core_top -soft
    keep_out $left $sandwich_bottom $right $band_bottom -soft
    keep_out $left $band_bottom $right $band_top -max_density 50
}
set mouth [expr {40 * $dbu}]
keep_out [expr {$lane_left - $mouth}] $band_bottom $lane_left $band_top -max_density 50

# pins
# A later release takes every signal pin from the floorplan DEF of pin_source, so that the chip
# sees the pins of 1.0. Without it the pins are placed by interface and edge.
proc copy_pins {path} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} { stop "$path has no PINS section" }
    set copied 0
    foreach entry [regexp -all -inline {\n\s*- [^;]*;} $section] {
        if {[regexp {\+ SPECIAL} $entry]} continue
        if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ PLACED \( (\d+) (\d+) \) N ;$} \
            $entry -> name layer x1 y1 x2 y2 x y]} {
            stop "pin entry not understood in $path: [string trim $entry]"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { stop "$path has pin $name, which the netlist lacks" }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $pin setPlacementStatus PLACED
        incr copied
    }
    foreach bterm [$block getBTerms] {
        if {![llength [$bterm getBPins]]} { stop "port [$bterm getName] has no pin in $path" }
    }
    puts "pins: $copied copied from $path"
}

if {[info exists pin_source]} {
    copy_pins $pin_source
} else {
    set groups {
        pixel {^s_pix_}
        table {^s_tab_}
        profile {^m_prof_}
        register {^s_axil_}
        control {^(core_clk|reg_clk|core_rst_n|reg_rst_n|scan_en|scan_mode|scan_in|scan_out)(\[|$)}
    }
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set group ""
        dict for {candidate pattern} $groups {
            if {[regexp $pattern $name]} { set group $candidate }
        }
        if {$group eq ""} { stop "port $name belongs to no interface" }
        dict lappend names $group $name
    }
    set die_centre [expr {$die_width / 2}]
    set control_span [expr {60 * $dbu}]
    set_io_pin_constraint -pin_names [dict get $names pixel] -region left:[um $band_bottom]-[um $band_top]
    set_io_pin_constraint -pin_names [dict get $names table] -region top:[um $core_left]-[um [expr {$lane_left - $halo}]]
    set_io_pin_constraint -pin_names [dict get $names profile] -region right:[um $core_bottom]-[um [expr {$sandwich_bottom - $halo}]]
    set_io_pin_constraint -pin_names [dict get $names register] -region bottom:[um $core_left]-[um [expr {$die_width / 3}]]
    set_io_pin_constraint -pin_names [dict get $names control] \
        -region bottom:[um [expr {$die_centre - $control_span}]]-[um [expr {$die_centre + $control_span}]]
    place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks
}

# record
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts [format "macro %-60s %s %9s %9s" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
write_db $layout/floorplan.odb
write_def $layout/floorplan.def
