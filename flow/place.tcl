source [file join [file dirname [info script]] setup.tcl]
read_db $layout/pdn.odb
read_constraints $constraints
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# macros legal
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [[$inst getBBox] getBox]
    if {[$inst getOrient] ni {R0 MX}} { stop "$name is turned [$inst getOrient]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { stop "$name is not fixed" }
    if {![$core contains $box]} { stop "$name lies outside the core" }
    foreach value [list [$box xMin] [$box yMin]] {
        if {$value % 5} { stop "$name is off the 5 nm manufacturing grid" }
    }
    foreach other $macros {
        if {[$box overlaps [[$other getBBox] getBox]] && [[$box intersect [[$other getBBox] getBox]] area] > 0} {
            stop "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# supplies connected
proc check_supplies {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { stop "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} { stop "$net grid: $message" }
    }
}
check_supplies

# constraints reach every endpoint
redirect_string_begin
check_setup -verbose
set messages [redirect_string_end]
puts -nonewline $messages
if {[regexp -nocase {warning|error} $messages]} { stop "check_setup found gaps in $constraints" }

# global placement
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set start [clock seconds]
global_placement -timing_driven -density 0.65
puts "global placement: [expr {[clock seconds] - $start}] s"

# a release with spare cells places them now, before the chains are stitched
if {[info exists spare_rows]} { source [file join [file dirname [info script]] spares.tcl] }

source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

# repair and legalization
# the scan ports are released from case analysis for the port buffers and the repair, which would
# else leave their nets unbuffered, and are held at 0 again after it as in the functional constraints
set start [clock seconds]
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# buffers that drive nothing
# Repair can leave a buffer or inverter whose loads it has moved elsewhere. It is removed, and so
# is a chain of them that then drives nothing. Spare cells drive nothing on purpose and stay.
set removed {}
set found 1
while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
        if {[info exists spare_prefix] && [string match $spare_prefix* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} continue
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
            if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
                odb::dbNet_destroy $net
            }
            set found 1
            break
        }
    }
}
puts "unloaded buffers removed: [llength $removed] [join $removed {, }]"

global_connect
detailed_placement
puts "repair and legalization: [expr {[clock seconds] - $start}] s"
if {[catch {check_placement -verbose -report_file_name $layout/placement_faults.rpt} message]} {
    stop "check_placement: $message"
}
check_supplies

# timing at the slow corner, hold at the fast one
estimate_parasitics -placement
set timing $layout/placed_timing.txt
set setup_wns [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
set hold_wns [worst_slack -min -corner fast]
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format end > $timing
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3 >> $timing
report_checks -corner fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $timing

# accumulate loop of each lane
set loops {}
foreach inst [$block getInsts] {
    if {[regexp {^g_lane\\?\[(\d+)\\?\][./]u_lane[./]u_accumulator[./]sum_word} [$inst getName] -> lane]} {
        dict lappend loops $lane [$inst getName]
    }
}
if {[dict size $loops] == 0} { stop "no sum registers found for the accumulate loop report" }
set loop_slacks {}
foreach lane [lsort -integer [dict keys $loops]] {
    set registers [get_cells [dict get $loops $lane]]
    set paths [find_timing_paths -from $registers -to $registers -path_delay max -corner slow -sort_by_slack]
    if {[llength $paths] == 0} { stop "lane $lane has no timed accumulate loop" }
    dict set loop_slacks $lane [get_property [lindex $paths 0] slack]
    set handle [open $timing a]
    puts $handle "\naccumulate loop, lane $lane"
    close $handle
    report_checks -from $registers -to $registers -corner slow -path_delay max -digits 3 >> $timing
}

# summary
set cells 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set lines [list \
    [format "cells                %d" $cells] \
    [format "cell area            %.0f um2" $cell_area] \
    [format "macro area           %.0f um2" $macro_area] \
    [format "core                 %s x %s um" [um [$core dx]] [um [$core dy]]] \
    [format "utilization          %.2f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
    [format "setup WNS slow       %.3f ns" $setup_wns] \
    [format "setup TNS slow       %.3f ns" $setup_tns]]
dict for {lane slack} $loop_slacks {
    lappend lines [format "loop slack lane %d    %.3f ns" $lane $slack]
}
lappend lines [format "hold WNS fast        %.3f ns" $hold_wns]
set handle [open $layout/placed_summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

write_db $layout/placed.odb
write_def $layout/placed.def
write_verilog $layout/placed.v
