# Endpoints near or below zero slack, by class of path, at one corner in a session of its own as
# sign-off times it: count, worst slack, the worst path's ends and the clock arrivals at both.
# The classes are those that bind at the faster grade: SRAM reads (macro to register), SRAM
# writes, the accumulate loop, the lanes' multiply stages, statistics, port paths, clock gate
# enables and the rest. With CLASS_SRAM_READS set, the report is the worst read path of each SRAM
# macro instead, from its data outputs to the read register, whatever its slack.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top azimuthal_integrator
set macro_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
if {[info exists ::env(MACRO_MASTERS)] && $::env(MACRO_MASTERS) ne ""} { set macro_masters $::env(MACRO_MASTERS) }

proc stop {message} {
    puts "PATH CLASSES FAILED: $message"
    exit 1
}

set corners {
    slow {name slow_1p08V_125C macros slow_1p08V_125C delay max}
    fast {name fast_1p32V_m40C macros fast_1p32V_m55C delay min}
}
foreach variable {CLASS_DB CLASS_SPEF CLASS_CORNER CLASS_REPORT} {
    if {![info exists ::env($variable)]} { stop "$variable is not set" }
}
set corner $::env(CLASS_CORNER)
if {![dict exists $corners $corner]} { stop "unknown corner $corner" }
set libraries [dict get $corners $corner]
# setup at the slow corner and hold at the fast one, unless CLASS_DELAY names the other check
set delay [dict get $libraries delay]
if {[info exists ::env(CLASS_DELAY)]} { set delay $::env(CLASS_DELAY) }
if {$delay ni {max min}} { stop "CLASS_DELAY is $delay, not max or min" }
set margin [expr {[info exists ::env(CLASS_MARGIN)] ? $::env(CLASS_MARGIN) : 0.3}]
set sram_reads [expr {[info exists ::env(CLASS_SRAM_READS)] && $::env(CLASS_SRAM_READS)}]

read_liberty $platform/lib/sg13g2_stdcell_[dict get $libraries name].lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $libraries macros].lib
}
read_db $::env(CLASS_DB)
read_spef $::env(CLASS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/${top}_func.sdc
read_spef $::env(CLASS_SPEF)

proc master_of {pin} {
    if {[$pin is_top_level_port]} { return "" }
    return [get_property [$pin instance] ref_name]
}

# the first class whose test holds takes the path
proc path_class {start end} {
    set start_master [master_of $start]
    set end_master [master_of $end]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {[string match RM_IHPSG13* $start_master]} { return sram_read }
    if {[string match RM_IHPSG13* $end_master]} { return sram_write }
    if {[string match *u_accumulator.sum_word* $start_name] && [string match *u_accumulator.sum_word* $end_name]} {
        return accumulate_loop
    }
    if {[string match g_lane*u_scaler.* $end_name] || [string match g_lane*u_accumulator.multiply_* $end_name]} {
        return lane_multiply
    }
    if {[$start is_top_level_port] || [$end is_top_level_port]} { return port }
    if {[string match *lgcp* $end_master]} { return clock_gate }
    if {[string match u_statistics.* $end_name]} { return statistics }
    return other
}
set classes {sram_read sram_write accumulate_loop lane_multiply port clock_gate statistics other}

# the launch and capture clock arrivals of a path, from its report
proc clock_arrivals {path} {
    sta::redirect_string_begin
    sta::report_path_end $path
    set text [sta::redirect_string_end]
    set arrivals [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $text]
    if {[llength $arrivals] != 6} { stop "no launch and capture clock arrival in the report of a path:\n$text" }
    return [list [lindex $arrivals 1] [lindex $arrivals 4]]
}

set check [expr {$delay eq "max" ? "setup" : "hold"}]
set format "%-16s %9s %9s %9s %9s %9s  %s"

# the worst read path of each macro, which every macro must have
if {$sram_reads} {
    set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"]
    if {[llength $macros] == 0} { stop "no SRAM macro in $::env(CLASS_DB)" }
    set lines [list "SRAM read paths, $check at the $corner corner: macro data outputs to the read registers" \
        [format "%-44s %9s %9s %9s  %s" macro slack launch capture "read register"]]
    set full {}
    foreach macro $macros {
        set name [get_full_name $macro]
        set outputs [get_pins -of_objects $macro -filter "direction == output"]
        set paths [find_timing_paths -from $outputs -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} { stop "macro $name has no read path from its data outputs" }
        set path [lindex $paths 0]
        lassign [clock_arrivals $path] launch capture
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        lappend lines [format "%-44s %9.3f %9.3f %9.3f  %s" $name [get_property $path slack] $launch $capture \
            [get_full_name $end]]
        lappend full $start $end
    }
    set handle [open $::env(CLASS_REPORT) w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
    close [open $::env(CLASS_REPORT).paths w]
    foreach {start end} $full {
        report_checks -from $start -to $end -path_delay $delay -format full_clock_expanded -digits 3 \
            >> $::env(CLASS_REPORT).paths
    }
    exit 0
}

# Another search frees the paths that one returns, so the block's worst comes first and each
# path is read before the full reports search again.
set worst_all [worst_slack -$delay]
set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
foreach class $classes { dict set count $class 0; dict set below $class 0 }
set worst {}
set ends {}
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class [path_class $start $end]
    set slack [get_property $path slack]
    dict incr count $class
    if {$slack < 0} { dict incr below $class }
    if {![dict exists $worst $class]} {
        dict set worst $class $path
        dict set ends $class [list $start $end]
    }
}

set lines [list "$check at the $corner corner, endpoints within $margin ns, block worst [format %.3f $worst_all] ns" \
    [format $format class "< 0" "< margin" worst launch capture "worst path"]]
foreach class $classes {
    if {![dict exists $worst $class]} {
        lappend lines [format "%-16s %9d %9d %9s %9s %9s  %s" $class 0 0 - - - -]
        continue
    }
    set path [dict get $worst $class]
    lassign [clock_arrivals $path] launch capture
    lappend lines [format "%-16s %9d %9d %9.3f %9.3f %9.3f  %s -> %s" $class [dict get $below $class] \
        [dict get $count $class] [get_property $path slack] $launch $capture \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set handle [open $::env(CLASS_REPORT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# the worst path of each class in full, with the clock paths
set handle [open $::env(CLASS_REPORT).paths w]
close $handle
foreach class $classes {
    if {![dict exists $worst $class]} continue
    set handle [open $::env(CLASS_REPORT).paths a]
    puts $handle "== $class"
    close $handle
    lassign [dict get $ends $class] start end
    report_checks -from $start -to $end -path_delay $delay \
        -format full_clock_expanded -digits 3 >> $::env(CLASS_REPORT).paths
}
