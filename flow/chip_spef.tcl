set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set block_spef $::env(BLOCK_SPEF)
set reference $::env(REFERENCE)
set order $::env(SPEF_ORDER)

proc stop {message} {
    puts "CHIP SPEF FAILED: $message"
    exit 1
}

proc slews {pin} {
    lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} { get_property $pin $property }
}

# libraries
set macro_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
if {![dict exists $macro_corners $corner]} { stop "unknown corner $corner" }
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
set macro_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
if {[info exists ::env(MACRO_MASTERS)] && $::env(MACRO_MASTERS) ne ""} { set macro_masters $::env(MACRO_MASTERS) }
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $macro_corners $corner].lib
}

# the block alone, or under the chip top as instance u_block
read_verilog $::env(NETLIST)
if {$order eq "alone"} {
    link_design azimuthal_integrator
    set prefix ""
} else {
    read_verilog $::env(CHIP_TOP)
    link_design chip_top
    set prefix u_block/
}

# chip nets at the block pins
# Each chip net that meets a block pin is written as the chip's extraction writes it with the block
# as a macro, naming the pin u_block:PIN. The chip top has no wires, so its pins join the block pin
# through zero resistance and carry no capacitance.
if {$order ne "alone"} {
    set chip_spef $::env(CHIP_SPEF)
    set chip_nets {}
    foreach pin [get_pins -of_objects [get_cells u_block]] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {"" NULL} && [get_full_name $net] ni $chip_nets} { lappend chip_nets [get_full_name $net] }
    }
    set handle [open $chip_spef w]
    puts $handle "*SPEF \"ieee 1481-1999\"\n*DESIGN \"chip_top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
    puts $handle "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
    puts $handle "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    foreach name $chip_nets {
        set net [get_nets $name]
        set connections {}
        set block_nodes {}
        set chip_nodes {}
        foreach port [get_ports -quiet -of_objects $net] {
            lappend chip_nodes [get_full_name $port]
            lappend connections "*P [get_full_name $port] [expr {[get_property $port direction] eq "input" ? "I" : "O"}]"
        }
        foreach pin [get_pins -of_objects $net] {
            set node [regsub {/([^/]+)$} [get_full_name $pin] {:\1}]
            if {[string match u_block:* $node]} { lappend block_nodes $node } else { lappend chip_nodes $node }
            lappend connections "*I $node [expr {[get_property $pin direction] eq "output" ? "O" : "I"}]"
        }
        set nodes [concat $block_nodes $chip_nodes]
        puts $handle "*D_NET $name 0\n*CONN\n[join $connections \n]\n*CAP"
        set index 0
        foreach node $nodes { puts $handle "[incr index] $node 0" }
        puts $handle "*RES"
        set index 0
        foreach node [lrange $nodes 1 end] { puts $handle "[incr index] [lindex $nodes 0] $node 0" }
        puts $handle "*END\n"
    }
    close $handle
    puts "chip parasitics: [llength $chip_nets] chip nets at the block pins, written to $chip_spef"
}

# parasitics
# The chip's own parasitics go first. read_spef -path files each block net under the highest net
# connected to it and adds to what that net already holds, so the block's part of a port net joins
# the chip's part at the block pin. A chip read that follows replaces the whole chip net and drops
# the block's part.
# Coupling capacitors are kept because some port nets of the block couple at their port node, which
# the read under the chip takes for another net's node, and grounded coupling there is dropped.
switch $order {
    alone {
        read_spef -keep_capacitive_coupling $block_spef
    }
    chip_first {
        read_spef $chip_spef
        read_spef -keep_capacitive_coupling -path u_block $block_spef
    }
    block_first {
        read_spef -keep_capacitive_coupling -path u_block $block_spef
        read_spef $chip_spef
    }
    default { stop "unknown read order $order" }
}

# clocks
create_clock -name core_clk -period 9.7087 [get_ports core_clk]
create_clock -name reg_clk -period 19.4174 [get_ports reg_clk]
set_propagated_clock [all_clocks]

# The block alone has its data inputs driven as the chip top drives them, by a register whose
# clock pin sees an ideal edge, so that the slews at the input loads compare.
if {$order eq "alone"} {
    set data_inputs [lmap port [all_inputs] { if {[get_full_name $port] in {core_clk reg_clk}} continue; set port }]
    set_driving_cell -lib_cell sg13g2_dfrbpq_1 -pin Q -from_pin CLK -input_transition_rise 0 -input_transition_fall 0 $data_inputs
    set_input_delay 0 -clock core_clk $data_inputs
}

# annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [split [sta::redirect_string_end] \n]
set heads [lsearch -all -regexp $report {^Found \d+ (partially )?unannotated drivers\.$}]
if {[llength $heads] != 2} { stop "the annotation report has [llength $heads] of its 2 sections" }
lassign $heads unannotated_head partial_head
regexp {^Found (\d+)} [lindex $report $partial_head] -> partial
set unannotated {}
foreach line [lrange $report $unannotated_head+1 $partial_head-1] {
    if {[regexp {^ (\S+)$} $line -> pin]} { lappend unannotated $pin }
}
if {$partial > 0} {
    puts [join [lrange $report $partial_head [expr {$partial_head + 20}]] \n]
    stop "drivers at $corner whose parasitics miss a pin of their net: $partial"
}

# Drivers without parasitics are allowed only where their net reaches no other pin: the lane
# memories' B_DOUT pins, which nothing reads, the unread inputs of the block alone, and the open
# outputs of the chip registers.
set loaded {}
foreach name $unannotated {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net in {"" NULL}} continue
    set iterator [sta::Net_connected_pin_iterator $net]
    set count 0
    while {[$iterator has_next]} {
        if {![sta::Pin_is_hierarchical [$iterator next]]} { incr count }
    }
    $iterator finish
    if {$count > 1} { lappend loaded $name }
}
if {[llength $loaded]} { stop "[llength $loaded] drivers without parasitics reach a load: [lrange $loaded 0 9]" }
set internal [lsearch -all -inline -glob $unannotated "${prefix}*/*"]

