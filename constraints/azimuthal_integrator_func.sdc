# The core clock runs at 103 MHz, or at the period of a speed grade that its flow and sign-off
# give in CORE_CLK_PERIOD_NS (release 1.3: 8.3333 ns, 120 MHz). reg_clk runs at half its rate, in
# phase, so that every path between the two has a whole number of core periods.
set core_clk_period 9.7087
if {[info exists ::env(CORE_CLK_PERIOD_NS)]} { set core_clk_period $::env(CORE_CLK_PERIOD_NS) }
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name reg_clk -period [expr {2 * $core_clk_period}] [get_ports reg_clk]

# Scan shift and the reset bypass of the synchronizers are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] azimuthal_integrator_common.sdc]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set reg_reference [at_mean_arrival reg_clk]

# pixel stream, west edge
set pixel_inputs [get_ports -filter "direction == input" s_pix_*]
set_input_delay {*}$core_reference -max 3.9 $pixel_inputs
set_input_delay {*}$core_reference -min 0.0 $pixel_inputs
set_output_delay {*}$core_reference -max 3.9 [get_ports s_pix_tready]
set_output_delay {*}$core_reference -min 0.0 [get_ports s_pix_tready]

# table stream, north edge
set table_inputs [get_ports -filter "direction == input" s_tab_*]
set_input_delay {*}$core_reference -max 4.85 $table_inputs
set_input_delay {*}$core_reference -min 0.0 $table_inputs
set_output_delay {*}$core_reference -max 4.85 [get_ports s_tab_tready]
set_output_delay {*}$core_reference -min 0.0 [get_ports s_tab_tready]

# profile stream, east edge
set_input_delay {*}$core_reference -max 4.4 [get_ports m_prof_tready]
set_input_delay {*}$core_reference -min 0.0 [get_ports m_prof_tready]
set profile_outputs [get_ports -filter "direction == output" m_prof_*]
set_output_delay {*}$core_reference -max 4.4 $profile_outputs
set_output_delay {*}$core_reference -min 0.0 $profile_outputs

# register interface, south edge
set register_inputs [get_ports -filter "direction == input" s_axil_*]
set register_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$reg_reference -max 9.7 $register_inputs
set_input_delay {*}$reg_reference -min 0.0 $register_inputs
set_output_delay {*}$reg_reference -max 9.7 $register_outputs
set_output_delay {*}$reg_reference -min 0.0 $register_outputs

# Scan ports carry nothing in this mode. Half the 103 MHz core period each way keeps the registers
# at the ends of the chains timed once the chains are stitched.
set_input_delay {*}$core_reference -max 4.85 [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max 4.85 [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0.0 [get_ports scan_out*]

# Both reset pins are asynchronous and reach only the first stage of their own synchronizer
# while scan_mode is 0. Each gets a zero delay on its own clock so that the synchronizer's first
# stage is an endpoint, and the wire is bound to half the 103 MHz core period in place of a budget.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 4.85 -from [get_ports {core_rst_n reg_rst_n}]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
