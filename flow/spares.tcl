# Spare cells for metal-only fixes, placed after global placement and before the scan chains are
# stitched, so that the logic is placed without them and the spare flip-flops join the chains.
# A release sets spare_rows (the cells of an island, row by row), spare_reach, spare_max_islands,
# spare_cells_per_island, spare_regions and spare_register_clock, and may set spare_keep_out,
# spare_register_islands and spare_tie_fanout. flow/place.tcl sources this file only where
# spare_rows is set.
#
# Every spare gate input is tied to a tie cell of its island, and every gate output is left open,
# as is an antenna diode's pin. Each spare flip-flop takes its D from a tie low and its reset pin
# from a tie high, as the design's own flip-flops reset through their D, its clock from the clock
# port (reg_clk in the islands nearest the register bank's registers, core_clk elsewhere), and
# scan_en. Stitching then puts it into the nearest chain. The gates and ties are kept from every
# later repair by dont_touch. The flip-flops are not, since the tree builder stops on a dont_touch
# sink, and the spare check holds their cells and places instead. Every spare is FIXED where the
# plan puts it.

set spare_prefix spare_
if {![info exists spare_tie_fanout]} { set spare_tie_fanout 8 }
set spare_plan $layout/spare_plan.tsv

proc spare_stop {message} { stop "spares: $message" }

# the clock port of a flip-flop, behind buffers and clock gates
proc spare_clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set gate [$driver getInst]
        if {[$gate findITerm CLK] ne "NULL"} {
            set net [[$gate findITerm CLK] getNet]
        } elseif {[$gate findITerm A] ne "NULL"} {
            set net [[$gate findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# rows, places that no island may take, logic cells
set work $layout/spares
file mkdir $work
set handle [open $work/rows.tsv w]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    puts $handle "$y $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] [$site getHeight]"
    set site_width [$site getWidth]
}
close $handle
# Each box has a last column of 1 where no logic cell may stay either: macros with their halos,
# whole blockages and obstructions. Partial blockages hold logic, but the placer holds fixed cells
# out of them.
set halo [expr {5 * $dbu}]
set handle [open $work/blocked.tsv w]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $handle "[expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] 1"
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $handle "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {[$blockage getMaxDensity] > 0 ? 0 : 1}]"
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $handle "[$box xMin] [$box yMin] [$box xMax] [$box yMax] 1"
}
if {[info exists spare_keep_out]} {
    foreach {x0 y0 x1 y1} $spare_keep_out {
        puts $handle "[expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] 0"
    }
}
close $handle
# The pins stand for the port buffers, which are placed beside them after this stage.
set handle [open $work/cells.tsv w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $handle "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set box [$port getBBox]
    puts $handle "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
}
close $handle
set handle [open $work/regions.tsv w]
foreach {name box} $spare_regions { puts $handle "$name $box" }
close $handle

# island width: the widest row
set island_width 0
foreach row_cells $spare_rows {
    set width 0
    foreach cell $row_cells {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} { spare_stop "no cell $cell" }
        incr width [$master getWidth]
    }
    if {$width > $island_width} { set island_width $width }
}

# A release that keeps an earlier release's islands names its plan in spare_islands.
if {[info exists spare_islands]} {
    file copy -force $spare_islands $work/islands.tsv
    puts "spare plan: islands of $spare_islands"
} elseif {[catch {exec python3 [file join [file dirname [info script]] .. scripts spare_plan.py] \
        --rows $work/rows.tsv --blocked $work/blocked.tsv --cells $work/cells.tsv --regions $work/regions.tsv \
        --dbu $dbu --site $site_width --width [expr {double($island_width) / $dbu}] \
        --island-rows [llength $spare_rows] --reach $spare_reach --max-islands $spare_max_islands \
        --cells-per-island $spare_cells_per_island --out $work/islands.tsv} output]} {
    puts $output
    spare_stop "the island plan failed"
} else {
    puts $output
}

set clock_nets [dict create core_clk [[$block findBTerm core_clk] getNet] reg_clk [[$block findBTerm reg_clk] getNet]]
set register_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    if {[spare_clock_port $inst] eq $spare_register_clock} { lappend register_flops [$inst getLocation] }
}
if {[llength $register_flops] == 0} { spare_stop "no flip-flop on $spare_register_clock" }

# the islands that serve the register bank: nearest the mean place of the reg_clk flip-flops
set islands {}
set handle [open $work/islands.tsv]
foreach line [split [string trim [read $handle]] \n] {
    if {[string match #* $line]} continue
    lassign $line number region x y
    lappend islands [list $number $region $x $y]
}
close $handle
if {[llength $islands] == 0} { spare_stop "the plan has no island" }
set sx 0; set sy 0; set count 0
foreach place $register_flops {
    set sx [expr {$sx + [lindex $place 0]}]; set sy [expr {$sy + [lindex $place 1]}]; incr count
}
set ranked {}
foreach island $islands {
    lassign $island number region x y
    lappend ranked [list $number [expr {abs($x - $sx / $count) + abs($y - $sy / $count)}]]
}
if {![info exists spare_register_islands]} { set spare_register_islands 1 }
set register_islands [lmap entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$spare_register_islands - 1}]] {
    lindex $entry 0
}]

