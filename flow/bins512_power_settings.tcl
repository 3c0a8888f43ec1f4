# release 1.8, the derivative recovered for power: the outline, pins, arrangement, grid, spare
# islands and trees of release 1.7
source [file join [file dirname [info script]] bins512_settings.tcl]

# spare cells
# The islands stand where 1.7's plan put them, so that a metal fix drawn for 1.7 finds its spares
# in the same places. A new plan on the 1.8 netlist placed two islands over each other.
set spare_islands [file join [file dirname [info script]] bins512_islands.tsv]
