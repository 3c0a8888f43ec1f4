source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set ::clock_tree_built 1
read_db $layout/cts.odb
read_constraints $constraints
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# global route
# Signals stay on Metal2 to Metal5, as Metal1 holds the cell pins and rails and TopMetal1 the
# grid. Capacity is cut most on Metal2 and Metal3, where the pin escapes crowd, which keeps the
# detailed router out of long searches there. Metal3 keeps 60% and not half, since at half the
# channel above the single-port macro was over capacity and detailed routing takes seconds.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set start [clock seconds]
redirect_string_begin
global_route -guide_file $layout/route.guide -congestion_report_file $layout/congestion.rpt -verbose
set messages [redirect_string_end]
puts -nonewline $messages
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s*(\d+) /\s*(\d+)} $messages -> - - overflow]} {
    stop "global route gave no congestion report"
}
puts "global route: [expr {[clock seconds] - $start}] s, overflow $overflow"

# The trees and hold are checked again on the global routes, since the placement estimate
# prices the long trunks of the core tree higher than their routes.
estimate_parasitics -global_routing
set offsets [tree_offsets]
set setup_slack [worst_slack -max -corner slow]
set hold_slack [worst_slack -min]
puts [format "global route: setup WNS %.3f ns, hold WNS %.3f ns, reg_clk tree %+.3f ns slow, %+.3f ns fast" \
    $setup_slack $hold_slack {*}$offsets]
if {$setup_slack < 0 || $hold_slack < 0.05 || [worst_offset $offsets] > 0.05} {
    global_route -start_incremental
    balance_register_tree
    repair_timing -setup
    repair_timing -hold -hold_margin 0.1
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# antennas
set start [clock seconds]
repair_antennas sg13g2_antennanp
detailed_placement
global_connect
puts "antenna repair: [expr {[clock seconds] - $start}] s, [check_antennas] nets left on the global routes"

# detailed route
set start [clock seconds]
detailed_route -output_drc $layout/route_drc.rpt -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"

# Extraction drops the router's patches, so a layout that is changed after it is routed in
# detail once more, and the checks below run on that route.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set offsets [tree_offsets]
set hold_slack [worst_slack -min]
puts [format "detailed route: setup WNS %.3f ns, hold WNS %.3f ns, reg_clk tree %+.3f ns slow, %+.3f ns fast" \
    [worst_slack -max -corner slow] $hold_slack {*}$offsets]
if {$hold_slack < 0 || [worst_offset $offsets] > 0.05} {
    global_route -start_incremental
    balance_register_tree
    repair_timing -hold -hold_margin 0.05
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $layout/route_drc.rpt -verbose 1
}

# fill
# plain fill cells only, since the decap cells break the Metal1 spacing rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
if {[catch {check_placement -verbose -report_file_name $layout/route_placement_faults.rpt} message]} {
    stop "check_placement: $message"
}

# checks
set antennas [check_antennas -report_file $layout/antennas.rpt]
drt::check_drc -output_file $layout/final_drc.rpt
set handle [open $layout/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle

# Sign-off reads the DEF, and extraction drops the router's patches, so the views are written first.
write_db $layout/final.odb
write_def $layout/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $layout/final.v

# extracted timing
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set timing $layout/final_timing.txt
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format end > $timing
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $timing
report_checks -corner fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $timing

# enables of the clock gates, checked against the clock at the gate's own pin
set gate_enables {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]] {
    if {[get_property $pin lib_pin_name] eq "GATE"} { lappend gate_enables $pin }
}
set timing $layout/final_gate_timing.txt
report_checks -corner slow -path_delay max -to $gate_enables -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -format end > $timing
report_checks -corner slow -path_delay max -to $gate_enables -format full_clock_expanded -digits 3 >> $timing
report_checks -corner fast -path_delay min -to $gate_enables -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -format end >> $timing
report_checks -corner fast -path_delay min -to $gate_enables -format full_clock_expanded -digits 3 >> $timing

# clock report
write_clock_report $layout/final_clocks.txt

# summary
set cells 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set wire_length 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { set wire_length [expr {$wire_length + [$wire getLength]}] }
}
set lines [list \
    [format "setup WNS slow       %.3f ns" [worst_slack -max -corner slow]] \
    [format "setup TNS slow       %.3f ns" [total_negative_slack -max -corner slow]] \
    [format "hold WNS fast        %.3f ns" [worst_slack -min -corner fast]] \
    [format "hold TNS fast        %.3f ns" [total_negative_slack -min -corner fast]] \
    [format "hold WNS slow        %.3f ns" [worst_slack -min -corner slow]] \
    [format "overflow             %d" $overflow] \
    [format "router violations    %d" $violations] \
    [format "antenna violations   %d" $antennas] \
    [format "wire length          %.0f um" [expr {double($wire_length) / $dbu}]] \
    [format "cells                %d" $cells] \
    [format "cell area            %.0f um2" $cell_area] \
    [format "utilization          %.2f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]]
set handle [open $layout/final_summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