# the islands
set scan_enable [[$block findBTerm scan_en] getNet]
set plan [open $spare_plan w]
puts $plan "# island region instance cell x_um y_um orientation clock tie_of_each_input"
set dont_touch_cells {}
set dont_touch_nets {}
set made 0
foreach island $islands {
    lassign $island number region x0 y0
    set tag [format %02d $number]
    set clock [expr {$number in $register_islands ? $spare_register_clock : "core_clk"}]
    set y $y0
    set kinds {}
    set members {}
    foreach row_cells $spare_rows {
        set row ""
        foreach candidate [$block getRows] {
            lassign [$candidate getOrigin] rx ry
            if {$ry == $y && $rx <= $x0 && $x0 + $island_width <= $rx + [$candidate getSiteCount] * [$candidate getSpacing]} {
                set row $candidate
                break
            }
        }
        if {$row eq ""} { spare_stop "island $tag has no row at [expr {double($y) / $dbu}] um" }
        set x $x0
        foreach cell $row_cells {
            set master [[ord::get_db] findMaster $cell]
            set kind [regsub {^sg13g2_} $cell ""]
            set index [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
            dict set kinds $kind [expr {$index + 1}]
            set inst [odb::dbInst_create $block $master "${spare_prefix}${tag}_${kind}_$index"]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend members $inst
            incr x [$master getWidth]
            incr made
        }
        incr y [[$row getSite] getHeight]
    }

    # ties, then every input in turn on the next tie with room
    set ties {}
    foreach inst $members {
        set cell [[$inst getMaster] getName]
        if {$cell eq "sg13g2_tielo"} { lappend ties [list $inst L_LO] }
    }
    foreach inst $members {
        set cell [[$inst getMaster] getName]
        if {$cell eq "sg13g2_tiehi"} { lappend ties [list $inst L_HI] }
    }
    if {[llength $ties] == 0} { spare_stop "island $tag has no tie cell" }
    set tie_nets {}
    foreach tie $ties {
        lassign $tie inst pin
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        [$inst findITerm $pin] connect $net
        lappend tie_nets $net
        lappend dont_touch_nets [$net getName]
    }
    # A flip-flop's D takes the first tie low and its reset pin the first tie high, as the design's
    # own flip-flops reset through their D; every other input takes the ties in turn.
    set low [lsearch -exact -index 1 $ties L_LO]
    set high [lsearch -exact -index 1 $ties L_HI]
    if {$low < 0 || $high < 0} { spare_stop "island $tag lacks a tie low or a tie high" }
    set loads [lrepeat [llength $tie_nets] 0]
    set inputs {}
    foreach inst $members {
        if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
        if {[$inst findITerm SCD] ne "NULL"} {
            [$inst findITerm D] connect [lindex $tie_nets $low]
            lset loads $low [expr {[lindex $loads $low] + 1}]
            [$inst findITerm RESET_B] connect [lindex $tie_nets $high]
            lset loads $high [expr {[lindex $loads $high] + 1}]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
    }
    foreach iterm $inputs {
        set slot [lsearch -exact $loads [tcl::mathfunc::min {*}$loads]]
        $iterm connect [lindex $tie_nets $slot]
        lset loads $slot [expr {[lindex $loads $slot] + 1}]
    }
    if {[tcl::mathfunc::max {*}$loads] > $spare_tie_fanout} {
        spare_stop "island $tag puts [tcl::mathfunc::max {*}$loads] inputs on a tie, more than $spare_tie_fanout"
    }

    # flip-flops on the island's clock and scan enable
    foreach inst $members {
        if {[$inst findITerm SCD] eq "NULL"} continue
        [$inst findITerm CLK] connect [dict get $clock_nets $clock]
        [$inst findITerm SCE] connect $scan_enable
    }

    foreach inst $members {
        set cell [[$inst getMaster] getName]
        set ties_of_inputs {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[lsearch -exact [lmap n $tie_nets { $n getName }] [$net getName]] >= 0} {
                lappend ties_of_inputs "[[$iterm getMTerm] getName]=[$net getName]"
            }
        }
        lassign [$inst getLocation] ix iy
        set inst_clock [expr {[$inst findITerm SCD] ne "NULL" ? $clock : "-"}]
        puts $plan [format "%s %s %s %s %.3f %.3f %s %s %s" $tag $region [$inst getName] $cell \
            [expr {double($ix) / $dbu}] [expr {double($iy) / $dbu}] [$inst getOrient] $inst_clock \
            [expr {[llength $ties_of_inputs] ? [join $ties_of_inputs ,] : "-"}]]
        if {[$inst findITerm SCD] eq "NULL"} { lappend dont_touch_cells [$inst getName] }
    }
}
close $plan
set_dont_touch [get_cells $dont_touch_cells]
set_dont_touch [get_nets $dont_touch_nets]
puts "spares: [llength $islands] islands, $made cells, islands [join $register_islands {, }] on $spare_register_clock, plan in $spare_plan"
