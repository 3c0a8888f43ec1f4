set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set layout $::env(LAYOUT_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach file [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
        $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef] {
    read_lef $file
}
read_def $layout/$::env(STAGE).def

# spare islands and macros alone
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} { odb::dbInst_destroy $inst }
}
save_image -width 1400 \
    -display_option {Rows/CoreSite false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Misc/Instances/Names false} \
    $layout/$::env(STAGE)_spares.png
