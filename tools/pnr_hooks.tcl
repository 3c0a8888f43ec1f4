# skew is bounded at the registers, and the lead set on the macro clock pins ahead of the tree is
# built into it and then taken off the pins
set ::tool_options(clock_tree_synthesis) {-max_skew 0.15 -latency_as_skew}
