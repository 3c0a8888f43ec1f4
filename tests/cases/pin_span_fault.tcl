# the settings of release 1.4 with the table pins given 60 um of the north edge
source flow/compact_settings.tcl
dict set pin_spans table {4 64}
