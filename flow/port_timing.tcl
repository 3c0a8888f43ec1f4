set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top azimuthal_integrator
set macro_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
if {[info exists ::env(MACRO_MASTERS)] && $::env(MACRO_MASTERS) ne ""} { set macro_masters $::env(MACRO_MASTERS) }
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/views"}]
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

proc stop {message} {
    puts "PORT TIMING FAILED: $message"
    exit 1
}

# corner libraries
set macro_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
if {![dict exists $macro_corners $corner]} { stop "unknown corner $corner" }
if {$mode ni {func shift}} { stop "unknown mode $mode" }
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $macro_corners $corner].lib
}

# routed block with the hand-off parasitics, read around the constraints as sign-off reads them
# Sign-off's timer takes the late arrival of an output delay's reference register for setup and
# the early one for hold, where the layout tool's takes them the other way round, so this
# session runs in the timer that sign-off runs.
source [file join [file dirname [info script]] routed_def.tcl]
set spef $views/${top}_$corner.spef
if {![file exists $spef]} { stop "$spef is missing" }
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/${top}_$mode.sdc
read_spef $spef

set table [expr {$mode eq "func" ? "$views/ports_$corner.tsv" : "$views/ports_${mode}_$corner.tsv"}]
set handle [open $table w]

# clock pins, the delay of their outside driver and the registers that the port budgets count from
# The driver's delay is the arrival at the first cell of the tree, which the model counts from.
foreach clock {core_clk reg_clk} {
    set port [get_ports $clock]
    set root [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
    set reference [lindex [at_mean_arrival $clock] end]
    puts $handle [join [list clock $clock [get_property $port slew_max_rise] \
        [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise] \
        [get_property [lindex $root 0] arrival_max_rise] [get_property [lindex $root 0] arrival_min_rise] \
        [get_full_name $reference]] \t]
}

# worst setup and hold slack at each port and the clock of its outside register, a dash where no
# path is timed
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set side -from
        set outside startpoint_clock
        set slews [list [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
    } elseif {$direction eq "output"} {
        set side -to
        set outside endpoint_clock
        set slews {- -}
    } else {
        continue
    }
    set clock -
    set slacks {}
    foreach delay {max min} {
        set paths [find_timing_paths $side $port -path_delay $delay]
        if {[llength $paths] == 0} {
            lappend slacks -
            continue
        }
        lappend slacks [get_property [lindex $paths 0] slack]
        set clock [get_full_name [get_property [lindex $paths 0] $outside]]
    }
    puts $handle [join [list port [get_full_name $port] $direction $clock {*}$slacks {*}$slews] \t]
}
close $handle
puts "$mode $corner: [llength [get_ports *]] ports"
