source flow/load.tcl
source flow/report_clocks.tcl
set ::clock_tree_built 1
load_stage $build/9_1_named.odb
set block [ord::get_db_block]

proc worst_slacks {} {
    return [list [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

proc shift_hold {} {
    set_case_analysis 1 [get_ports scan_en]
    set slack [worst_slack -min -corner fast]
    set_case_analysis 0 [get_ports scan_en]
    return $slack
}

proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Mean rising arrival over a clock's register clock pins, midway between early and late
proc mean_arrival {clock corner} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set arrivals [pin_arrivals $pin]
        if {[dict exists $arrivals [list $clock $corner min]]} {
            set total [expr {$total + ([dict get $arrivals [list $clock $corner min]] + [dict get $arrivals [list $clock $corner max]]) / 2.0}]
            incr count
        }
    }
    return [expr {$count > 0 ? $total / $count : 0.0}]
}

read_spef -corner slow $build/eco_slow.spef
read_spef -corner fast $build/eco_fast.spef
write_report $reports/eco_before.txt [corner_slack_table]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} > $reports/eco_before_setup.txt
lassign [worst_slacks] setup hold
set shift [shift_hold]
set electrical [electrical_misses]
utl::info FLW 100 "extracted worst setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, shift hold [format %.3f $shift] ns, $electrical slew or load misses"

# Markers that detailed routing left, by net
set marked {}
if {[file exists $reports/route_drc.rpt]} {
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [exec cat $reports/route_drc.rpt]] {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                set net [$block findNet [string map {\\ ""} $name]]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set marked [$net getName] $net
                }
            }
        }
    }
}
utl::info FLW 104 "[dict size $marked] signal nets carry markers left by the route stage"

# Mean clock arrivals, with the fab tree's target
set core_mean [mean_arrival core_clk slow]
set fab_mean [mean_arrival fab_clk slow]
set fab_window 0.3
set fab_short [expr {$fab_mean < $core_mean - $fab_window}]
utl::info FLW 105 "mean clock arrival at the slow corner: core_clk [format %.3f $core_mean] ns, fab_clk [format %.3f $fab_mean] ns"

# Register clock pins whose edge is slow, by leaf net
# Sign-off holds every register's clock edge under 0.15 ns at the typical corner. The limit here
# is taken at the slow corner, whose edges are slower. At 0.15 ns it left five edges of 0.17 ns at
# the typical corner after rerouting; at 0.12 ns it buffered one more net, left 15 edges of up to
# 0.22 ns and two hold misses between head-buffer entries of the merge, so it stays at 0.15 ns.
set clock_slew_limit 0.15
proc slow_clock_pins {limit} {
    set nets {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $limit} {
            dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    return $nets
}
set slow_clocks [slow_clock_pins $clock_slew_limit]
utl::info FLW 113 "[dict size $slow_clocks] clock nets with register clock edges over $clock_slew_limit ns at the slow corner"

# A clean routed database stands as it is
if {$setup >= 0.0 && $hold >= 0.0 && $shift >= 0.0 && $electrical == 0 && [dict size $marked] == 0 && !$fab_short
        && [dict size $slow_clocks] == 0} {
    utl::info FLW 101 "no timing, load or routing miss after routing, so the routed database stands"
    write_db $build/9_eco.odb
    foreach corner {slow fast} {
        file copy -force $build/eco_$corner.spef $build/eco_after_$corner.spef
    }
    exit
}

# Cells before the repair
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
# The same capacities as in the route stage: without them the rerouted nets were planned on the
# full capacity of every layer.
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_routing_layer}-${max_routing_layer}
set_route_capacity
set signal_adjustments {Metal3 0.4 Metal4 0.0 Metal5 0.0}
if {[info exists ::env(ROUTE_ADJUSTMENTS)] && $::env(ROUTE_ADJUSTMENTS) ne ""} {
    set signal_adjustments $::env(ROUTE_ADJUSTMENTS)
}
foreach {layer adjustment} $signal_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion -congestion_iterations 5

# Fab clock delay
# In scan shift one test clock reaches every clock port, and the port budgets count from the
# mean arrival at the registers, which the long core tree sets. The fab tree is short, so the AHB
# outputs change before that mean and miss their hold check in shift. Buffers at the fab_clk pin
# bring the fab tree to within 0.3 ns of the core tree's mean at the slow corner; at 0.55 ns, where
# 12 buffers left it on the fourth build, the outputs missed by up to 0.041 ns at the fast corner. In functional
# mode the AHB budgets count from the fab tree itself, and its crossings are bounded without
# clock latency, so nothing else moves.

