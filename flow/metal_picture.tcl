set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set layout $::env(LAYOUT_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach file [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
        $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef] {
    read_lef $file
}
read_def $layout/final.def
set block [ord::get_db_block]

# the change's nets, the cells on them and the macros alone
set shown {}
foreach net [$block getNets] {
    if {[string match status_* [$net getName]]} {
        foreach iterm [$net getITerms] { dict set shown [[$iterm getInst] getName] 1 }
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {[dict size $shown] == 0} {
    puts "METAL PICTURE FAILED: no net of the change in $layout/final.def"
    exit 1
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $shown [$inst getName]]} { odb::dbInst_destroy $inst }
}
save_image -width 1400 \
    -display_option {Rows/CoreSite false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Clock false} \
    -display_option {Misc/Instances/Names false} \
    $layout/final_change.png
