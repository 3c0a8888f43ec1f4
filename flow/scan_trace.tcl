source [file join [file dirname [info script]] setup.tcl]
set output build/views/${top}_scan.json
if {[info exists ::env(SCAN_VIEW)]} { set output $::env(SCAN_VIEW) }

proc stop {message} {
    puts "SCAN TRACE FAILED: $message"
    exit 1
}

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# function of a cell's only output, from Liberty: A for a buffer, !A for an inverter
proc cell_function {master} {
    if {![info exists ::functions($master)]} {
        set ::functions($master) ""
        set cell [lindex [get_lib_cells -quiet $master] 0]
        if {$cell ne ""} {
            set outputs [get_lib_pins -quiet -of_objects $cell -filter "direction == output"]
            if {[llength $outputs] == 1} { set ::functions($master) [get_property [lindex $outputs 0] function] }
        }
    }
    return $::functions($master)
}

# Follows a net back through buffers and inverters, and through clock gates by their clock input
# where asked, to its source: {port NAME inversions} or {pin INSTANCE PIN inversions}.
proc trace_back {net {through_gates 0}} {
    set inversions 0
    for {set depth 0} {$depth < 256} {incr depth} {
        if {$net eq "NULL"} { return [list none "" $inversions] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            if {[llength $ports] == 1 && [[lindex $ports 0] getIoType] eq "INPUT"} {
                return [list port [[lindex $ports 0] getName] $inversions]
            }
            return [list none [$net getName] $inversions]
        }
        set inst [$driver getInst]
        set function [cell_function [[$inst getMaster] getName]]
        if {$function in {A !A} && [$inst findITerm A] ne "NULL"} {
            if {$function eq "!A"} { incr inversions }
            set net [[$inst findITerm A] getNet]
        } elseif {$through_gates && [$inst findITerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list pin $inst [[$driver getMTerm] getName] $inversions]
        }
    }
    stop "[$net getName] does not end within 256 cells"
}

proc clock_of {inst pin} {
    lassign [trace_back [[$inst findITerm $pin] getNet] 1] kind source
    if {$kind ne "port"} { stop "[$inst getName]/$pin is clocked from no port" }
    return $source
}

proc plain_name {inst} { string map {\\ {}} [$inst getName] }

# scan flops and lockup latches, each by the pin that takes the chain's data
set elements {}
set latches {}
set faults {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
        dict set elements $inst SCD
    } elseif {[$inst findITerm D] ne "NULL" && ([$inst findITerm GATE_N] ne "NULL" || [$inst findITerm GATE] ne "NULL")} {
        dict set elements $inst D
        lappend latches $inst
    }
}
if {![dict size $elements]} { stop "no scan flops in $::env(VIEWS_DB)" }

# every scan enable, clock gates included, comes from scan_en
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL"} continue
    lassign [trace_back [$enable getNet]] kind source a b
    if {$kind eq "pin"} {
        lappend faults "[plain_name $inst]/SCE is driven from [plain_name $source]/$a, not from scan_en"
    } elseif {$kind ne "port" || $source ne "scan_en" || $a % 2} {
        lappend faults "[plain_name $inst]/SCE is driven from $kind $source, not from scan_en"
    }
}

# the element that each source feeds
set next {}
foreach {inst pin} $elements {
    lassign [trace_back [[$inst findITerm $pin] getNet]] kind source a b
    if {$kind eq "port"} {
        set key $source
        set inversions $a
    } elseif {$kind eq "pin" && [dict exists $elements $source] && $a eq "Q"} {
        set key $source
        set inversions $b
    } else {
        if {$kind eq "pin"} {
            lappend faults "[plain_name $inst]/$pin takes its scan data from [plain_name $source]/$a"
        } else {
            lappend faults "[plain_name $inst]/$pin has no scan data driver"
        }
        continue
    }
    if {[dict exists $next $key]} {
        lappend faults "[expr {$kind eq "port" ? $key : [plain_name $key]}] feeds both [plain_name [lindex [dict get $next $key] 0]] and [plain_name $inst]"
    }
    dict set next $key [list $inst $inversions]
}

