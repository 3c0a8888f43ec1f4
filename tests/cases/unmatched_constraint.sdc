source [file join [file dirname [info script]] .. .. constraints azimuthal_integrator_func.sdc]
set_false_path -to [get_pins u_nowhere/D]
