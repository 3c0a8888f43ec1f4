# Scan shift runs both clock ports at 25 MHz in phase.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# Shift mode holds the scan enable on and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] azimuthal_integrator_common.sdc]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set reg_reference [at_mean_arrival reg_clk]

# The tester drives and samples every port a quarter of the shift period from the edge. With the
# synchronizers bypassed, the reset pins are timed like data.

# core clock ports
set core_ports {s_pix_* s_tab_* m_prof_* scan_in* scan_out* core_rst_n}
set core_inputs [get_ports -filter "direction == input" $core_ports]
set core_outputs [get_ports -filter "direction == output" $core_ports]
set_input_delay {*}$core_reference -max 10.0 $core_inputs
set_input_delay {*}$core_reference -min 0.0 $core_inputs
set_output_delay {*}$core_reference -max 10.0 $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

# register clock ports
set register_ports {s_axil_* reg_rst_n}
set register_inputs [get_ports -filter "direction == input" $register_ports]
set register_outputs [get_ports -filter "direction == output" $register_ports]
set_input_delay {*}$reg_reference -max 10.0 $register_inputs
set_input_delay {*}$reg_reference -min 0.0 $register_inputs
set_output_delay {*}$reg_reference -max 10.0 $register_outputs
set_output_delay {*}$reg_reference -min 0.0 $register_outputs
