# skew is bounded at the registers, and the lead set on the macro clock pins ahead of the tree is
# built into it and then taken off the pins
set ::tool_options(clock_tree_synthesis) {-max_skew 0.15 -latency_as_skew}

# A release that sets clock_pin_slew has the tree's leaves aim at that slew at the register pins,
# in place of the one that the libraries give.
proc ::release_tool_options {command} {
    if {$command eq "clock_tree_synthesis" && [info exists ::clock_pin_slew]} {
        return [list -max_slew $::clock_pin_slew]
    }
    return {}
}
