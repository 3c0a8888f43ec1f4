source [file join [file dirname [info script]] setup.tcl]
set abstract build/views/$top.lef
if {[info exists ::env(ABSTRACT)]} { set abstract $::env(ABSTRACT) }
set pin_list build/views/work/abstract_pins.txt
if {[info exists ::env(PIN_LIST)]} { set pin_list $::env(PIN_LIST) }
file mkdir [file dirname $pin_list]

proc stop {message} {
    puts "ABSTRACT CHECK FAILED: $message"
    exit 1
}

# routed layout
foreach file $lef_files { read_lef $file }
read_def $layout/final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the abstract, read as a library of its own, where any message is a fault
if {![file exists $abstract]} { stop "$abstract is missing" }
set libraries [[ord::get_db] getLibs]
with_output_to_variable messages [list read_lef -library $abstract]
puts -nonewline $messages
if {[regexp -nocase {warning|error} $messages]} { stop "reading $abstract raised the messages above" }
set macro NULL
foreach library [[ord::get_db] getLibs] {
    if {$library ni $libraries} { set macro [$library findMaster $top] }
}
if {$macro eq "NULL"} { stop "$abstract has no macro $top" }

set faults {}
proc fault {message} {
    lappend ::faults $message
    puts "fault: $message"
}

# outline
set die [$block getDieArea]
if {[$macro getType] ne "BLOCK"} { fault "$top is of class [$macro getType], not BLOCK" }
if {[$macro getWidth] != [$die dx] || [$macro getHeight] != [$die dy]} {
    fault "$top is [$macro getWidth] by [$macro getHeight], the die [$die dx] by [$die dy]"
}

# Antenna figures are read from the text, as the reader keeps them without a plain query. A figure
# stated on several layers counts at its largest.
proc antenna_figures {file} {
    set figures {}
    set handle [open $file]
    set macro ""
    set pin ""
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} { set pin "" }
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
        if {$pin eq "" || ![regexp {^\s*ANTENNA(GATEAREA|DIFFAREA)\s+([\d.]+)} $line -> kind area]} continue
        set key [list $macro $pin $kind]
        if {![dict exists $figures {*}$key] || [dict get $figures {*}$key] < $area} { dict set figures {*}$key $area }
    }
    close $handle
    return $figures
}

proc figure {figures args} {
    expr {[dict exists $figures {*}$args] ? [dict get $figures {*}$args] : 0.0}
}

set cell_figures {}
foreach file $lef_files { set cell_figures [dict merge $cell_figures [antenna_figures $file]] }
set stated [antenna_figures $abstract]

proc differs {expected found} {
    expr {abs($expected - $found) > 0.001 + 0.005 * $expected}
}

# each pin against its net in the layout
set checked 0
set list [open $pin_list w]
puts $list "outline [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set mterm [$macro findMTerm $name]
    if {$mterm eq "NULL"} {
        fault "$name has no pin in the abstract"
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        fault "$name is [$mterm getIoType] in the abstract and [$bterm getIoType] in the layout"
    }

    # shapes
    set layout_shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layout_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set abstract_shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend abstract_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[lsort $layout_shapes] ne [lsort $abstract_shapes]} {
        fault "$name has the shapes {$abstract_shapes} in the abstract and {$layout_shapes} in the layout"
    }
    foreach shape $layout_shapes { puts $list "$name [lindex $shape 0] [lrange $shape 1 end]" }

    # gate and diffusion on the net
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
            set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal]} { set gate [expr {$gate + [figure $cell_figures {*}$key GATEAREA]}] }
        set diffusion [expr {$diffusion + [figure $cell_figures {*}$key DIFFAREA]}]
    }
    set stated_gate [figure $stated $top $name GATEAREA]
    set stated_diffusion [figure $stated $top $name DIFFAREA]
    if {[differs $gate $stated_gate]} {
        fault [format "%s: gate area %.4f um2 in the abstract, %.4f um2 on the net" $name $stated_gate $gate]
    }
    if {[differs $diffusion $stated_diffusion]} {
        fault [format "%s: diffusion area %.4f um2 in the abstract, %.4f um2 on the net" $name $stated_diffusion $diffusion]
    }

    incr checked
}
close $list
foreach mterm [$macro getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} { fault "[$mterm getName] is in the abstract only" }
}

if {[llength $faults]} { stop "[llength $faults] faults in $abstract" }
puts "abstract check: $checked pins of $abstract agree with $layout/final.def"