# chains from each scan input to its scan output
set chains {}
set visited {}
set ports [lsort -dictionary [lmap port [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$port getName]]} continue
    $port getName
}]]
if {![llength $ports]} { stop "no scan_in ports" }
foreach port $ports {
    regexp {\[(\d+)\]} $port -> index
    set out "scan_out\[$index\]"
    set out_term [$block findBTerm $out]
    if {$out_term eq "NULL"} { stop "$port has no $out" }
    lassign [trace_back [$out_term getNet]] kind last pin out_inversions
    if {$kind ne "pin" || ![dict exists $elements $last]} {
        lappend faults "$out is driven from $kind [expr {$kind eq "pin" ? [plain_name $last] : $last}], not from a scan cell"
        continue
    }
    set cells {}
    set lockups {}
    set inversions 0
    set key $port
    set previous_clock ""
    while {[dict exists $next $key]} {
        lassign [dict get $next $key] inst link_inversions
        if {[dict exists $visited $inst]} {
            lappend faults "chain $index runs into [plain_name $inst] a second time"
            break
        }
        dict set visited $inst $index
        incr inversions $link_inversions
        if {$inst in $latches} {
            set gate [expr {[$inst findITerm GATE_N] ne "NULL" ? "GATE_N" : "GATE"}]
            lappend lockups [list name [plain_name $inst] after [lindex $cells end 0] clock [clock_of $inst $gate]]
        } else {
            set clock [clock_of $inst CLK]
            lappend cells [list [plain_name $inst] $clock [expr {$inversions % 2}]]
        }
        set key $inst
        if {$inst eq $last} break
    }
    if {$key ne $last} {
        set stopped [expr {$key eq $port ? $port : [plain_name $key]}]
        lappend faults "chain $index stops after $stopped, [llength $cells] cells from $port, and does not reach $out"
        continue
    }
    lappend chains [list index $index in $port out $out cells $cells lockups $lockups \
        inverted [expr {($inversions + $out_inversions) % 2}]]
}
foreach inst [dict keys $elements] {
    if {![dict exists $visited $inst]} { lappend faults "[plain_name $inst] is in no chain" }
}
if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "fault: $fault" }
    stop "[llength $faults] faults in the scan chains of $::env(VIEWS_DB)"
}

# Port settings in shift come from the shift constraints. Capture keeps scan_mode as in shift, so
# that the tester still holds the resets, and takes scan_en from the functional constraints.
proc case_values {file} {
    set handle [open $file]
    set values {}
    foreach {- value port} [regexp -all -inline {set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]} [read $handle]] {
        dict set values $port $value
    }
    close $handle
    return $values
}
set shift [case_values constraints/${top}_shift.sdc]
set functional [case_values constraints/${top}_func.sdc]
foreach port {scan_en scan_mode} {
    if {![dict exists $shift $port] || ![dict exists $functional $port]} { stop "the constraints give $port no value in both modes" }
}
set capture [dict create scan_en [dict get $functional scan_en] scan_mode [dict get $shift scan_mode]]

# description
proc quote {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }
proc flag {value} { expr {$value ? "true" : "false"} }
proc settings {values} {
    set fields [lmap {port value} [dict merge $values {core_rst_n 1 reg_rst_n 1}] { format "%s: %s" [quote $port] $value }]
    return "{[join $fields {, }]}"
}

set handle [open $output w]
puts $handle "\{"
puts $handle "  \"design\": [quote $top],"
puts $handle "  \"source\": [quote $::env(VIEWS_DB)],"
puts $handle "  \"cell_order\": \"scan_in to scan_out\","
puts $handle "  \"shift\": [settings $shift],"
puts $handle "  \"capture\": [settings $capture],"
puts $handle "  \"chains\": \["
set chain_texts {}
foreach chain $chains {
    dict with chain {
        set clocks [lsort -unique [lmap cell $cells { lindex $cell 1 }]]
        set lockup_texts [lmap lockup $lockups {
            format "{\"name\": %s, \"after\": %s, \"clock\": %s}" [quote [dict get $lockup name]] \
                [quote [dict get $lockup after]] [quote [dict get $lockup clock]]
        }]
        set cell_texts [lmap cell $cells {
            lassign $cell name clock cell_inverted
            format "        {\"name\": %s, \"clock\": %s, \"inverted\": %s}" [quote $name] [quote $clock] [flag $cell_inverted]
        }]
        lappend chain_texts [join [list \
            "    \{" \
            "      \"name\": [quote chain$index]," \
            "      \"scan_in\": [quote $in]," \
            "      \"scan_out\": [quote $out]," \
            "      \"length\": [llength $cells]," \
            "      \"inverted\": [flag $inverted]," \
            "      \"clocks\": \[[join [lmap clock $clocks { quote $clock }] {, }]\]," \
            "      \"lockup_latches\": \[[join $lockup_texts {, }]\]," \
            "      \"cells\": \[" \
            [join $cell_texts ",\n"] \
            "      \]" \
            "    \}"] \n]
        puts [format "chain %d: %s to %s, %d cells, %d lockup latches, clocks %s" \
            $index $in $out [llength $cells] [llength $lockups] [join $clocks {, }]]
    }
}
puts $handle [join $chain_texts ",\n"]
puts $handle "  \]"
puts $handle "\}"
close $handle
puts "scan trace: [llength $chains] chains, [dict size $elements] cells, written to $output"
