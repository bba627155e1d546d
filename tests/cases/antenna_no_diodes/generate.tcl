# Final database without its antenna diodes
read_db $::env(ODB)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "$removed diodes removed"
write_db $::env(OUTPUT)
