# the settings of release 1.4 with the straps of the two nets 4 um apart
source flow/compact_settings.tcl
set strap_apart 4.0
