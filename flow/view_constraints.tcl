source [file join [file dirname [info script]] setup.tcl]
set mode $::env(MODE)
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/views"}]
set work $views/work/constraints
file mkdir $work
set view $views/${top}_$mode.sdc
set slack_file $work/$mode.slack

# The routed layout with extracted parasitics and the tree built, as sign-off times it, so that the
# budgets resolve to the same reference pins.
read_db $::env(VIEWS_DB)
set ::clock_tree_built 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/$mode.spef
read_spef $work/$mode.spef

proc slacks {} {
    lmap corner {slow fast} {
        format "%s setup %.4f hold %.4f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
    }
}

# A written view is read back in a session of its own, and must time the layout exactly as the
# project's constraints did.
if {[info exists ::env(READ_BACK)]} {
    read_constraints $view
    set handle [open $slack_file]
    set expected [read -nonewline $handle]
    close $handle
    set found [join [slacks] \n]
    puts $found
    if {$found ne $expected} { stop "$view times the layout as\n$found\nand constraints/${top}_$mode.sdc as\n$expected" }
    puts "$mode constraints: $view read back with equal slack"
    exit 0
}

read_constraints constraints/${top}_$mode.sdc
write_sdc -digits 4 $view
set handle [open $slack_file w]
puts $handle [join [slacks] \n]
close $handle
puts [join [slacks] \n]
