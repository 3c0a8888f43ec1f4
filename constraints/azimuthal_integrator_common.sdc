# uncertainty
set_clock_uncertainty -setup 0.29 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk reg_clk}]

# The chip may deliver core_clk and reg_clk up to 0.10 ns apart at the pins, so paths between the
# two clocks carry that skew on top of the uncertainty.
set_clock_uncertainty -setup 0.39 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_clock_uncertainty -setup 0.39 -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks reg_clk] -to [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
