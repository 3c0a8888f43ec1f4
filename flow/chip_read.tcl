set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set model $::env(MODEL)

proc stop {message} {
    puts "CHIP READ FAILED: $message"
    exit 1
}

# libraries, the block's timing model last
# Any message while the model is read means that a chip timer would not take it as written.
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
sta::redirect_string_begin
set status [catch {read_liberty $model} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} { stop "$model: $error" }
if {[regexp -nocase {warning|error} $messages]} { stop "$model raised the messages above" }
if {![llength [get_lib_cells -quiet */azimuthal_integrator]]} { stop "$model has no cell azimuthal_integrator" }

read_verilog $::env(CHIP_TOP)
link_design chip_top

# chip clocks
# The clocks stay ideal. The model then takes out the block's own insertion delay, which it
# carries as a clock tree delay, so the block's registers act at the ideal edge, as the chip's do
# once its tree is balanced to the block.
create_clock -name core_clk -period 9.7087 [get_ports core_clk]
create_clock -name reg_clk -period 19.4174 [get_ports reg_clk]
set_clock_uncertainty -setup 0.29 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# every block pin with an arc must meet a chip register
set block [get_cells u_block]
set timed 0
set untimed {}
foreach pin [get_pins -of_objects $block] {
    set name [get_property $pin lib_pin_name]
    if {$name in {core_clk reg_clk}} continue
    set paths [find_timing_paths -through $pin -path_delay max]
    if {[llength $paths]} { incr timed } else { lappend untimed $name }
}
# ports without an arc must be the ones that the block leaves unread or constant
set expected [lsort $::env(UNTIMED)]
set bases [lmap name $untimed { regsub {\[\d+\]$} $name {} }]
set unexpected [lmap name [lsort $untimed] {
    if {$name in $expected || [regsub {\[\d+\]$} $name {}] in $expected} continue
    set name
}]
set missing [lmap name $expected { if {$name in $untimed || $name in $bases} continue; set name }]
if {[llength $unexpected]} { stop "no arc at [join $unexpected {, }]" }
if {[llength $missing]} { stop "an arc at [join $missing {, }], which the block leaves untimed" }

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "%s: %d block pins timed through the model, %d without an arc, setup %.3f ns, hold %.3f ns" \
    $corner $timed [llength $untimed] $setup $hold]
if {$timed == 0} { stop "no path runs through the block at $corner" }
if {$setup < 0 || $hold < 0} {
    report_checks -path_delay min_max -format full_clock_expanded
    stop "the chip registers miss the block's model at $corner"
}
