set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top azimuthal_integrator
set macro_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
if {[info exists ::env(MACRO_MASTERS)] && $::env(MACRO_MASTERS) ne ""} { set macro_masters $::env(MACRO_MASTERS) }

proc stop {message} {
    puts "STATUS PATHS FAILED: $message"
    exit 1
}

set corners {
    slow {name slow_1p08V_125C macros slow_1p08V_125C}
    fast {name fast_1p32V_m40C macros fast_1p32V_m55C}
}
foreach variable {STATUS_DB STATUS_SPEF STATUS_CORNER STATUS_REPORT STATUS_FLOPS STATUS_WIRES} {
    if {![info exists ::env($variable)]} { stop "$variable is not set" }
}
set corner $::env(STATUS_CORNER)
if {![dict exists $corners $corner]} { stop "unknown corner $corner" }
set libraries [dict get $corners $corner]

read_liberty $platform/lib/sg13g2_stdcell_[dict get $libraries name].lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $libraries macros].lib
}
read_db $::env(STATUS_DB)
set ::clock_tree_built 1
read_sdc constraints/${top}_func.sdc
read_spef $::env(STATUS_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc flop_pins {names pin} {
    set pins {}
    foreach name $names {
        set found [get_pins -quiet [string map {[ \\[ ] \\]} $name]/$pin]
        if {[llength $found] != 1} { stop "no pin $name/$pin" }
        lappend pins $found
    }
    return $pins
}

# ends of the new paths
lassign $::env(STATUS_FLOPS) seen profile last
set status [list $seen $profile $last]
set beat {u_statistics.u_profile_output.m_prof_tvalid$_SDFFE_PP0P_ u_statistics.u_profile_output.out_last$_SDFFE_PP0P_
    u_statistics.u_profile_output.out_data[59]$_DFFE_PP_}
set words {}
foreach bit {0 1 2 3 4 5} { lappend words "u_register_bank.read_word\[$bit\]\$_DFFE_PP_" }
set read {u_register_bank.s_axil_rdata[0]$_DFFE_PP_ u_register_bank.s_axil_rdata[1]$_DFFE_PP_}
set reset {u_core_reset.synced_n$_DFF_P_}

set groups [list \
    "profile registers to status" [concat [flop_pins $beat CLK] [get_ports m_prof_tready]] [flop_pins $status D] \
    "core reset to status" [flop_pins $reset CLK] [flop_pins $status D] \
    "status to status" [flop_pins $status CLK] [flop_pins $status D] \
    "status to s_axil_rdata" [flop_pins [list $seen $last] CLK] [flop_pins $read D] \
    "read_word to s_axil_rdata" [flop_pins $words CLK] [flop_pins $read D]]

# the worst setup and hold path of each group, each of which must have both
set format "%-28s %9s %9s  %s"
set lines [list "new paths at the $corner corner" [format $format group setup hold "worst setup path"]]
set full {}
foreach {name from to} $groups {
    set setup [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    set hold [find_timing_paths -from $from -to $to -path_delay min -group_path_count 1]
    if {[llength $setup] == 0 || [llength $hold] == 0} { stop "no path in the group $name" }
    set setup [lindex $setup 0]
    set hold [lindex $hold 0]
    lappend lines [format "%-28s %9.3f %9.3f  %s -> %s" $name [get_property $setup slack] [get_property $hold slack] \
        [get_full_name [get_property $setup startpoint]] [get_full_name [get_property $setup endpoint]]]
    lappend full $name [get_property $setup startpoint] [get_property $setup endpoint] \
        [get_property $hold startpoint] [get_property $hold endpoint]
}

# the long wires to the register bank: length, driver, slew at the far end and setup slack
lappend lines "" [format "%-20s %9s %-18s %9s %9s" wire "length um" driver "slew ns" "setup ns"]
foreach name $::env(STATUS_WIRES) {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { stop "no routed net $name" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { stop "net $name has no driver" }
    set slew 0
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set path [lindex [find_timing_paths -through [get_nets $name] -path_delay max -group_path_count 1] 0]
    if {$path eq ""} { stop "no path through $name" }
    lappend lines [format "%-20s %9.1f %-18s %9.3f %9.3f" $name [expr {double([[$net getWire] getLength]) / $dbu}] \
        [[[$driver getInst] getMaster] getName] $slew [get_property $path slack]]
}

set handle [open $::env(STATUS_REPORT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

set handle [open $::env(STATUS_REPORT).paths w]
close $handle
foreach {name setup_start setup_end hold_start hold_end} $full {
    set handle [open $::env(STATUS_REPORT).paths a]
    puts $handle "== $name"
    close $handle
    report_checks -from $setup_start -to $setup_end -path_delay max -digits 3 >> $::env(STATUS_REPORT).paths
    report_checks -from $hold_start -to $hold_end -path_delay min -digits 3 >> $::env(STATUS_REPORT).paths
}
