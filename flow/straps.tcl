# straps by strip of rows
# A release that sets strap_pitch places the straps from the floorplan. The rows are cut into
# strips by the macros and their halos, and each strip gets a VDD and a VSS strap within
# strap_edge of each of its ends, or one pair at its centre where it is too narrow for two. The
# straps of each net are then filled in evenly wherever two lie more than strap_pitch apart. Rows
# that end at a halo with no strap near that end carry their current along the whole unfed
# length, and the drop grows with its square.
proc strap_plan {pitch edge {report 1}} {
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
        if {$report} { puts [format "strap: %s at %.2f um" {*}$strap] }
    }
    if {$report} {
        foreach net {VDD VSS} {
            puts "straps: [llength [lsearch -all -exact $plan $net]] of $net"
        }
    }
    return $plan
}
