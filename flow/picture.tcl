set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set layout build/layout
if {[info exists ::env(LAYOUT_DIR)]} { set layout $::env(LAYOUT_DIR) }

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_lefs [list $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef]
if {[info exists ::env(MACRO_MASTERS)] && $::env(MACRO_MASTERS) ne ""} {
    set macro_lefs [lmap master $::env(MACRO_MASTERS) {
        expr {[file exists $platform/lef/$master.lef] ? "$platform/lef/$master.lef" : "$kit/sg13g2_sram/lef/$master.lef"}
    }]
}
foreach file [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef {*}$macro_lefs] {
    read_lef $file
}
set stage placed
if {[info exists ::env(STAGE)]} { set stage $::env(STAGE) }
read_def $layout/$stage.def

# macros, cells, pins and wires, without rows and supply straps
save_image -width 1000 \
    -display_option {Rows/CoreSite false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $layout/$stage.png
