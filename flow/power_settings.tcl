# release 1.2

# clock trees
# The leaves aim at 0.2 ns of slew at the register pins at the slow corner, in place of the
# libraries' 84 ps, so that a leaf is a smaller buffer and the trunk has fewer levels. Sign-off
# allows 150 ps at the typical corner, where this gives about 123 ps.
set clock_pin_slew 0.2
