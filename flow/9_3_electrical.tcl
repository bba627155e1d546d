# Second repair round after routing: slew and load on the wires that the first round rerouted
#
# The repair stage buffers a net by its extracted wire, but the nets that it rebuilds are timed
# on a straight estimate until they are routed. Where such a net runs from one side of the
# compactor table row to the other over a table, its route turns to the nearest gap, and a small
# driver then misses the slew limit (on the fifth build 11 pins, up to 3.9 ns against 2.5 ns, all
# of them on nets that the first round had rerouted). This round reads the first round's
# extraction, so those detours are known, repairs slew and load, then setup and hold, and routes
# again.

source flow/load.tcl
source flow/report_clocks.tcl
set ::clock_tree_built 1
load_stage $build/9_eco.odb
set block [ord::get_db_block]

proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc shift_hold {} {
    set_case_analysis 1 [get_ports scan_en]
    set slack [worst_slack -min -corner fast]
    set_case_analysis 0 [get_ports scan_en]
    return $slack
}

read_spef -corner slow $build/eco_after_slow.spef
read_spef -corner fast $build/eco_after_fast.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_before.txt
set misses [electrical_misses]
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
utl::info FLW 130 "extracted after the first repair round: $misses slew or load misses, worst setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"

if {$misses == 0} {
    utl::info FLW 131 "no slew or load miss, so the database of the first round stands"
    write_db $build/9_3_eco.odb
    exit
}

set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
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

# Each net with a slew or load miss on the extracted wires gets a buffer beside its driver, which
# then drives the whole routed length. repair_design plans its buffers on a straight estimate of
# the net, which runs over the table: tried here on the fifth build, it changed 8 nets and left
# all 16 misses.
proc electrical_nets {} {
    global block
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set text [utl::redirectStringEnd]
    set nets {}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $text] {
        set slash [string last / $name]
        set inst_name [string range $name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            utl::error FLW 137 "violating pin $name names no instance"
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 138 "violating pin $name has no net"
        }
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
    return [dict values $nets]
}
set electrical_buffers 0
foreach net [electrical_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        utl::warn FLW 139 "net [$net getName] has a slew or load miss and no driving cell"
        continue
    }
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -location [list [microns $x] [microns $y]] \
        -buffer_name electrical_$electrical_buffers -net_name electrical_$electrical_buffers
    incr electrical_buffers
}
utl::info FLW 140 "$electrical_buffers buffers beside the drivers of nets with slew or load misses"

# Setup where the extracted wires still miss it, then hold, which keeps 0.1 ns of setup slack. The
# first round repairs on a straight estimate of every net that it rebuilds: on the sixth build its
# hold repair put a 0.88 ns delay cell on the trunk of the fanout tree of table_half (for the hold
# of 8 bit-mask pins of lane 0's table), and once routed the tree's far branches missed setup by
# 0.73 ns.
if {[worst_slack -max -corner slow] < 0.05} {
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 10
}
repair_timing -hold -hold_margin 0.03 -setup_margin 0.1 -max_buffer_percent 1
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 0.03 -setup_margin 0.1 -max_buffer_percent 1
set_case_analysis 0 [get_ports scan_en]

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
utl::info FLW 132 "[dict size $touched] nets rerouted after the second repair"
global_route -end_incremental -allow_congestion -congestion_iterations 5 -congestion_report_file $reports/electrical_congestion.rpt

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

set_routing_layers -signal Metal1-${max_routing_layer} -clock Metal1-${max_routing_layer}
detailed_route \
    -output_drc $reports/electrical_drc.rpt \
    -droute_end_iter 14 \
    -verbose 1

# Antennas on the rerouted nets: one round of the repair command, with its diodes legalized.
# With OWN_DIODES, a diode beside each gate input of a net over the rule and the net routed again
# instead, since the repair command's own reroute can leave congested guides, which detailed
# routing refuses (DRT-0352).
check_antennas -report_file $reports/electrical_antenna_first.rpt
set own_diodes [expr {[info exists ::env(OWN_DIODES)] && $::env(OWN_DIODES) ne ""}]
if {[ant::antenna_violation_count] > 0 && $own_diodes} {
    set nets {}
    foreach {line name} [regexp -all -inline -line {^Net: (\S+)} [exec cat $reports/electrical_antenna_first.rpt]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} {
            utl::error FLW 137 "antenna report names net $name, which is not in the database"
        }
        lappend nets $net
    }
    set nets [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets]
    if {[llength $nets] != [ant::antenna_violation_count]} {
        utl::error FLW 139 "antenna report names [llength $nets] nets, the checker counts [ant::antenna_violation_count]"
    }
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend before $inst
        }
    }
    global_route -start_incremental -allow_congestion -congestion_iterations 5
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
                continue
            }
            set diode [odb::dbInst_create $block $diode_master electrical_diode_$count]
            incr count
            lassign [$inst getLocation] x y
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_placement
    foreach inst $before {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -allow_congestion -congestion_iterations 5
    utl::info FLW 138 "$count diodes beside the gate inputs of [llength $nets] nets over the antenna rule"
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route \
        -output_drc $reports/electrical_drc.rpt \
        -droute_end_iter 14 \
        -verbose 1
} elseif {[ant::antenna_violation_count] > 0} {
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend before $inst
        }
    }
    if {[catch {repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20} message]} {
        utl::warn FLW 133 "antenna repair stopped: $message"
    }
    detailed_placement
    foreach inst $before {
        $inst setPlacementStatus PLACED
    }
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route \
        -output_drc $reports/electrical_drc.rpt \
        -droute_end_iter 14 \
        -verbose 1
}
check_antennas -report_file $reports/electrical_antenna.rpt
utl::info FLW 134 "[ant::antenna_violation_count] nets break the antenna rule after the second repair"

# Nets and instances apart, as the SPEF below and the netlists need
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
utl::info FLW 135 "$renamed nets renamed apart from their driving instances"

write_db $build/9_3_eco.odb

extract_corners $build/electrical_after
write_report $reports/electrical_after.txt [corner_slack_table]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_violators.txt
utl::info FLW 136 "after the second repair: worst setup [format %.3f [worst_slack -max -corner slow]] ns, hold [format %.3f [worst_slack -min -corner fast]] ns, shift hold [format %.3f [shift_hold]] ns, [electrical_misses] slew or load misses"
