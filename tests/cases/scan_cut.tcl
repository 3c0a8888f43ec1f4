read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# the flop that ends chain 3, behind the buffers of the scan output
set driver [[[$block findBTerm {scan_out[3]}] getNet] getFirstOutput]
while {[[$driver getInst] findITerm SCD] eq "NULL"} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
}
[[$driver getInst] findITerm SCD] disconnect
puts "cut the scan input of [[$driver getInst] getName]"

write_db $::env(FAULT_DB)
