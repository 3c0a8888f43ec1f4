set chain_count 8
# the serpentine strips are 50 um high, about where the wire of the rungs and of the zigzags within
# a strip is balanced for some 5,000 flops on this core
set strip [expr {50 * $dbu}]
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]

# port behind buffers, inverters and clock gates
proc source_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
        }
        set clock [[$driver getInst] findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
            set net [$clock getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [$inst getBlock] "[$inst getName].$pin.scan"]
    }
    return [$iterm getNet]
}

# scan flops by clock domain
set core [$block getCoreArea]
set domains {}
set first_stages {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} { stop "no clock port found for [$inst getName]" }
    lassign [$inst getLocation] x y
    set row [expr {($y - [$core yMin]) / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend domains $clock [list $row $key $inst]
    if {[source_port [[$inst findITerm D] getNet]] in {core_rst_n reg_rst_n}} { lappend first_stages $inst }
}

set total_flops [tcl::mathop::+ {*}[lmap clock [dict keys $domains] { llength [dict get $domains $clock] }]]

# flops are taken strip by strip in a serpentine, each clock domain in one run with the smaller
# (register) domain first, so the order crosses between the clocks once
set sizes [lmap clock [dict keys $domains] { list [llength [dict get $domains $clock]] $clock }]
set order {}
foreach size [lsort -integer -index 0 $sizes] {
    set clock [lindex $size 1]
    set run [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $clock]]] { lindex $entry 2 }]

    # a clock's run does not end on the first stage of a reset synchronizer, which the lockup
    # latch would then load, so the nearest flop before it takes its place
    if {[llength $order] + [llength $run] < $total_flops && [lindex $run end] in $first_stages} {
        for {set index [expr {[llength $run] - 2}]} {$index >= 0} {incr index -1} {
            set candidate [lindex $run $index]
            if {$candidate ni $first_stages} {
                set run [concat [lreplace $run $index $index] [list $candidate]]
                break
            }
        }
    }
    lappend order {*}$run
}

# balanced chains
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # a chain never ends on the first stage of a reset synchronizer, so the nearest flop before it
    # moves to the end
    if {[lindex $members end] in $first_stages} {
        for {set index [expr {$length - 2}]} {$index >= 0} {incr index -1} {
            set candidate [lindex $members $index]
            if {$candidate ni $first_stages} {
                set members [concat [lreplace $members $index $index] [list $candidate]]
                break
            }
        }
    }
    lappend chains $members
}

# stitching
set handle [open $layout/scan_chains.txt w]
set chain 0
set lockups 0
foreach members $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_inst ""
    set previous_clock ""
    foreach inst $members {
        set clock [source_port [[$inst findITerm CLK] getNet]]

        # a lockup latch on the launching clock holds the bit for half a cycle where the chain
        # passes from one clock tree to the other
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            set name "scan_lockup_${chain}_$lockups"
            set latch [odb::dbInst_create $block $lockup_master $name]
            set tie [odb::dbInst_create $block $tie_master "$name.tie"]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect [output_net $tie L_HI]
            lassign [$previous_inst getLocation] x y
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            set previous [output_net $latch Q]
            puts $handle "chain $chain lockup $name from $previous_clock to $clock"
            incr lockups
        }

        set input [$inst findITerm SCD]
        $input disconnect
        $input connect $previous
        set previous [output_net $inst Q]
        set previous_inst $inst
        set previous_clock $clock
    }

    # the last flop takes over the scan output from the constant that drove it
    set port [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set old_driver [$port getFirstOutput]
    if {$old_driver ne "NULL"} { $old_driver disconnect }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port
    lassign [$previous_inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # the old driver and its tie cell go if nothing else reads them
    if {$old_driver ne "NULL"} {
        set old_inst [$old_driver getInst]
        set loaded 0
        set old_inputs {}
        foreach iterm [$old_inst getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            if {[$iterm isOutputSignal]} { set loaded 1 }
            if {[$iterm isInputSignal]} { lappend old_inputs [$iterm getNet] }
        }
        if {!$loaded} {
            odb::dbInst_destroy $old_inst
            foreach net $old_inputs {
                if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} continue
                set tie [[lindex [$net getITerms] 0] getInst]
                if {[$tie getFirstInput] ne "NULL"} continue
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
            }
        }
    }

    puts $handle [format "chain %d length %d head %s tail %s" $chain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr chain
}
close $handle
puts "scan chains: $total flops in $chain_count chains, $lockups lockup latches"
