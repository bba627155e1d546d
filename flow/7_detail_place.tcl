source flow/load.tcl
source flow/report.tcl
load_stage $build/6_repair.odb

detailed_placement

# Legalization costs a few tens of picoseconds on the closest core paths, so a short
# repair follows and the cells it touches are legalized again
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_db $build/7_place.odb
write_def $build/7_place.def

# Cells as placed, without the macros
set block [ord::get_db_block]
set counts [dict create cells 0 flops 0 latches 0 buffers 0 inverters 0 ties 0 clock_gates 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    switch -glob $name {
        sg13g2_sdf* - sg13g2_df* { dict incr counts flops }
        sg13g2_dl* { dict incr counts latches }
        sg13g2_buf* - sg13g2_dlygate* { dict incr counts buffers }
        sg13g2_inv* { dict incr counts inverters }
        sg13g2_tie* { dict incr counts ties }
        sg13g2_slgcp* { dict incr counts clock_gates }
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set summary [open $reports/place_summary.txt w]
puts $summary "stage 7_place"
dict for {key value} $counts {
    puts $summary [format "%-22s %d" $key $value]
}
puts $summary [format "%-22s %.0f" cell_area_um2 $cell_area]
puts $summary [format "%-22s %.0f" macro_area_um2 $macro_area]
puts $summary [format "%-22s %.0f" core_area_um2 $core_area]
puts $summary [format "%-22s %.1f" utilization_pct $utilization]
puts $summary ""
puts $summary [clock_slack_table]
close $summary
puts [exec cat $reports/place_summary.txt]

# Paths of interest
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} > $reports/place_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/place_hold.txt

# SRAM read paths, one report a kind of memory, and the merge's own paths
set reads [dict create fail_bank {u_bank*.u_sram.u_macro/B_DOUT*} compactor_table {u_expander*.u_table.u_macro/A_DOUT*} \
    record_buffer {u_writer.u_buffer_*.u_macro/B_DOUT*}]
set report [open $reports/place_sram_read.txt w]
close $report
dict for {memory pattern} $reads {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        utl::error FLW 70 "no read data pins match $pattern"
    }
    set report [open $reports/place_sram_read.txt a]
    puts $report "$memory read"
    close $report
    report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -from $pins >> $reports/place_sram_read.txt
}
set merge [get_cells -quiet u_merge.*]
if {[llength $merge] == 0} {
    utl::error FLW 71 "no cells match u_merge.*"
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} \
    -from $merge -to $merge > $reports/place_merge.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# Layout picture, macros and cells only
save_image -width 1400 -display_option {Layers/TopMetal1 false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $build/7_place.bmp
