set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top azimuthal_integrator
set macro_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
if {[info exists ::env(MACRO_MASTERS)] && $::env(MACRO_MASTERS) ne ""} { set macro_masters $::env(MACRO_MASTERS) }
set database $::env(VIEWS_DB)
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/views"}]
set view $::env(VIEW)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

proc stop {message} {
    puts "VIEWS FAILED: $message"
    exit 1
}
if {$mode ni {func shift}} { stop "unknown mode $mode" }

# corner libraries
# Cells take the platform's Liberty, which sign-off times with, and macros the kit's, because the
# platform's copy of the single-port view gives a capacitance limit as a string.
set corners {
    slow {name slow_1p08V_125C macros slow_1p08V_125C}
    typ {name typ_1p20V_25C macros typ_1p20V_25C}
    fast {name fast_1p32V_m40C macros fast_1p32V_m55C}
}
set corner [expr {$view eq "abstract" ? "slow" : $view}]
if {![dict exists $corners $corner]} { stop "unknown view $view" }
set libraries [dict get $corners $corner]
read_liberty $platform/lib/sg13g2_stdcell_[dict get $libraries name].lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $libraries macros].lib
}

read_db $database
set ::clock_tree_built 1

# Timing models are written from a copy of the constraints without set_driving_cell, because the
# model would else count the port driver into every arc and the top would add its own driver again.
set constraints constraints
set work $views/work/$mode/$view
file mkdir $work
if {$view ne "abstract"} {
    foreach file [glob constraints/*.sdc] {
        set handle [open $file]
        set text [read $handle]
        close $handle
        set handle [open $work/[file tail $file] w]
        puts -nonewline $handle [regsub -all -line {^\s*set_driving_cell\M.*$} $text {}]
        close $handle
    }
    set constraints $work
}

# a constraint that matches nothing only warns, so any message stops the views
redirect_string_begin
read_sdc $constraints/${top}_$mode.sdc
set messages [redirect_string_end]
puts -nonewline $messages
if {[regexp -nocase {warning|error} $messages]} { stop "$constraints/${top}_$mode.sdc raised the messages above" }

# layout abstract and netlist
# The netlist leaves out the cells that have supply pins only (fill, and decap or taps where
# present), which no logic tool can place.
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    set physical {}
    foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
        if {[$master isBlock]} continue
        set signals [lmap mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            $mterm getName
        }]
        if {![llength $signals]} { lappend physical [$master getName] }
    }
    puts "netlist leaves out [join $physical {, }]"
    write_verilog -remove_cells $physical $views/$top.v
    exit 0
}

# parasitics of this corner, extracted as sign-off extracts them
set spef $views/${top}_[dict get $libraries name].spef
if {![file exists $spef]} { stop "$spef is missing" }
read_spef $spef

# timing model
# The functional model keeps the name that chips already read, and the shift model carries its mode.
# The layout tool's own timing settings for a model, where it has any, are kept in tools/, so that
# the model is timed as sign-off times the block.
set hook_file [file join [file dirname [info script]] .. tools pnr_hooks.tcl]
if {[file exists $hook_file]} { source $hook_file }
if {[llength [info procs ::timing_model_settings]]} { ::timing_model_settings }
set name [dict get $libraries name]
set model [expr {$mode eq "func" ? "${top}_$name" : "${top}_${mode}_$name"}]
write_timing_model -library_name $model -cell_name $top $views/$model.lib
puts [format "%s: setup %.3f ns, hold %.3f ns" [expr {$mode eq "func" ? $name : "$mode $name"}] [worst_slack -max] [worst_slack -min]]
