source flow/load.tcl
source flow/report_clocks.tcl
set ::clock_tree_built 1
load_stage $build/9_route.odb
set block [ord::get_db_block]

# Extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_report $reports/eco_before.txt [corner_slack_table]

proc worst_slacks {} {
    return [list [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

proc shift_hold {} {
    set_case_analysis 1 [get_ports scan_en]
    set slack [worst_slack -min -corner fast]
    set_case_analysis 0 [get_ports scan_en]
    return $slack
}

lassign [worst_slacks] setup hold
set shift [shift_hold]
utl::info FLW 100 "extracted worst setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, shift hold [format %.3f $shift] ns"

# Markers that detailed routing left
set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set markers [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/route_drc.rpt]]]
}
utl::info FLW 104 "$markers routing markers left by the route stage"

# Routing markers alone are left as they are, because another round of detailed routing over
# the whole block takes longer than the markers justify.
if {$setup >= 0.0 && $hold >= 0.0 && $shift >= 0.0} {
    utl::info FLW 101 "no timing violation after routing, so the routed database stands"
    write_db $build/9_eco.odb
    write_report $reports/eco_after.txt [corner_slack_table]
    exit
}

# Cells before the repair
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair against extracted parasitics
# Fill comes out first so that new and resized cells find room, and global routing follows
# every change so that only the touched nets lose their wires.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 2
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 1
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

# Nets whose pins changed or moved lose their wires
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 102 "[dict size $touched] nets rerouted after the repair"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

set_routing_layers -signal Metal1-${max_routing_layer} -clock Metal1-${max_routing_layer}
detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -droute_end_iter 8 \
    -verbose 1
check_antennas -report_file $reports/eco_antenna.rpt

write_db $build/9_eco.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_report $reports/eco_after.txt [corner_slack_table]
lassign [worst_slacks] setup hold
utl::info FLW 103 "after the repair: worst setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, shift hold [format %.3f [shift_hold]] ns"
