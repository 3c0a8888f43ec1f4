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

source [file join [file dirname [info script]] straps.tcl]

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
