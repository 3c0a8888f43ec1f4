# release 1.3, the 120 MHz grade of release 1.2

# core clock
# The functional constraints take the grade's core period from here, in every stage.
set ::env(CORE_CLK_PERIOD_NS) 8.3333

# pins
# Every signal pin stands where the 1.0 floorplan put it, which 1.1 and 1.2 kept.
set pin_source build/layout/floorplan.def

# clock gates
# Each enable keeps one of the gates that synthesis made for it, as in 1.2.
set merge_clock_gates 1

# clock trees
# Each tree starts from an sg13g2_buf_16, where 1.2 let the builder choose. The trunk then has 10
# levels in place of 14, the mean register arrival at the slow corner falls from 1.88 to 1.49 ns
# and the workload power from 68.02 to 67.06 mW (run 17, layouts A and B).
set clock_root_buffer sg13g2_buf_16

# The leaves aim at 0.2 ns of slew at the register pins at the slow corner, as in 1.2 (about
# 127 ps at the typical corner, where sign-off allows 150).
set clock_pin_slew 0.2

# hold
# A margin of 0.08 ns after the tree in place of 0.13 saved 0.013 mW and took sign-off's worst
# hold from +0.083 to +0.069 ns (run 17, layouts B and C), so the hold buffers are kept.
set hold_repair_margin 0.13
