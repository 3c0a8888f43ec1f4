# routed layout, read from the DEF on the technology, cell and macro LEF as sign-off reads it
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    if {[file exists $platform/lef/$master.lef]} {
        read_lef $platform/lef/$master.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
}
read_def $::env(VIEWS_DEF)
