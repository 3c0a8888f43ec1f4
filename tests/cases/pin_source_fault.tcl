# the settings of release 1.2 with a pin source in which core_clk has another name
source flow/power_settings.tcl
set pin_source $::env(PIN_FAULT_DEF)
