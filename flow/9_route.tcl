source flow/load.tcl
source flow/report_clocks.tcl
source flow/clock_guides.tcl
set ::clock_tree_built 1
load_stage $build/8_cts.odb
set block [ord::get_db_block]

# Diodes at the SRAM edges
# The macros' abstracts carry no antenna values, so check_antennas cannot see a long net into or
# out of one. Each macro input, and each gate that a macro output drives, gets its own diode.
# Inputs held by a tie cell are left out, since the tie's own diffusion sits beside the pin.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net box} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master macro_diode_$diodes]
    incr diodes
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set tied 0
            foreach driver [$net getITerms] {
                if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {!$tied} {
                add_diode $net [$iterm getBBox]
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    add_diode $net [[$load getInst] getBBox]
                }
            }
        }
    }
}
utl::info FLW 90 "$diodes diodes at macro pins"
global_connect
detailed_placement
check_placement

# Metal4 over the SRAMs
# The macros leave narrow Metal4 gaps between their upright supply bars. Global routing counts
# almost none of them, but detailed routing used them for nets crossing a table and shorted
# against the bars there. An obstruction over each macro keeps Metal4 outside.
set metal4 [[[ord::get_db] getTech] findLayer Metal4]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Global route
# Metal2 and Metal3 carry most pin access, so they are derated most. Metal4 and Metal5 get a small
# derate, so that detailed routing finds room beside the SRAM supply pins and the macro straps.
# TopMetal1 keeps full capacity, since over the banks and tables it is the only upright layer,
# except over the tables themselves (see set_route_capacity). Before that exception, global
# routing of the frozen outline ended with no overflow, using 57% of Metal2, 63% of Metal3, 18%
# of Metal4 and 30% of Metal5; derating the three upper layers by 15% still overflowed after 24
# extra iterations.
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_routing_layer}-${max_routing_layer}
set_route_capacity
# Metal3 is derated by 40% here, and Metal4 and Metal5 not at all. With the common values the tree
# database of this build left nine overflowing edges after 30 rounds, all in one column at
# x = 1,634 to 1,642 um north of lane 1's table, where the dedup window's registers stand among the
# lane logic; with Metal3 at 40% alone, four were left there on Metal4 and Metal5. The detailed
# router refuses congested guides (DRT-0352), so the stage stops at once on any overflowing edge.
# ROUTE_ADJUSTMENTS replaces these figures for a layout whose placement needs more Metal3
# (revision 03: 0.25, eco/revision03.mk); the later stages read the same variable.
set signal_adjustments {Metal3 0.4 Metal4 0.0 Metal5 0.0}
if {[info exists ::env(ROUTE_ADJUSTMENTS)] && $::env(ROUTE_ADJUSTMENTS) ne ""} {
    set signal_adjustments $::env(ROUTE_ADJUSTMENTS)
}
foreach {layer adjustment} $signal_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Later calls allow congestion, since each call resets the flag, and take only a few rounds: with
# the default of 50, the incremental route after repair ran for over half an hour on one thread.
# The router writes the report only when edges overflow, so an older report must not be read again
file delete -force $reports/route_congestion.rpt
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $reports/route_congestion.rpt -verbose
set overflow_edges 0
if {[file exists $reports/route_congestion.rpt]} {
    set overflow_edges [regexp -all -line {^violation type:} [exec cat $reports/route_congestion.rpt]]
}
if {$overflow_edges > 0} {
    utl::error FLW 91 "global routing ended with $overflow_edges overflowing edges"
}
utl::info FLW 92 "global routing ended with no overflowing edge"
estimate_parasitics -global_routing
write_report $reports/route_global_slack.txt [corner_slack_table]

# Repair against global-route parasitics
set setup_margin 0.0
set hold_margin 0.08
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
global_route -start_incremental -allow_congestion -congestion_iterations 5
detailed_placement
# The incremental route writes no congestion report, so its warning is what shows overflow
utl::teeStringBegin
global_route -end_incremental -allow_congestion -congestion_iterations 5
set incremental_log [utl::teeStringEnd]
if {[string match *GRT-0115* $incremental_log]} {
    utl::warn FLW 93 "global routing after repair left overflowing edges"
} else {
    utl::info FLW 94 "global routing after repair left no overflowing edge"
}
estimate_parasitics -global_routing
# The 133 MHz grade repairs again on the global routes (ROUTE_ROUNDS rounds, flow/route_rounds.tcl);
# the releases leave it unset
if {[info exists ::env(ROUTE_ROUNDS)] && $::env(ROUTE_ROUNDS) ne ""} {
    set route_rounds $::env(ROUTE_ROUNDS)
    source flow/route_rounds.tcl
}

# Antennas
# The repair's own incremental route stops on congestion (GRT-0232). The stage then goes on, since
# the antenna rounds after detailed routing and in the repair stage check and repair every net.
if {[catch {repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20} message]} {
    utl::warn FLW 95 "antenna repair before detailed routing stopped: $message"
}
check_placement

# Fill before detailed routing keeps the fill cells clear of the wires
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_report $reports/route_global_repaired.txt [corner_slack_table]
utl::redirectStringBegin
report_wire_length -global_route -summary
write_report $reports/route_global_wire.txt [utl::redirectStringEnd]

# Clock nets that global routing sent round get straight guides for detailed routing
guide_detoured_clocks

write_db $build/9_global_route.odb

# Detailed route, nothing on TopMetal2
set_routing_layers -signal Metal1-${max_routing_layer} -clock Metal1-${max_routing_layer}
# Past the first few iterations each takes the router five minutes or more for a few dozen
# markers, so the stage stops after 12 and reports what remains.
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -drc_report_iter_step 4 \
    -droute_end_iter 12 \
    -verbose 1

# Antenna round after detailed routing
check_antennas -report_file $reports/route_antenna_first.rpt
if {[ant::antenna_violation_count] > 0} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    detailed_placement
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route \
        -output_drc $reports/route_drc.rpt \
        -droute_end_iter 12 \
        -verbose 1
}
check_antennas -report_file $reports/route_antenna.rpt
set antenna_nets [ant::antenna_violation_count]

write_db $build/9_route.odb
write_def $build/9_route.def

# Reports on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set drc_count 0
if {[file exists $reports/route_drc.rpt]} {
    set drc_count [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/route_drc.rpt]]]
}
utl::redirectStringBegin
report_wire_length -detailed_route -summary
set wire_length [utl::redirectStringEnd]
write_report $reports/route_summary.txt "drc_violations $drc_count\nantenna_nets $antenna_nets\n$wire_length"
write_report $reports/route_slack.txt [corner_slack_table]
write_report $reports/route_tree.txt [clock_tree_table]
write_report $reports/route_lanes.txt [lane_clock_table]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} > $reports/route_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/route_hold.txt
