set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top azimuthal_integrator
set macro_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
if {[info exists ::env(MACRO_MASTERS)] && $::env(MACRO_MASTERS) ne ""} { set macro_masters $::env(MACRO_MASTERS) }
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/views"}]
set report $::env(LOOP_REPORT)

proc stop {message} {
    puts "LOOP SLACK FAILED: $message"
    exit 1
}

# one corner in a session of its own, as sign-off times it
# Cells take the platform's Liberty, which sign-off times with, and macros the kit's, because the
# platform's copy of the single-port view gives a capacitance limit as a string.
set corners {
    slow {name slow_1p08V_125C macros slow_1p08V_125C}
    fast {name fast_1p32V_m40C macros fast_1p32V_m55C}
}
set corner $::env(LOOP_CORNER)
if {![dict exists $corners $corner]} { stop "unknown corner $corner" }
set libraries [dict get $corners $corner]
read_liberty $platform/lib/sg13g2_stdcell_[dict get $libraries name].lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $libraries macros].lib
}
set spef $views/${top}_[dict get $libraries name].spef
read_db $::env(VIEWS_DB)
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/${top}_func.sdc
read_spef $spef

# sum registers of each lane
set register sum_word
if {[info exists ::env(LOOP_REGISTER)]} { set register $::env(LOOP_REGISTER) }
set pattern [format {^g_lane\\?\[(\d+)\\?\][./]u_lane[./]u_accumulator[./]%s\\?\[} $register]
set loops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName] -> lane]} {
        dict lappend loops $lane [$inst getName]
    }
}
if {[dict size $loops] == 0} { stop "no $register registers found in any lane" }

# worst loop path of each lane against the block
# The loop ends at the functional data pins, since the scan chains also join these registers
# from output to scan input and are timed in this mode too.
set lines {}
set worst_loop inf
close [open $report w]
foreach lane [lsort -integer [dict keys $loops]] {
    set registers [get_cells [dict get $loops $lane]]
    set data_pins [get_pins [lmap name [dict get $loops $lane] { string cat $name /D }]]
    set paths [find_timing_paths -from $registers -to $data_pins -path_delay max]
    if {[llength $paths] == 0} { stop "no accumulate loop path from $register to $register in lane $lane at the $corner corner" }
    set slack [get_property [lindex $paths 0] slack]
    set worst_loop [expr {min($worst_loop, $slack)}]
    lappend lines [format "%-6s %-12s %.3f" $corner "lane $lane" $slack]
    set handle [open $report a]
    puts $handle "accumulate loop, lane $lane, $corner corner"
    close $handle
    report_checks -from $registers -to $data_pins -path_delay max -format full_clock -digits 3 >> $report
}
lappend lines [format "%-6s %-12s %.3f" $corner "loop worst" $worst_loop]
lappend lines [format "%-6s %-12s %.3f" $corner "block worst" [worst_slack -max]]
set handle [open $views/loop_slack_$corner.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