# The buffers stand 20 um inside the pin's edge
set port_box [[lindex [[$block findBTerm fab_clk] getBPins] 0] getBBox]
set core_box [$block getCoreArea]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set port_x [expr {min(max($port_x, [microns [$core_box xMin]] + 20.0), [microns [$core_box xMax]] - 20.0)}]
set port_y [expr {min(max($port_y, [microns [$core_box yMin]] + 20.0), [microns [$core_box yMax]] - 20.0)}]
# The buffers stand together, so the nets between them are left without wires when the
# arrival is taken again.
set delay_buffers 0
while {$fab_mean < $core_mean - $fab_window && $delay_buffers < 20} {
    insert_buffer -net fab_clk -buffer_cell sg13g2_buf_8 -location [list $port_x $port_y] \
        -buffer_name fab_clk_delay_$delay_buffers -net_name fab_clk_delay_$delay_buffers
    incr delay_buffers
    set fab_mean [mean_arrival fab_clk slow]
}
utl::info FLW 106 "$delay_buffers delay buffers at fab_clk, whose mean arrival is now [format %.3f $fab_mean] ns"

# Slow clock edges
# A leaf net that reaches a few registers far from the rest (on the last build, three bits of each
# head-buffer entry of the merge, 300 um from their leaf buffer) gives them a slow edge. Those
# registers get a buffer of their own at their centre, so the long wire ends at one buffer input.
set clock_buffers 0
dict for {net pins} $slow_clocks {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
        set x [expr {$x + [microns $pin_x]}]
        set y [expr {$y + [microns $pin_y]}]
    }
    set count [llength $pins]
    insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -location [list [expr {$x / $count}] [expr {$y / $count}]] \
        -buffer_name clock_edge_$clock_buffers -net_name clock_edge_$clock_buffers
    incr clock_buffers
}
utl::info FLW 114 "$clock_buffers buffers beside registers with slow clock edges"

# SRAM pins
# The macros allow 0.595 ns of slew at an input and 64 fF of load at an output. Repair alone
# left a few of them over after routing: an input fed from a small cell 100 um or more away, and a
# table output whose register stands beside the next gap. Each input whose slew on the extracted
# wires is over 0.45 ns gets a buffer of its own beside the pin, and each output whose load is over
# 45 fF drives a buffer beside the pin that takes the whole net. The short nets at the pins keep
# their stale extracted values until routing, so repair leaves them alone.
proc net_load {net} {
    utl::redirectStringBegin
    report_net -scene slow [get_full_name $net]
    set text [utl::redirectStringEnd]
    if {![regexp {Total capacitance: *[0-9.]+-([0-9.]+)} $text -> load]
            && ![regexp {Total capacitance: *([0-9.]+)} $text -> load]} {
        utl::error FLW 111 "no load found for net [get_full_name $net]"
    }
    return $load
}

proc isolate_sram_pins {slew_limit load_limit} {
    global block
    set pin_nets {}
    set inputs 0
    set outputs 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [get_pins $name/[[$iterm getMTerm] getName]]
            set pin_box [$iterm getBBox]
            # 10 um outside the edge that holds the pin; placement moves it to the nearest row
            set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
            if {abs([$pin_box yMin] - [$box yMin]) < abs([$pin_box yMax] - [$box yMax])} {
                set y [expr {[microns [$box yMin]] - 10.0}]
            } else {
                set y [expr {[microns [$box yMax]] + 10.0}]
            }
            if {[$iterm isInputSignal]} {
                if {[get_property $pin slew_max] > $slew_limit} {
                    insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 -location [list $x $y] \
                        -buffer_name sram_in_$inputs -net_name sram_in_$inputs
                    lappend pin_nets [get_nets -of_objects $pin]
                    incr inputs
                }
            } elseif {[$iterm isOutputSignal]} {
                if {[net_load [get_nets -of_objects $pin]] > $load_limit} {
                    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
                        -buffer_name sram_out_$outputs -net_name sram_out_$outputs
                    lappend pin_nets [get_nets -of_objects $pin]
                    incr outputs
                }
            }
        }
    }
    utl::info FLW 110 "buffers beside $inputs SRAM inputs with slew over $slew_limit ns and $outputs outputs with load over [expr {$load_limit * 1000}] fF"
    return $pin_nets
}
set sram_pin_nets [isolate_sram_pins 0.45 0.045]
if {[llength $sram_pin_nets] > 0} {
    set_dont_touch $sram_pin_nets
}

