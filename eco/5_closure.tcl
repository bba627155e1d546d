# ECO 1 repair round on extracted parasitics, for what routing of the change left
source flow/load.tcl
source flow/report_clocks.tcl
source eco/repair.tcl
set eco_build $::env(ECO_BUILD)
set ::clock_tree_built 1
load_stage $eco_build/4_route.odb
set block [ord::get_db_block]
source $eco_build/eco_change_repair.tcl

proc shift_hold {} {
    set_case_analysis 1 [get_ports scan_en]
    set slack [worst_slack -min -corner fast]
    set_case_analysis 0 [get_ports scan_en]
    return $slack
}

proc misses {} {
    return [list [worst_slack -max -corner slow] [worst_slack -min -corner fast] [shift_hold] \
        [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
}

read_spef -corner slow $eco_build/eco_route_slow.spef
read_spef -corner fast $eco_build/eco_route_fast.spef
lassign [misses] setup hold shift electrical
utl::info FLW 250 "extracted after routing the change: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, shift hold [format %.3f $shift] ns, $electrical slew or load misses"

if {$setup >= 0.0 && $hold >= 0.0 && $shift >= 0.0 && $electrical == 0} {
    utl::info FLW 251 "no miss, so the routed change stands"
    write_db $eco_build/9_3_eco.odb
    exit
}

# Repair against the extracted wires, as before routing. Routing of the repair adds wire, so
# setup and hold keep a small margin.
set placed [release_cells $eco_new_cells]
set before [release_cells {}]
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_routing_layer}-${max_routing_layer}
set_route_capacity
foreach {layer adjustment} {Metal3 0.4 Metal4 0.0 Metal5 0.0} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion -congestion_iterations 5
repair_design -slew_margin 20 -cap_margin 25
repair_new_logic $placed 0.05 0.03
keep_release_places $placed
legalize_new_cells $placed

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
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
global_connect
global_route -end_incremental -allow_congestion -congestion_iterations 5
utl::info FLW 252 "[dict size $touched] nets routed again after the repair"

set_routing_layers -signal Metal1-${max_routing_layer} -clock Metal1-${max_routing_layer}
detailed_route \
    -output_drc $reports/eco_closure_drc.rpt \
    -droute_end_iter 14 \
    -verbose 1
check_antennas -report_file $reports/eco_closure_antenna.rpt
if {[ant::antenna_violation_count] > 0} {
    set existing [$block getInsts]
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    foreach inst $existing {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $existing {
        $inst setPlacementStatus PLACED
    }
    global_connect
    detailed_route \
        -output_drc $reports/eco_closure_drc.rpt \
        -droute_end_iter 14 \
        -verbose 1
    check_antennas -report_file $reports/eco_closure_antenna.rpt
}
utl::info FLW 253 "[ant::antenna_violation_count] nets break the antenna rule after the repair round"

write_db $eco_build/9_3_eco.odb

extract_corners $eco_build/eco_closure
lassign [misses] setup hold shift electrical
utl::info FLW 254 "extracted after the repair round: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, shift hold [format %.3f $shift] ns, $electrical slew or load misses"
write_report $reports/eco_closure_slack.txt [corner_slack_table]
