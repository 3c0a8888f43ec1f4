set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top azimuthal_integrator
set macro_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
if {[info exists ::env(MACRO_MASTERS)] && $::env(MACRO_MASTERS) ne ""} { set macro_masters $::env(MACRO_MASTERS) }
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/views"}]
set corner $::env(CORNER)

proc stop {message} {
    puts "EXTRACTION FAILED: $message"
    exit 1
}

# corner scales
# Sign-off extracts the nominal model of the kit's rules once and times the slow corner with that
# capacitance times 1.12 and the fast corner times 0.88, with the resistance unchanged. The hand-off
# files carry the same scale in their C_UNIT line.
set scales {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88}
if {![dict exists $scales $corner]} { stop "unknown corner $corner" }

source [file join [file dirname [info script]] routed_def.tcl]

# nominal extraction
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef $views/${top}_$corner.spef
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $spef

set handle [open $spef]
set text [read $handle]
close $handle
set scale [dict get $scales $corner]
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} { stop "$spef has no C_UNIT line in PF" }
set handle [open $spef w]
puts -nonewline $handle $text
close $handle
puts [format "%s: %s, capacitance times %s" $corner [file tail $rules] $scale]
