proc is_macro {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    [$inst getMaster] isBlock
}

proc macro_clock_pins {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[is_macro $pin]} { lappend pins $pin }
    }
    return $pins
}

# arrival of a clock pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { stop "no arrival at [get_full_name $pin]" }
    expr {($early + $late) / 2}
}

# mean, earliest and latest arrival at the registers of a clock, macros left out
proc register_arrivals {clock corner} {
    set times {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![is_macro $pin]} { lappend times [clock_arrival $pin $corner] }
    }
    list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# register arrivals of both trees and the lead of the macro clock pins, at both corners
proc write_clock_report {file} {
    set lines {}
    foreach corner {slow fast} {
        lassign [register_arrivals core_clk $corner] core_mean core_early core_late
        lassign [register_arrivals reg_clk $corner] reg_mean reg_early reg_late
        lappend lines \
            [format "%s corner, registers   mean     earliest latest   spread" $corner] \
            [format "  core_clk              %.3f    %.3f    %.3f    %.3f ns" $core_mean $core_early $core_late [expr {$core_late - $core_early}]] \
            [format "  reg_clk               %.3f    %.3f    %.3f    %.3f ns" $reg_mean $reg_early $reg_late [expr {$reg_late - $reg_early}]] \
            [format "  reg_clk from core_clk %+.3f ns" [expr {$reg_mean - $core_mean}]] \
            [format "%s corner, macro clock pins, lead on the core_clk registers" $corner]
        foreach pin [macro_clock_pins] {
            set arrival [clock_arrival $pin $corner]
            lappend lines [format "  %-48s %.3f ns, %.3f ns ahead" [get_full_name $pin] $arrival [expr {$core_mean - $arrival}]]
        }
    }
    set handle [open $file w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
    foreach corner {slow fast} {
        report_clock_latency -scenes $corner >> $file
        report_clock_skew -scenes $corner >> $file
        report_clock_skew -hold -scenes $corner >> $file
    }
}

# mean register arrival of the reg_clk tree less that of the core_clk tree, at each corner
proc tree_offsets {} {
    lmap corner {slow fast} {
        expr {[lindex [register_arrivals reg_clk $corner] 0] - [lindex [register_arrivals core_clk $corner] 0]}
    }
}

proc worst_offset {offsets} { tcl::mathfunc::max {*}[lmap value $offsets { expr {abs($value)} }] }

# root buffers of the register tree, from the port on
proc delay_chain {} {
    set chain {}
    set net [get_nets -of_objects [get_ports reg_clk]]
    while {1} {
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} break
        set cell [get_cells -of_objects [lindex $loads 0]]
        if {![string match reg_clk_delay* [get_full_name $cell]]} break
        lappend chain [get_full_name $cell]
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
    return $chain
}

# The root buffers of the register tree are added or taken away, as many as bring the two trees'
# mean register arrivals closest at both corners, by the median delay of one buffer.
proc balance_register_tree {} {
    set chain [delay_chain]
    if {[llength $chain] == 0} { return 0 }
    set steps {}
    foreach corner {slow fast} {
        set delays [lsort -real [lmap name $chain {
            set cell [get_cells $name]
            expr {[clock_arrival [get_pins -of_objects $cell -filter "direction == output"] $corner] -
                  [clock_arrival [get_pins -of_objects $cell -filter "direction == input"] $corner]}
        }]]
        lappend steps [lindex $delays [expr {[llength $delays] / 2}]]
    }
    set offsets [tree_offsets]
    set best 0
    set best_offset [worst_offset $offsets]
    for {set count [expr {1 - [llength $chain]}]} {$count <= 10} {incr count} {
        set worst [worst_offset [lmap offset $offsets step $steps { expr {$offset + $count * $step} }]]
        if {$worst < $best_offset - 0.005} {
            set best $count
            set best_offset $worst
        }
    }
    if {$best < 0} {
        unset_dont_touch [get_cells $chain]
        remove_buffers {*}[lrange $chain 1 [expr {-$best}]]
        set_dont_touch [get_cells [delay_chain]]
    }
    for {set index 0} {$index < $best} {incr index} {
        set root [get_full_name [get_nets -of_objects [get_ports reg_clk]]]
        set_dont_touch [insert_buffer -buffer_cell sg13g2_buf_2 -net $root -buffer_name reg_clk_delay -net_name reg_clk_delay]
    }
    puts [format "register tree: %+d root buffers of %.3f ns at the slow corner and %.3f ns at the fast" $best {*}$steps]
    return $best
}
