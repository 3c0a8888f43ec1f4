source [file join [file dirname [info script]] setup.tcl]
read_db $layout/placed.odb
read_constraints $constraints
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# global route of the placed layout, before any tree, with the capacities of the route stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
redirect_string_begin
global_route -congestion_report_file $layout/placed_congestion.rpt -allow_congestion -verbose
set messages [redirect_string_end]
puts -nonewline $messages
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s*(\d+) /\s*(\d+)} $messages -> - - overflow]} {
    stop "global route gave no congestion report"
}

if {![regexp -line {Total wirelength: (\d+) um} $messages -> wire_length]} { stop "global route gave no wire length" }

# usage by layer, from the router's own table
set usage {}
foreach line [split $messages \n] {
    if {[regexp {^(Metal\d)\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+) /\s*(\d+) /\s*(\d+)} $line -> layer percent - - layer_overflow]} {
        lappend usage [format "usage %-6s %6.2f %%, overflow %d" $layer $percent $layer_overflow]
    }
}
if {![llength $usage]} { stop "global route gave no usage by layer" }

# density of cells in each channel and column, in the regions that the macros leave
proc density {left bottom right top} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap value [list $left $bottom $right $top] { expr {$value * $dbu} }] left bottom right top
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set box [$inst getBBox]
        set width [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
        set height [expr {min($top, [$box yMax]) - max($bottom, [$box yMin])}]
        if {$width > 0 && $height > 0} { set area [expr {$area + double($width) * $height}] }
    }
    return [expr {100.0 * $area / (($right - $left) * ($top - $bottom))}]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [[$inst getBBox] getBox] }
}
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
if {[info exists probe_regions]} {
    set regions {}
    foreach {name box} $probe_regions {
        lappend regions $name [lmap value $box offset [list $left $bottom $left $bottom] { expr {$value + $offset} }]
    }
} else {
    set upper [lsort -real -decreasing [lsort -unique [lmap box $macros { expr {double([$box yMin]) / $dbu} }]]]
    set lower [lsort -real -decreasing [lsort -unique [lmap box $macros { expr {double([$box yMax]) / $dbu} }]]]
    if {[llength $upper] < 3 || [llength $lower] < 3} { stop "the macros do not stand in three rows" }
    set lane_left [expr {[tcl::mathfunc::min {*}[lmap box $macros { expr {[$box yMin] >= [lindex $upper 1] * $dbu ? [$box xMin] : [continue]} }]] / double($dbu)}]
    set regions [list \
        "west column" [list $left $bottom $lane_left $top] \
        "lane channel" [list $lane_left [lindex $lower 1] $right [lindex $upper 0]] \
        "merged channel" [list $lane_left [lindex $lower 2] $right [lindex $upper 1]] \
        "south band" [list $lane_left $bottom $right [lindex $lower 2]]]
}
set lines {}
foreach {name box} $regions {
    lappend lines [format "density %-15s %6.2f %% (%.0f to %.0f um by %.0f to %.0f um)" $name [density {*}$box] \
        [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]]
}

# timing on the global routes, ideal clocks
estimate_parasitics -global_routing
set setup_slack [worst_slack -max -corner slow]
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format end > $layout/placed_route_timing.txt
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3 >> $layout/placed_route_timing.txt

set lines [concat [list [format "overflow             %d" $overflow]] $usage $lines \
    [list [format "setup WNS slow       %.3f ns" $setup_slack] \
          [format "wire length          %d um" $wire_length]]]
set handle [open $layout/placed_route.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
