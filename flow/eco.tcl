source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set ::clock_tree_built 1
set start_db $::env(ECO_START)
set changes $::env(ECO_CHANGES)
read_db $start_db
read_constraints $constraints
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# netlist change
set new_cells {}
set touched {}
proc eco_cell {name master x y} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} { stop "$name of $master could not be made" }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend ::new_cells $cell
}

proc eco_connect {name pin net_name} {
    set cell [$::block findInst $name]
    if {$cell eq "NULL"} { stop "no cell $name" }
    set iterm [$cell findITerm $pin]
    if {$iterm eq "NULL"} { stop "$name has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} {
        dict set ::touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $net_name] }
    $iterm connect $net
    dict set ::touched $net_name 1
}

proc eco_remove {name} {
    set cell [$::block findInst $name]
    if {$cell eq "NULL"} { stop "no cell $name" }
    foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set ::touched [[$iterm getNet] getName] 1 }
    }
    odb::dbInst_destroy $cell
}

source $changes
puts "netlist change: [llength $new_cells] cells added, [dict size $touched] nets touched"

# placement in free sites
# The fillers near each new cell make room for it, and every cell of the layout is locked, so
# that legalization moves only the new cells. Fillers that the new cells leave free come back
# under their own names and places.
set window [expr {15 * $dbu}]
set fillers {}
foreach cell [$block getInsts] {
    if {![string match sg13g2_fill_* [[$cell getMaster] getName]]} continue
    set box [$cell getBBox]
    foreach new_cell $new_cells {
        lassign [$new_cell getLocation] x y
        if {[$box xMax] > $x - $window && [$box xMin] < $x + $window &&
            [$box yMax] > $y - $window && [$box yMin] < $y + $window} {
            lappend fillers [list [$cell getName] [[$cell getMaster] getName] {*}[$cell getLocation] [$cell getOrient]]
            odb::dbInst_destroy $cell
            break
        }
    }
}
set locked {}
foreach cell [$block getInsts] {
    if {$cell in $new_cells || [$cell getPlacementStatus] ne "PLACED"} continue
    $cell setPlacementStatus LOCKED
    lappend locked $cell
}
detailed_placement
foreach cell $locked { $cell setPlacementStatus PLACED }

set restored 0
set removed_fillers {}
foreach filler $fillers {
    lassign $filler name master x y orient
    set width [[$db findMaster $master] getWidth]
    set height [[$db findMaster $master] getHeight]
    set free 1
    foreach new_cell $new_cells {
        set box [$new_cell getBBox]
        if {[$box xMax] > $x && [$box xMin] < $x + $width && [$box yMax] > $y && [$box yMin] < $y + $height} {
            set free 0
            break
        }
    }
    if {$free} {
        set cell [odb::dbInst_create $block [$db findMaster $master] $name]
        $cell setOrient $orient
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr restored
    } else {
        lappend removed_fillers $name
    }
}
filler_placement -prefix eco_filler_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
if {[catch {check_placement -verbose -report_file_name $layout/eco_placement_faults.rpt} message]} {
    stop "check_placement: $message"
}
set handle [open $layout/eco_placement.txt w]
foreach cell $new_cells {
    lassign [$cell getLocation] x y
    puts $handle [format "%-64s %-18s (%.2f, %.2f)" [$cell getName] [[$cell getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $handle "fillers removed: [join $removed_fillers]"
close $handle
puts "eco placement: [llength $new_cells] cells placed, [llength $removed_fillers] fillers removed, $restored put back"
write_db $layout/eco_placed.odb

# incremental route
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set start [clock seconds]
global_route -end_incremental
puts "global route: [expr {[clock seconds] - $start}] s"
set start [clock seconds]
detailed_route -output_drc $layout/route_drc.rpt -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"

# checks
set antennas [check_antennas -report_file $layout/antennas.rpt]
drt::check_drc -output_file $layout/final_drc.rpt
set handle [open $layout/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle

write_db $layout/final.odb
write_def $layout/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $layout/final.v

# extracted timing of the paths through the new cells
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set new_pins [get_pins -of_objects [get_cells [lmap cell $new_cells { $cell getName }]]]
set timing $layout/eco_timing.txt
report_checks -corner slow -path_delay max -through $new_pins -group_path_count 5 -endpoint_path_count 1 -digits 3 > $timing
report_checks -corner fast -path_delay min -through $new_pins -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $timing
report_checks -corner slow -path_delay max -to [get_ports {m_prof_tdata[61] m_prof_tdata[62] m_prof_tdata[63]}] -digits 3 >> $timing
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $timing
report_checks -corner fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $timing

set lines [list \
    [format "setup WNS slow       %.3f ns" [worst_slack -max -corner slow]] \
    [format "hold WNS fast        %.3f ns" [worst_slack -min -corner fast]] \
    [format "hold WNS slow        %.3f ns" [worst_slack -min -corner slow]] \
    [format "router violations    %d" $violations] \
    [format "antenna violations   %d" $antennas] \
    [format "cells added          %d" [llength $new_cells]] \
    [format "fillers removed      %d" [llength $removed_fillers]] \
    [format "nets rerouted        %d" [dict size $touched]]]
set handle [open $layout/final_summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
