# release 1.2

# pins
# Every signal pin stands where the 1.0 floorplan put it, which 1.1 kept. Placed afresh for the
# 1.2 netlist, 294 of 355 pins moved.
set pin_source build/layout/floorplan.def

# clock gates
# Each enable keeps one of the gates that synthesis made for it, and the buffers that the tree
# builder puts behind it switch only while the enable is on. This took 236 gates to 36 and the
# workload power from 59.30 to 58.09 mW (run 14).
set merge_clock_gates 1

# clock trees
# The leaves aim at 0.2 ns of slew at the register pins at the slow corner, in place of the
# libraries' 84 ps, so that a leaf is a smaller buffer and the trunk has fewer levels. Sign-off
# allows 150 ps at the typical corner, where this gives about 121 ps. It took the workload power
# from 60.38 to 59.30 mW (run 14).
set clock_pin_slew 0.2

# hold
# The hold margin after the tree is 0.13 ns in place of 0.1, so that sign-off's worst hold, at
# the merged SRAM's data pins at the fast corner, keeps the 0.09 ns of 1.1 (0.080 ns with 0.1).
set hold_repair_margin 0.13
