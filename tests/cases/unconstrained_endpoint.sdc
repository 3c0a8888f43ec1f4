source [file join [file dirname [info script]] .. .. constraints azimuthal_integrator_func.sdc]
unset_input_delay -clock core_clk [get_ports s_pix_tvalid]
