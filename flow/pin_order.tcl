read_db $::env(PIN_REFERENCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc stop {message} {
    puts "PIN ORDER FAILED: $message"
    exit 1
}

set groups {
    pixel {^s_pix_}
    table {^s_tab_}
    profile {^m_prof_}
    register {^s_axil_}
    control {^(core_clk|reg_clk|core_rst_n|reg_rst_n|scan_en|scan_mode|scan_in|scan_out)(\[|$)}
}

# each pin by interface, edge, position along the edge and layer
set entries {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set group ""
    dict for {candidate pattern} $groups {
        if {[regexp $pattern $name]} { set group $candidate }
    }
    if {$group eq ""} { stop "port $name belongs to no interface" }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} { stop "port $name has [llength $bpins] pins" }
    set boxes [[lindex $bpins 0] getBoxes]
    if {[llength $boxes] != 1} { stop "pin $name has [llength $boxes] shapes" }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [dict create \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    if {[dict get $distances $edge] > $dbu} { stop "pin $name lies inside the die" }
    set position [expr {$edge in {north south} ? $x : $y}]
    lappend entries [list $group $edge $position $layer $name]
}

# every interface on one edge, its pins ranked by position; pins that share a position on
# different layers share a rank
set handle [open $::env(PIN_ORDER) w]
puts $handle "interface\tedge\trank\tlayer\tpin"
foreach group [dict keys $groups] {
    set members [lsort -integer -index 2 [lsearch -all -inline -index 0 $entries $group]]
    if {![llength $members]} { stop "interface $group has no pins" }
    set edges [lsort -unique [lmap entry $members { lindex $entry 1 }]]
    if {[llength $edges] != 1} { stop "interface $group lies on the edges $edges" }
    set rank -1
    set last ""
    foreach entry [lsort -integer -index 2 [lsort -index 4 $members]] {
        lassign $entry - edge position layer name
        if {$position ne $last} { incr rank }
        set last $position
        puts $handle [join [list $group $edge $rank $layer $name] \t]
    }
    puts [format "pin order: %-9s %-6s %3d pins in %3d places" $group $edges [llength $members] [expr {$rank + 1}]]
}
close $handle