# port nets, named as block ports
set scene [sta::cmd_scene]
set port_nets {}
if {$order eq "alone"} {
    foreach port [get_ports *] {
        set net [get_nets -quiet [get_full_name $port]]
        if {$net ne ""} { dict set port_nets [get_full_name $port] $net }
    }
} else {
    foreach pin [get_pins -of_objects [get_cells u_block]] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {"" NULL}} { dict set port_nets [regsub {^u_block/} [get_full_name $pin] {}] $net }
    }
}

# Pin slews are read only after a path search, because reading a pin's timing from a design whose
# timing was never updated crashed the timer.
if {$order eq "alone"} {
    set handle [open $reference w]
    dict for {name net} $port_nets {
        puts $handle [list port $name [sta::Net_wire_capacitance $net $scene max]]
    }
    foreach name $internal { puts $handle [list unannotated $name] }
    foreach delay {max min} {
        set paths [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
            -group_path_count 3 -endpoint_path_count 1 -path_delay $delay]
        foreach path $paths {
            puts $handle [list path $delay [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]] [$path data_arrival_time] [$path data_required_time]]
        }
    }
    foreach port [all_inputs] {
        set name [get_full_name $port]
        foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
            puts $handle [list input $name [get_full_name $pin] {*}[slews $pin]]
        }
    }
    close $handle
    puts [format "%s alone: %d port nets, %d drivers without a load or parasitics" \
        $corner [dict size $port_nets] [llength $unannotated]]
    exit 0
}

# the chip against the block alone
set handle [open $reference]
set lines [split [string trim [read $handle]] \n]
close $handle
set block_caps {}
set block_unannotated {}
set block_paths {}
set block_inputs {}
foreach line $lines {
    switch [lindex $line 0] {
        port { dict set block_caps [lindex $line 1] [lindex $line 2] }
        unannotated { lappend block_unannotated u_block/[lindex $line 1] }
        path { lappend block_paths [lrange $line 1 end] }
        input { lappend block_inputs [lrange $line 1 end] }
    }
}
if {![dict size $block_caps] || ![llength $block_paths] || ![llength $block_inputs]} {
    stop "$reference lacks port nets, paths or input loads"
}

set extra [lmap name $internal { if {$name in $block_unannotated} continue; set name }]
if {[llength $extra]} { stop "[llength $extra] block drivers have parasitics alone but not in the chip: [lrange $extra 0 9]" }

# The clock nets are held by the slews at their block loads instead, because their wire
# capacitance is taken from a sum over the chip registers' clock pins (near 0.7 pF) and differs
# from the block alone by rounding of up to 0.001 fF.
set cap_error 0.0
set cap_worst ""
set data_ports 0
if {[dict size $port_nets] != [dict size $block_caps]} {
    stop "[dict size $port_nets] block pins on chip nets, [dict size $block_caps] port nets alone"
}
dict for {name net} $port_nets {
    if {![dict exists $block_caps $name]} { stop "block port $name has no net in the block alone" }
    if {$name in {core_clk reg_clk}} continue
    incr data_ports
    set difference [expr {abs([sta::Net_wire_capacitance $net $scene max] - [dict get $block_caps $name])}]
    if {$difference > $cap_error} {
        set cap_error $difference
        set cap_worst $name
    }
}

set path_error 0.0
foreach path $block_paths {
    lassign $path delay start end arrival required
    set found [find_timing_paths -through u_block/$start -to u_block/$end -path_delay $delay]
    if {![llength $found]} { stop "no $delay path from u_block/$start to u_block/$end" }
    set found [lindex $found 0]
    foreach difference [list [expr {[$found data_arrival_time] - $arrival}] [expr {[$found data_required_time] - $required}]] {
        if {abs($difference) > $path_error} { set path_error [expr {abs($difference)}] }
    }
}

set slew_error 0.0
set slew_worst ""
foreach input $block_inputs {
    set load [get_pins -quiet u_block/[lindex $input 1]]
    if {$load eq ""} { stop "no pin u_block/[lindex $input 1] under the chip" }
    foreach chip [slews $load] block [lrange $input 2 end] {
        if {abs($chip - $block) > $slew_error} {
            set slew_error [expr {abs($chip - $block)}]
            set slew_worst [get_full_name $load]
        }
    }
}

puts [format "%s: %d port nets joined to %d chip nets, %d drivers without a load or parasitics" \
    $corner [dict size $port_nets] [llength $chip_nets] [llength $unannotated]]
puts [format "%s: wire capacitance of %d data port nets within %.6f fF (%s), %d register paths within %.4f ps, slews at %d loads of block inputs within %.4f ps of the block alone" \
    $corner $data_ports [expr {$cap_error * 1e15}] $cap_worst [llength $block_paths] [expr {$path_error * 1e12}] \
    [llength $block_inputs] [expr {$slew_error * 1e3}]]
# The sums of a net's segments round differently in the two reads, by up to about 2e-6 fF.
if {$cap_error > 1e-20} { stop "port net $cap_worst differs from the block alone by [expr {$cap_error * 1e15}] fF" }
if {$path_error > 1e-14} { stop "a register path differs from the block alone by [expr {$path_error * 1e12}] ps" }
if {$slew_error > 2e-6} { stop "the slew at $slew_worst differs from the block alone by [expr {$slew_error * 1e3}] ps" }
