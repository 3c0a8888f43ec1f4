set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top azimuthal_integrator
set macro_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
# the 512-bin derivative names its own memories
if {[info exists ::env(MACRO_MASTERS)] && $::env(MACRO_MASTERS) ne ""} { set macro_masters $::env(MACRO_MASTERS) }

# The platform's technology and cell views are the ones that sign-off reads, so layout uses them
# too. A macro's view comes from the platform where it has one, else from the kit.
set lef_files [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach master $macro_masters {
    if {[file exists $platform/lef/$master.lef]} {
        lappend lef_files $platform/lef/$master.lef
    } else {
        lappend lef_files $kit/sg13g2_sram/lef/$master.lef
    }
}

set netlist build/synth/$top.v
if {[info exists ::env(NETLIST)]} { set netlist $::env(NETLIST) }
set constraints constraints/${top}_func.sdc
if {[info exists ::env(CONSTRAINTS)]} { set constraints $::env(CONSTRAINTS) }
set layout build/layout
if {[info exists ::env(LAYOUT_DIR)]} { set layout $::env(LAYOUT_DIR) }
file mkdir $layout

# timing corners
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

proc stop {message} {
    puts "FLOW FAILED: $message"
    exit 1
}

# a constraint that matches nothing is only a warning to the timer, so every message raised while
# the file is read stops the flow
proc read_constraints {file} {
    redirect_string_begin
    read_sdc $file
    set messages [redirect_string_end]
    puts -nonewline $messages
    if {[regexp -nocase {warning|error} $messages]} {
        stop "$file raised the messages above"
    }
}

# options that only the layout tool has are kept in tools/, and every stage runs without them
set hook_file [file join [file dirname [info script]] .. tools pnr_hooks.tcl]
if {[file exists $hook_file]} { source $hook_file }
proc tool_options {command} {
    set options {}
    if {[info exists ::tool_options($command)]} { set options $::tool_options($command) }
    if {[llength [info procs ::release_tool_options]]} { lappend options {*}[::release_tool_options $command] }
    return $options
}

# settings of a later release, which the stages read where they differ from those of 1.0
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
