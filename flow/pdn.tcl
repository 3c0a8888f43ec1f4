source [file join [file dirname [info script]] setup.tcl]
read_db $layout/floorplan.odb

# supply nets
# the array supply of the macros joins VDD, as the block has one supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# straps by strip of rows
# A release that sets strap_pitch places the straps from the floorplan. The rows are cut into
# strips by the macros and their halos, and each strip gets a VDD and a VSS strap within
# strap_edge of each of its ends, or one pair at its centre where it is too narrow for two. The
# straps of each net are then filled in evenly wherever two lie more than strap_pitch apart. Rows
# that end at a halo with no strap near that end carry their current along the whole unfed
# length, and the drop grows with its square.
proc strap_plan {pitch edge} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set left 0.0
    set right [expr {double([$core dx]) / $dbu}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set widths [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
        lappend boxes [list \
            [expr {double([$box xMin] - [lindex $widths 0] - [$core xMin]) / $dbu}] \
            [expr {double([$box yMin] - [lindex $widths 1] - [$core yMin]) / $dbu}] \
            [expr {double([$box xMax] + [lindex $widths 2] - [$core xMin]) / $dbu}] \
            [expr {double([$box yMax] + [lindex $widths 3] - [$core yMin]) / $dbu}]]
    }
    set levels [list 0.0 [expr {double([$core dy]) / $dbu}]]
    foreach box $boxes {
        lappend levels [lindex $box 1] [lindex $box 3]
    }
    set levels [lsort -real -unique $levels]
    # Straps of the two nets stand 6 um apart, centre to centre. The grid generator drops the
    # second strap of a pair that stands 5 um apart or less, without a message, so every planned
    # strap is looked for once the grid is built.
    set apart 6.0
    if {[info exists ::strap_apart]} { set apart $::strap_apart }
    set straps {}
    set pair [expr {$edge + $apart}]
    foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
        set middle [expr {($bottom + $top) / 2}]
        set blocked {}
        foreach box $boxes {
            if {[lindex $box 1] < $middle && $middle < [lindex $box 3]} {
                lappend blocked [list [lindex $box 0] [lindex $box 2]]
            }
        }
        set start $left
        foreach span [concat [lsort -real -index 0 $blocked] [list [list $right $right]]] {
            lassign $span from to
            if {$from - $start > 2 * $pair + 4} {
                lappend straps VDD [expr {$start + $edge}] VSS [expr {$start + $pair}]
                lappend straps VSS [expr {$from - $pair}] VDD [expr {$from - $edge}]
            } elseif {$from - $start > 2 * $edge} {
                set centre [expr {($start + $from) / 2}]
                lappend straps VDD [expr {$centre - $apart / 2}] VSS [expr {$centre + $apart / 2}]
            }
            set start [expr {max($start, $to)}]
        }
    }

    # one strap of a net where several strips ask for it within a strap's reach
    set placed {}
    foreach {net x} $straps {
        set x [expr {round($x * 100) / 100.0}]
        if {[lsearch -exact $placed [list $net $x]] < 0} { lappend placed [list $net $x] }
    }
    set kept {}
    foreach strap [lsort -real -index 1 $placed] {
        lassign $strap net x
        set clash 0
        foreach other $kept {
            lassign $other other_net other_x
            set distance [expr {abs($x - $other_x)}]
            if {($other_net eq $net && $distance < 2 * $edge) || ($other_net ne $net && $distance < $apart - 0.005)} {
                set clash 1
            }
        }
        if {!$clash} { lappend kept $strap }
    }

    # filled in where a net's straps stand more than the pitch apart, half a pitch from the
    # other net's
    set filled $kept
    foreach net {VDD VSS} {
        set positions [lsort -real [lmap strap $kept { expr {[lindex $strap 0] eq $net ? [lindex $strap 1] : [continue]} }]]
        foreach from [lrange $positions 0 end-1] to [lrange $positions 1 end] {
            set count [expr {int(ceil(($to - $from) / $pitch))}]
            for {set index 1} {$index < $count} {incr index} {
                set x [expr {round(($from + ($to - $from) * $index / $count) * 100) / 100.0}]
                foreach other $filled {
                    if {[lindex $other 0] ne $net && abs($x - [lindex $other 1]) < $apart - 0.005} {
                        set x [expr {[lindex $other 1] + ($x < [lindex $other 1] ? -$apart : $apart)}]
                    }
                }
                lappend filled [list $net $x]
            }
        }
    }
    set plan {}
    foreach strap [lsort -real -index 1 $filled] {
        lappend plan {*}$strap
        puts [format "strap: %s at %.2f um" {*}$strap]
    }
    foreach net {VDD VSS} {
        puts "straps: [llength [lsearch -all -exact $plan $net]] of $net"
    }
    return $plan
}

# core grid
# Metal1 and Metal5 both run horizontally, so the cell rails join the vertical TopMetal1 straps
# through a via stack at every crossing. the straps are the block's supply pins, since TopMetal2
# belongs to the chip. at 0.5 W/mm2 a rail of two rows draws 3.2 uA/um, and over the 200 um pitch
# of one net it drops 4.8 mV along Metal1 (0.31 ohm/um) and 11.3 mV in the 18 ohm stack at its
# strap, 1.4% of 1.2 V against 3% allowed. three or four straps of each net cross every macro
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
if {[info exists strap_pitch]} {
    set straps [strap_plan $strap_pitch $strap_edge]
    foreach {net offset} $straps {
        add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -nets $net -offset $offset -pitch 10000 -number_of_straps 1
    }
} else {
    add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 200 -offset 50
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macro grid
# horizontal Metal5 straps every 10 um cross the upright Metal4 supply pins of the macros, so two
# or more VDD straps fall on the periphery supply, which covers only 39 to 47 um at the pin edge
define_pdn_grid -name macros -macro -cells [join $macro_masters |] -voltage_domains CORE
add_pdn_stripe -grid macros -layer Metal5 -width 2 -pitch 20 -offset 5
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# every planned strap is in the grid
if {[info exists straps]} {
    set block [ord::get_db_block]
    set core_left [[$block getCoreArea] xMin]
    set dbu [$block getDbUnitsPerMicron]
    foreach {net offset} $straps {
        set found 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
                set centre [expr {double([$wire xMin] + [$wire xMax]) / 2 - $core_left}]
                if {abs($centre - $offset * $dbu) < 0.02 * $dbu} { set found 1 }
            }
        }
        if {!$found} { stop "the $net strap planned at $offset um is not in the grid" }
    }
    puts "straps: all [expr {[llength $straps] / 2}] planned straps are in the grid"
}

# every shape and supply pin of each net must reach the straps
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $layout/pdn_$net.rpt} message]} {
        stop "$net grid: $message"
    }
}

write_db $layout/pdn.odb
write_def $layout/pdn.def
