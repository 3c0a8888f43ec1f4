set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set layout build/eco/layout
if {[info exists ::env(LAYOUT_DIR)]} { set layout $::env(LAYOUT_DIR) }

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach file [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
        $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef] {
    read_lef $file
}
read_def $layout/final.def

# the region of the cells that the change added, to the east edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $layout/eco_changes.txt]
set added {}
foreach line [split [read $handle] \n] {
    if {[regexp {^  (\S+) sg13g2_\S+ at } $line -> name]} { lappend added $name }
}
close $handle
if {[llength $added] == 0} { error "no new cells in $layout/eco_changes.txt" }
set boxes {}
foreach name $added {
    set cell [$block findInst $name]
    if {$cell eq "NULL"} { error "no cell $name" }
    lappend boxes [$cell getBBox]
}
set margin [expr {30 * $dbu}]
set die [$block getDieArea]
set x0 [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin)}]
set y0 [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin)}]
set x1 [$die xMax]
set y1 [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin)}]
save_image -width 700 -area [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $dbu} }] \
    -display_option {Rows/CoreSite false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $layout/eco_detail.png
