# release 1.8, the derivative recovered for power: the outline, pins, arrangement, grid and spare
# islands of release 1.7
source [file join [file dirname [info script]] bins512_settings.tcl]

# clock trees
# The settings of 1.7 hold: a buffer at each tree's root, leaves of at most 8 sinks, which the
# Liberty's fanout limit sets, and the macro lead of 0.5 ns. The power patches put the forwarding
# copies and the pixel words behind clock gates, and the tree went from 1,009 buffers and 4.85 mW
# to 1,013 and 4.21 mW. Gating every accumulator stage as well took it to 1,137 buffers and
# 4.96 mW, more than the flip-flops saved.

# spare cells
# The islands stand where 1.7's plan put them, so that a metal fix drawn for 1.7 finds its spares
# in the same places. A new plan on the 1.8 netlist placed two islands over each other.
set spare_islands [file join [file dirname [info script]] bins512_islands.tsv]
