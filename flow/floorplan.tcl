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
# The core was fixed at RTL freeze: 5,238 sites by 444 rows, from the frozen RTL's scan netlist
# (510,955 um2 of cells and 1,848,950 um2 of macros at 56% and 1.5:1). A release that sets
# core_sites and core_rows fixes its own. The size that the current netlist would ask for is
# logged beside it.
if {![info exists core_utilization]} { set core_utilization 0.56 }
if {![info exists core_sites]} {
    set core_sites 5238
    set core_rows 444
}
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
set core_target [expr {($cell_area + $macro_area) / $core_utilization * $dbu * $dbu}]
set asked_sites [expr {int(ceil(sqrt($core_target * $aspect) / $site_width))}]
set asked_rows [expr {int(ceil(sqrt($core_target / $aspect) / $row_height))}]
set asked_width [expr {$asked_sites * $site_width}]
set asked_height [expr {$asked_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
puts [format "outline: the netlist asks for %s x %s um, the frozen core is %s x %s um" \
    [um $asked_width] [um $asked_height] [um $core_width] [um $core_height]]
puts [format "outline: at %.0f%% the netlist asks for %d sites by %d rows, the frozen core has %d by %d" \
    [expr {100 * $core_utilization}] $asked_sites $asked_rows $core_sites $core_rows]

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

# A release that sets macro_places gives every macro its origin in um from the core's lower left
# corner and its orientation, by unit: signal0, weight0 and so on for the lanes, and merged.
if {[info exists macro_places]} {
    set units [dict create merged $merged]
    dict for {lane kinds} $lanes {
        dict for {kind inst} $kinds {
            dict set units $kind$lane $inst
        }
    }
    if {[lsort [dict keys $units]] ne [lsort [dict keys $macro_places]]} {
        stop "macro_places names [lsort [dict keys $macro_places]], the netlist has [lsort [dict keys $units]]"
    }
    dict for {unit place} $macro_places {
        lassign $place x y orientation
        place_on_grid [dict get $units $unit] [expr {$core_left + int($x * $dbu)}] [expr {$core_bottom + int($y * $dbu)}] $orientation
    }
} else {
    # lane sandwiches along the north edge, the last one flush east
    # the signal macro sits on top with its pins down and the weight macro below it with its pins up,
    # facing each other across the lane channel. A release may set its own channel and gaps.
    if {![info exists lane_channel]} { set lane_channel 350 }
    if {![info exists lane_gaps]} { set lane_gaps {60 60} }
    set lane_channel [expr {int($lane_channel * $dbu)}]
    set lane_gaps [lmap gap $lane_gaps { expr {int($gap * $dbu)} }]
    set lane_master [[dict get $lanes 0 signal] getMaster]
    set lane_width [$lane_master getWidth]
    set lane_height [$lane_master getHeight]
    set lane_count [dict size $lanes]
    if {[llength $lane_gaps] != $lane_count - 1} { stop "[llength $lane_gaps] lane gaps for $lane_count lanes" }
    set signal_y [expr {$core_top - $lane_height}]
    set weight_y [expr {$signal_y - $lane_channel - $lane_height}]
    for {set lane 0} {$lane < $lane_count} {incr lane} {
        set x [expr {$core_right - ($lane_count - $lane) * $lane_width}]
        foreach gap [lrange $lane_gaps $lane end] {
            set x [expr {$x - $gap}]
        }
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
    # A release that sets merged_east_space keeps that width east of the macro for the statistics
    # unit, with a gap still over the macro.
    if {![info exists merged_channel]} { set merged_channel 75.6 }
    set merged_channel [expr {int($merged_channel * $dbu)}]
    set merged_master [$merged getMaster]
    set last_gap_centre [expr {[[[dict get $lanes [expr {$lane_count - 1}] signal] getBBox] xMin] - [lindex $lane_gaps end] / 2}]
    if {[info exists merged_east_space]} {
        set merged_x [expr {$core_right - int($merged_east_space * $dbu) - [$merged_master getWidth]}]
        set over 0
        for {set lane 1} {$lane < $lane_count} {incr lane} {
            set gap_left [[[dict get $lanes [expr {$lane - 1}] signal] getBBox] xMax]
            set gap_right [[[dict get $lanes $lane signal] getBBox] xMin]
            if {$gap_right > $merged_x && $gap_left < $merged_x + [$merged_master getWidth]} { set over 1 }
        }
        if {!$over} { stop "no gap between lane sandwiches lies over the single-port macro" }
    } else {
        set merged_x [expr {$last_gap_centre - [$merged_master getWidth] / 2}]
    }
    place_on_grid $merged $merged_x [expr {$sandwich_bottom - $merged_channel - [$merged_master getHeight]}] MX
}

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

# A release with macro_places may keep cells out of boxes or hold their density, each box in um
# from the core's lower left corner.
if {[info exists macro_places]} {
    foreach box [expr {[info exists soft_keep_outs] ? $soft_keep_outs : {}}] {
        lassign $box left bottom right top
        keep_out [expr {$core_left + int($left * $dbu)}] [expr {$core_bottom + int($bottom * $dbu)}] \
            [expr {$core_left + int($right * $dbu)}] [expr {$core_bottom + int($top * $dbu)}] -soft
    }
    foreach {box density} [expr {[info exists density_keep_outs] ? $density_keep_outs : {}}] {
        lassign $box left bottom right top
        keep_out [expr {$core_left + int($left * $dbu)}] [expr {$core_bottom + int($bottom * $dbu)}] \
            [expr {$core_left + int($right * $dbu)}] [expr {$core_bottom + int($top * $dbu)}] -max_density $density
    }
} else {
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

    # A gap that closed_gaps names (0 is the one after lane 0) carries no route north or south: its
    # vertical layers are blocked beside the macros and its rows hold no cell. The global router
    # otherwise takes part of the merged word down a narrow gap and overflows at its mouth.
    if {![info exists closed_gaps]} { set closed_gaps {} }
    set tech [$db getTech]
    foreach gap $closed_gaps {
        set left [[[dict get $lanes $gap signal] getBBox] xMax]
        set right [[[dict get $lanes [expr {$gap + 1}] signal] getBBox] xMin]
        foreach {bottom top} [list $band_top $core_top $sandwich_bottom $band_bottom] {
            keep_out $left $bottom $right $top
            foreach layer {Metal2 Metal4} {
                odb::dbObstruction_create $block [$tech findLayer $layer] $left $bottom $right $top
            }
        }
    }
}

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

# A release with an outline of its own places each interface's pins on the edge and in the order
# and layers of pin_order, which an earlier release's pins give, spread evenly over the span that
# pin_spans sets for the interface in um from the core's lower left corner. Pins that shared a
# place share one again.
proc place_ordered_pins {path spans {straps {}}} {
    global core_left core_bottom die_width die_height dbu
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set handle [open $path]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    if {[lindex $lines 0] ne "interface\tedge\trank\tlayer\tpin"} { stop "$path has no header" }
    set order {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 2]]} {
            stop "pin order line not understood in $path: $line"
        }
        dict lappend order [lindex $fields 0] [lrange $fields 1 end]
    }
    set pitches {Metal2 480 Metal4 480 Metal3 420 Metal5 420}
    set depth 720
    set half_width 100
    set placed 0

    # A pin on the north or south edge must not enter the core under a TopMetal1 strap, whose via
    # stacks block the vertical layers at every rail. It moves to the nearest track clear of the
    # strap by 1 um, and must stay in order.
    set clear [expr {1100 + 1000 + $half_width}]
    set footprints [lmap {net offset} $straps { expr {$core_left + int($offset * $dbu)} }]
    dict for {group pins} $order {
        if {![dict exists $spans $group]} { stop "pin_spans has no span for $group" }
        lassign [dict get $spans $group] from to
        set edge [lindex $pins 0 0]
        set places [expr {[tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 1 }]] + 1}]
        set origin [expr {$edge in {north south} ? $core_left : $core_bottom}]
        set step [expr {$places > 1 ? ($to - $from) * $dbu / ($places - 1) : 0}]
        if {$places > 1 && $step < 960} { stop "$group: $places places in [expr {$to - $from}] um" }
        set moved 0
        set positions {}
        foreach pin $pins {
            lassign $pin pin_edge rank layer name
            if {$pin_edge ne $edge} { stop "$group lies on more than one edge" }
            if {![dict exists $pitches $layer]} { stop "pin $name is on $layer" }
            set pitch [dict get $pitches $layer]
            set position [expr {$origin + int($from * $dbu + $rank * $step)}]
            set position [expr {round(double($position) / $pitch) * $pitch}]
            if {$edge in {north south}} {
                foreach centre $footprints {
                    if {abs($position - $centre) < $clear} {
                        set below [expr {int(floor(double($centre - $clear) / $pitch)) * $pitch}]
                        set above [expr {int(ceil(double($centre + $clear) / $pitch)) * $pitch}]
                        set position [expr {$position - $below < $above - $position ? $below : $above}]
                        incr moved
                    }
                }
            }
            dict lappend positions $rank $position
            switch $edge {
                north { set box [list [expr {$position - $half_width}] [expr {$die_height - $depth}] [expr {$position + $half_width}] $die_height] }
                south { set box [list [expr {$position - $half_width}] 0 [expr {$position + $half_width}] $depth] }
                west { set box [list 0 [expr {$position - $half_width}] $depth [expr {$position + $half_width}]] }
                east { set box [list [expr {$die_width - $depth}] [expr {$position - $half_width}] $die_width [expr {$position + $half_width}]] }
                default { stop "pin $name is on edge $edge" }
            }
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { stop "$path has pin $name, which the netlist lacks" }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
            $bpin setPlacementStatus PLACED
            incr placed
        }
        set last ""
        foreach rank [lsort -integer [dict keys $positions]] {
            set here [lsort -unique [dict get $positions $rank]]
            if {[llength $here] != 1} { stop "$group: the pins of place $rank were moved apart by a strap" }
            if {$last ne "" && $here - $last < 960} { stop "$group: a strap moved place $rank within 0.96 um of the one before" }
            set last $here
        }
        puts [format "pins: %-9s %-6s %3d pins in %3d places from %s to %s um, %.2f um apart, %d moved off straps" \
            $group $edge [llength $pins] $places $from $to [expr {double($step) / $dbu}] $moved]
    }
    foreach bterm [$block getBTerms] {
        if {![llength [$bterm getBPins]]} { stop "port [$bterm getName] has no place in $path" }
    }
    puts "pins: $placed placed in the order of $path"
}

if {[info exists pin_source]} {
    copy_pins $pin_source
} elseif {[info exists pin_order]} {
    set straps {}
    if {[info exists strap_pitch]} {
        source [file join [file dirname [info script]] straps.tcl]
        set straps [strap_plan $strap_pitch $strap_edge 0]
    }
    place_ordered_pins $pin_order $pin_spans $straps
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
