set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out [expr {[info exists ::env(SYNTH_OUT)] ? $::env(SYNTH_OUT) : "build/synth"}]
file mkdir $out
set_thread_count [expr {[info exists ::env(TOOL_THREADS)] ? $::env(TOOL_THREADS) : 3}]

# design description
set handle [open [expr {[info exists ::env(SYNTH_DESIGN)] ? $::env(SYNTH_DESIGN) : "design.json"}]]
set design [read $handle]
close $handle
regexp {"macros"\s*:\s*\[([^\]]*)\]} $design -> listed
set macros [regexp -all -inline {[^"\s,]+} $listed]
if {![llength $macros]} { error "the design description names no macro" }

# libraries, macros last, each macro's view from the platform where it has one
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}

# Pads, delay and antenna cells, latches, three-state drivers and scan flops never come from
# synthesis. The clock gates of the RTL wrapper stay, with a warning, and no more are inferred.
set_dont_use -quiet {
    sg13g2_IOPad* sg13g2_lgcp* sg13g2_slgcp* sg13g2_dlygate* sg13g2_antennanp sg13g2_sighold
    sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_sdf* sg13g2_fill* sg13g2_decap*
}

# With SYNTH_CLOCK_GATING, registers that load under an enable get the wrapper's gate too, with
# at least SYNTH_CLOCK_GATE_MIN_BITS and at most SYNTH_CLOCK_GATE_MAX_BITS bits behind each.
set gating [expr {[info exists ::env(SYNTH_CLOCK_GATING)] && $::env(SYNTH_CLOCK_GATING)}]
if {$gating} {
    unset_dont_use sg13g2_slgcp_1
    set_clock_gating -cells sg13g2_slgcp_1 \
        -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS) -max_bits $::env(SYNTH_CLOCK_GATE_MAX_BITS)
}

# sources as the design description lists them
regexp {"top"\s*:\s*"([^"]+)"} $design -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> listed
read_rtl -top $top {*}[regexp -all -inline {[^"\s,]+} $listed]

# registers keep their names, values and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The units stay apart so that their cells can be counted and placed by name.
set_keep_hierarchy dispatcher lane merge statistics register_bank

read_sdc -read_dir /opt/signoff constraints/azimuthal_integrator_func.sdc

# The build times late paths with a derate 5 points over the sign-off one, to leave room for what
# placement and routing lose. The reports go back to the sign-off derate.
set_timing_derate -late -cell_delay -net_delay 1.10
synthesize -stages $out/stages
set_timing_derate -late -cell_delay -net_delay 1.05

write_netlist -flat -paths $out/$top.v
if {$gating} {
    write_hints $out/hints
}
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt

# cells per unit
set empty {cell 0 cell_area 0.0 macro 0 macro_area 0.0}
foreach unit {u_dispatcher u_merge u_statistics u_register_bank others total} {
    dict set tally $unit $empty
}
foreach cell [get_cells *] {
    set unit others
    regexp {^(u_dispatcher|g_lane\[\d+\]\.u_lane|u_merge|u_statistics|u_register_bank)[./]} [get_full_name $cell] -> unit
    if {![dict exists $tally $unit]} {
        dict set tally $unit $empty
    }
    set kind [expr {[get_property $cell is_macro] ? "macro" : "cell"}]
    foreach key [list $unit total] {
        dict set tally $key $kind [expr {[dict get $tally $key $kind] + 1}]
        dict set tally $key ${kind}_area [expr {[dict get $tally $key ${kind}_area] + [get_property $cell area]}]
    }
}
set lanes [lsort -dictionary [lsearch -all -inline [dict keys $tally] g_lane*]]
set handle [open $out/cells_per_unit.txt w]
puts $handle [format "%-20s %8s %12s %7s %12s" unit cells "cell um2" macros "macro um2"]
foreach unit [list u_dispatcher {*}$lanes u_merge u_statistics u_register_bank others total] {
    set row [dict get $tally $unit]
    puts $handle [format "%-20s %8d %12.1f %7d %12.1f" $unit \
        [dict get $row cell] [dict get $row cell_area] [dict get $row macro] [dict get $row macro_area]]
}
close $handle

# Timing at the slow corner. The estimate counts wires and repair as layout will make them;
# report_checks takes wire loads by fan-out alone and reads pessimistic on long paths.
set report $out/timing_slow.txt
report_estimate -path_count 4 > $report
report_wns -max >> $report
report_tns -max >> $report
report_checks -path_count 40 -format end >> $report
report_checks -path_count 5 >> $report

# accumulate loop of each lane, sum register back to itself
foreach lane $lanes {
    set sums [get_cells -quiet $lane*u_accumulator.sum_word*]
    report_checks -from $sums -to $sums >> $report
}

# macro reads
foreach macro [get_cells -filter "is_macro == 1" *] {
    report_checks -from $macro -format end >> $report
}