# Repair against extracted parasitics
# Slew and load first, the SRAM pins among them, then setup at the slow corner and hold at the
# fast one, in functional mode and with scan_en high for the chains. The margins cover what the
# new wires add once they are routed: without them 23 slew and load misses and -0.2 ns of setup
# came back after routing.
repair_design -slew_margin 20 -cap_margin 25
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 2
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 1
set_case_analysis 0 [get_ports scan_en]
if {[llength $sram_pin_nets] > 0} {
    unset_dont_touch $sram_pin_nets
}

# Only new and resized cells move
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins changed or moved lose their wires, and so do the nets with markers
set touched $marked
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
global_route -end_incremental -allow_congestion -congestion_iterations 5 -congestion_report_file $reports/eco_congestion.rpt

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Routing stops after 15 iterations a round. After eight it left 10 Metal5 shorts in the strip
# inside a table's pin edge, and the route stage cleared the same kind of markers in its 13th
# iteration, the first on stubborn tiles.
set_routing_layers -signal Metal1-${max_routing_layer} -clock Metal1-${max_routing_layer}
detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -droute_end_iter 14 \
    -verbose 1

# Antennas on the rerouted nets
# The first round is the repair command's own. A net that it leaves gets a diode beside each of
# its gate inputs in a second round, with its wires rerouted: on the last build one Metal5 net
# at a table's pin edge kept its ratio of 428 through five iterations of the command.
proc antenna_nets {report} {
    global block
    set nets {}
    foreach {line name} [regexp -all -inline -line {^Net: (\S+)} [exec cat $report]] {
        set net [$block findNet [string map {\\ ""} $name]]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    # Sorted by name, since the handles' text holds their addresses
    return [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets]
}

# Only the new diodes move, so that no routed pin is left off its wire
proc legalize_new {before} {
    set kept {}
    foreach inst $before {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    }
    detailed_placement
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }
}

# The 133 MHz grade (ECO_OWN_DIODES) takes the second kind of round from the start: on its second
# and fourth builds the repair command's own reroute left congested guides, and detailed routing
# then stopped (DRT-0352). OWN_DIODES does the same here and in the second repair round; revision
# 03's 120 MHz layout stopped so after its first repair (5 nets over the rule).
set eco_own_diodes [expr {([info exists ::env(ECO_OWN_DIODES)] && $::env(ECO_OWN_DIODES) ne "")
    || ([info exists ::env(OWN_DIODES)] && $::env(OWN_DIODES) ne "")}]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
check_antennas -report_file $reports/eco_antenna_first.rpt
file copy -force $reports/eco_antenna_first.rpt $reports/eco_antenna_round.rpt
set antenna_round 0
while {[ant::antenna_violation_count] > 0 && $antenna_round < 2} {
    incr antenna_round
    remove_fillers
    set before [$block getInsts]
    if {$antenna_round == 1 && !$eco_own_diodes} {
        if {[catch {repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20} message]} {
            utl::warn FLW 115 "antenna repair stopped: $message"
        }
        legalize_new $before
    } else {
        set nets [antenna_nets $reports/eco_antenna_round.rpt]
        set diodes {}
        global_route -start_incremental -allow_congestion -congestion_iterations 5
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
                    continue
                }
                set diode [odb::dbInst_create $block $diode_master eco_diode_$diode_count]
                incr diode_count
                lassign [$inst getLocation] x y
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
                [$diode findITerm A] connect $net
                lappend diodes $diode
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        legalize_new $before
        global_route -end_incremental -allow_congestion -congestion_iterations 5
        utl::info FLW 112 "[llength $diodes] diodes beside the gates of [llength $nets] nets over the antenna limit"
    }

    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route \
        -output_drc $reports/eco_drc.rpt \
        -droute_end_iter 14 \
        -verbose 1
    check_antennas -report_file $reports/eco_antenna_round.rpt
}
check_antennas -report_file $reports/eco_antenna.rpt
utl::info FLW 107 "[ant::antenna_violation_count] nets break the antenna rule after the repair, $antenna_round rounds"

# Nets and instances apart, so that the SPEF below gives every net its parasitics when the
# second round reads it back
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
utl::info FLW 109 "$renamed nets renamed apart from their driving instances"

write_db $build/9_eco.odb

extract_corners $build/eco_after
write_report $reports/eco_after.txt [corner_slack_table]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} > $reports/eco_after_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
lassign [worst_slacks] setup hold
utl::info FLW 103 "after the repair: worst setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, shift hold [format %.3f [shift_hold]] ns, [electrical_misses] slew or load misses"
