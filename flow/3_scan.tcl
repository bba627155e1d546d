source flow/load.tcl
load_stage $build/2_floorplan.odb

# Scan flops go in before the power grid, since scan_replace fails on a database that has one
set_dft_config -max_chains $scan_chains
scan_replace

# Every scan flop's enable follows the port from here on. Clock gates also have an SCE
# pin, which the RTL ties to test_mode, so only cells with a scan input are connected.
set block [ord::get_db_block]
set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
    utl::error FLW 20 "no net on port scan_en"
}
set replaced 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set se [$inst findITerm SCE]
    if {[$inst findITerm SCD] ne "NULL"} {
        $se connect $enable
        incr replaced
    } elseif {[string match sg13g2_df* [$master getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain] > 0} {
    utl::error FLW 21 "flops left without scan: [lrange $plain 0 9]"
}
utl::info FLW 22 "$replaced scan flops on scan_en"

write_db $build/3_scan.odb
