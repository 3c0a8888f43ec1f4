source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints $constraints
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# the base as it was
set base {}
foreach inst [$block getInsts] {
    dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set old_length {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { dict set old_length [$net getName] [[$net getWire] getLength] }
}

global_route -start_incremental

# rewiring
set touched {}
proc metal_connect {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { stop "no cell $inst_name" }
    if {![string match spare_* $inst_name] && [$inst findITerm $pin] ne "NULL" &&
        [[$inst findITerm $pin] getIoType] eq "OUTPUT"} {
        stop "$inst_name/$pin: only a spare's output may take a new net"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { stop "$inst_name has no pin $pin" }

    # spares and their ties are dont_touch, which refuses a new connection
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend ::kept_cells $inst
    }
    if {[$iterm getNet] ne "NULL"} {
        set old [$iterm getNet]
        dict set ::touched [$old getName] 1
        if {[$old isDoNotTouch]} {
            $old setDoNotTouch 0
            lappend ::kept_nets $old
        }
        $iterm disconnect
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $net_name] }
    $iterm connect $net
    dict set ::touched $net_name 1
}
set kept_cells {}
set kept_nets {}

# the net on a pin of the base, for a change file that names existing signals by their drivers
proc metal_net {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { stop "no cell $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { stop "$inst_name/$pin is on no net" }
    return [[$iterm getNet] getName]
}

if {[info exists ::env(ECO_CHANGES)] && $::env(ECO_CHANGES) ne ""} {
    source $::env(ECO_CHANGES)
    set watched [dict keys $touched]
} else {
    # the island of the band nearest its middle
    set band_x [expr {(188.64 + 2325.12) / 2 * $dbu}]
    set band_y [expr {(827.63 + 1168.21) / 2 * $dbu}]
    set island ""
    set best 0
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_inv_2_0$} [$inst getName] -> number]} continue
        lassign [$inst getLocation] x y
        if {$y < 827.63 * $dbu || $y > 1168.21 * $dbu} continue
        set distance [expr {abs($x - $band_x) + abs($y - $band_y)}]
        if {$island eq "" || $distance < $best} { set island $number; set best $distance }
    }
    if {$island eq ""} { stop "no island in the lane band" }
    set first [$block findInst spare_${island}_inv_2_0]
    set second [$block findInst spare_${island}_inv_2_1]
    lassign [$first getLocation] ix iy

    # a two-pin data net of logic cells within 40 um of the island, with the most setup slack
    estimate_parasitics -placement
    set chosen ""
    set chosen_slack 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
        if {[string match spare_* [$net getName]] || [string match clknet* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set near 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} { set near 0; break }
            lassign [$inst getLocation] x y
            if {abs($x - $ix) + abs($y - $iy) > 40 * $dbu} { set near 0; break }
        }
        if {!$near} continue
        set load ""
        foreach iterm [$net getITerms] { if {$iterm ne $driver} { set load $iterm } }
        if {[[$load getMTerm] getSigType] eq "CLOCK" || [[$load getMTerm] getName] in {SCD SCE CLK RESET_B}} continue
        set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack eq ""} continue
        if {$chosen eq "" || $slack > $chosen_slack} { set chosen $net; set chosen_slack $slack }
    }
    if {$chosen eq ""} { stop "no two-pin net near island $island" }
    set net_name [$chosen getName]
    set load ""
    foreach iterm [$chosen getITerms] { if {$iterm ne [$chosen getFirstOutput]} { set load $iterm } }
    set load_inst [[$load getInst] getName]
    set load_pin [[$load getMTerm] getName]
    puts [format "metal change: island %s, net %s to %s/%s, %.3f ns of setup slack before" \
        $island $net_name $load_inst $load_pin $chosen_slack]

    metal_connect spare_${island}_inv_2_0 A $net_name
    metal_connect spare_${island}_inv_2_0 Y metal_eco_${island}_0
    metal_connect spare_${island}_inv_2_1 A metal_eco_${island}_0
    metal_connect spare_${island}_inv_2_1 Y metal_eco_${island}_1
    metal_connect $load_inst $load_pin metal_eco_${island}_1
    set watched [list $net_name metal_eco_${island}_0 metal_eco_${island}_1]
}
foreach object [concat $kept_cells $kept_nets] { $object setDoNotTouch 1 }
puts "metal change: [dict size $touched] nets touched"

# the base must stand as it was
set cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base $name]} { stop "cell $name is new" }
    if {[dict get $base $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        stop "cell $name changed"
    }
    incr cells
}
if {$cells != [dict size $base]} { stop "[expr {[dict size $base] - $cells}] cells are gone" }

# metal route
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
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

# wire of the touched nets, and the timing through them
set handle [open $layout/metal_eco.txt w]
set added 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set length [expr {$net ne "NULL" && [$net getWire] ne "NULL" ? [[$net getWire] getLength] : 0}]
    set before [expr {[dict exists $old_length $name] ? [dict get $old_length $name] : 0}]
    set added [expr {$added + $length - $before}]
    puts $handle [format "%-48s %9.1f um, %9.1f um before" $name [expr {double($length) / $dbu}] [expr {double($before) / $dbu}]]
}
puts $handle [format "wire added %.1f um" [expr {double($added) / $dbu}]]
close $handle
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set pins [get_pins -of_objects [get_nets $watched]]
set timing $layout/metal_eco_timing.txt
report_checks -corner slow -path_delay max -through $pins -digits 3 > $timing
report_checks -corner fast -path_delay min -through $pins -digits 3 >> $timing
set setup [get_property [lindex [find_timing_paths -through $pins -path_delay max -corner slow] 0] slack]
set hold [get_property [lindex [find_timing_paths -through $pins -path_delay min -corner fast] 0] slack]

set lines [list \
    [format "slack through the change, setup slow  %.3f ns" $setup] \
    [format "slack through the change, hold fast   %.3f ns" $hold] \
    [format "setup WNS slow       %.3f ns" [worst_slack -max -corner slow]] \
    [format "hold WNS fast        %.3f ns" [worst_slack -min -corner fast]] \
    [format "router violations    %d" $violations] \
    [format "antenna violations   %d" $antennas] \
    [format "nets rerouted        %d" [dict size $touched]] \
    [format "wire added           %.1f um" [expr {double($added) / $dbu}]]]
set handle [open $layout/final_summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
