source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
read_db $layout/placed.odb
read_constraints $constraints
source $platform/setRC.tcl
set block [ord::get_db_block]

# macro clock pins
set macro_clock_pins [macro_clock_pins]
if {[llength $macro_clock_pins] == 0} { stop "no macro clock pins found" }

# The macro clock pins are to switch 0.5 ns ahead of the registers. The lead is set as a latency
# on the pins for the tree builder and taken off once the tree stands.
set macro_lead 0.5
set_clock_latency -$macro_lead $macro_clock_pins

# clock trees
# Liberty limits every fanout to 8, the clock too, so leaf clusters hold 8 sinks at most. No
# buffer distance is given. The builder buffers the long root wire from the port on its own, and
# with a distance it spaces buffers along every branch (160 um took the latency from 1.8 to 3.7 ns).
# A release may name the buffer at the root of each tree (clock_root_buffer).
set tree_options [tool_options clock_tree_synthesis]
if {[info exists clock_root_buffer]} { lappend tree_options -root_buf $clock_root_buffer }
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 {*}$tree_options
unset_clock_latency $macro_clock_pins
report_cts -out_file $layout/cts_tree.txt

# The tree builder can leave a small branch without a tree, so that registers hang straight on
# a port or a clock gate. Such a net gets a buffer.
proc tree_cell {inst} {
    set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}
set bare {}
foreach pin [all_registers -clock_pins] {
    set net [[$block findITerm [get_full_name $pin]] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [tree_cell [$driver getInst]]} continue
    dict set bare [$net getName] 1
}
set index 0
foreach name [dict keys $bare] {
    insert_buffer -buffer_cell sg13g2_buf_8 -net $name -buffer_name clock_mend_$index -net_name clock_mend_$index
    incr index
}
puts "clock nets without a tree: [dict size $bare]"

# constraints again, now with propagated clocks and port budgets from the mean register arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $constraints

# setup repair
repair_timing -setup

# A later release gives the setup slack beyond a margin to smaller cells, for power.
if {[info exists power_recovery_margin]} {
    repair_timing -recover_power 100 -setup_margin $power_recovery_margin
}

# The register clock tree is far smaller than the core one. Buffers at its root bring its mean
# register arrival to that of the core tree at both corners, as the paths between the clocks are
# timed without synchronizers. Setup repair resizes the tree's cells, so this comes after it, and
# the buffers are kept from later repairs.
set offsets [tree_offsets]
set delay_cells {}
while {[lindex $offsets 0] < 0 && [llength $delay_cells] < 40} {
    set root [get_full_name [get_nets -of_objects [get_ports reg_clk]]]
    lappend delay_cells [get_full_name [insert_buffer -buffer_cell sg13g2_buf_2 -net $root \
        -buffer_name reg_clk_delay -net_name reg_clk_delay]]
    detailed_placement
    estimate_parasitics -placement
    set before $offsets
    set offsets [tree_offsets]
}
if {[llength $delay_cells] > 1 && [worst_offset $before] < [worst_offset $offsets]} {
    remove_buffers [lindex $delay_cells end]
    set delay_cells [lrange $delay_cells 0 end-1]
    detailed_placement
    estimate_parasitics -placement
    set offsets [tree_offsets]
}
if {[llength $delay_cells]} { set_dont_touch [get_cells $delay_cells] }
puts [format "register tree: %d root buffers, %+.3f ns from the core tree at the slow corner, %+.3f ns at the fast" \
    [llength $delay_cells] {*}$offsets]

# hold repair
# Hold is repaired with a margin, since the macros' hold requirement is large and the slack at
# their pins changes most from here to sign-off. A release may set another.
if {![info exists hold_repair_margin]} { set hold_repair_margin 0.1 }
repair_timing -hold -hold_margin $hold_repair_margin

# In scan shift the reset synchronizers pass their pins straight through, so the shift mode times
# each reset pin as data into the first synchronizer stage, a path whose hold the functional
# constraints cut. That cut is taken back for one more hold repair, and the constraints are read
# again after it.
unset_path_exceptions -hold -from [get_ports {core_rst_n reg_rst_n}]
repair_timing -hold -hold_margin 0.05
read_constraints $constraints
detailed_placement
if {[catch {check_placement -verbose -report_file_name $layout/cts_placement_faults.rpt} message]} {
    stop "check_placement: $message"
}
estimate_parasitics -placement

# clock report
write_clock_report $layout/cts_clocks.txt

# timing
set timing $layout/cts_timing.txt
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format end > $timing
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $timing
report_checks -corner fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $timing
report_checks -corner slow -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $timing
set lines [list \
    [format "setup WNS slow       %.3f ns" [worst_slack -max -corner slow]] \
    [format "setup TNS slow       %.3f ns" [total_negative_slack -max -corner slow]] \
    [format "setup WNS fast       %.3f ns" [worst_slack -max -corner fast]] \
    [format "setup TNS fast       %.3f ns" [total_negative_slack -max -corner fast]] \
    [format "hold WNS slow        %.3f ns" [worst_slack -min -corner slow]] \
    [format "hold TNS slow        %.3f ns" [total_negative_slack -min -corner slow]] \
    [format "hold WNS fast        %.3f ns" [worst_slack -min -corner fast]] \
    [format "hold TNS fast        %.3f ns" [total_negative_slack -min -corner fast]]]
set handle [open $layout/cts_summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

write_db $layout/cts.odb
write_def $layout/cts.def
