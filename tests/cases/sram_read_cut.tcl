# a copy of a routed database in which the data outputs of the first SRAM macro drive nothing
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set cut 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            $iterm disconnect
            incr cut
        }
    }
    puts "cut $cut data outputs of [$inst getName]"
    break
}

write_db $::env(FAULT_DB)
