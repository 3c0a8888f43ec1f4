# skew is bounded at the registers, and the lead set on the macro clock pins ahead of the tree is
# built into it and then taken off the pins
set ::tool_options(clock_tree_synthesis) {-max_skew 0.15 -latency_as_skew}

# A release that sets clock_pin_slew has the tree's leaves aim at that slew at the register pins,
# in place of the one that the libraries give. One that sets clock_tree_buffers builds the tree
# above its leaves from those cells alone, without inverters.
proc ::release_tool_options {command} {
    set options {}
    if {$command eq "clock_tree_synthesis" && [info exists ::clock_pin_slew]} {
        lappend options -max_slew $::clock_pin_slew
    }
    if {$command eq "clock_tree_synthesis" && [info exists ::clock_tree_buffers]} {
        lappend options -tree_buf $::clock_tree_buffers -no_inverters
    }
    return $options
}

# Timing models are written with every input of a gate timed on its own, as sign-off's timer
# times them. With inputs that carry one signal timed as switching together, an AOI cell behind
# m_prof_tready ran 0.033 ns faster than sign-off reads it, and the 1.3 slow model asked 0.046 ns
# more hold at that port than the routed block needs.
proc ::timing_model_settings {} {
    set_joint_inputs 0
}
