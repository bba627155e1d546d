# Placed database with three more fail bank macros than the floorplan holds
read_db $::env(ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]

foreach k {0 1 2} {
    set macro [odb::dbInst_create $block $master extra_bank_$k]
    $macro setLocation 0 0
    $macro setPlacementStatus PLACED
}
write_db $::env(OUTPUT)
