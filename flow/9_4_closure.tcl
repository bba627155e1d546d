# Closure rounds on the extracted wires (the 133 MHz grade: CLOSURE_ROUNDS rounds at most)
#
# The second repair round after routing buffers only nets over a slew or load limit. On the grade's
# fifth build it left -0.318 ns at 9 endpoints, each path slowed by a small driver on a long routed
# net that stays inside the limits: a register of lane 3's expander on 0.41 pF (1.15 ns), a nand2_2
# on 0.30 pF (1.11 ns), an o21ai_1 on 0.10 pF (0.85 ns). Each round here takes those nets too: every
# net on a failing path that carries more than closure_load and is not driven by a large buffer gets
# a buffer beside its driver, which then drives the whole routed length. Setup and hold are then
# repaired on the extracted wires, the new and resized cells are legalized with every other cell
# locked, their nets are routed again, and the database is extracted in a session of its own
# (flow/extract.tcl), since extraction drops the detailed router's patches from the wires of its
# session. Rounds stop when nothing misses, when a round finds no net to buffer and no net over the
# antenna rule, or after CLOSURE_ROUNDS.
#
# closure_load is 0.05 pF: with 0.08 pF the first round on the fifth build's database left the two
# paths from u_merge.out_read to the window's update registers at -0.16 ns, each through a nor3_2
# on 0.08 pF of routed wire (0.71 to 0.76 ns, slew 0.81 to 0.84 ns), which the next round did not take.
# CLOSURE_LOAD replaces it where a layout sets it: revision 03's 133 MHz layout ended its rounds at
# -0.156 ns with no net left to buffer, its worst path through an a221oi_1 on 0.05 pF (0.70 ns, slew
# 1.04 ns) into u_window.entry_hits[50], so it takes 0.03 pF.

source flow/load.tcl
source flow/report_clocks.tcl
source flow/closure_nets.tcl
set ::clock_tree_built 1
load_stage $build/9_3_eco.odb
set block [ord::get_db_block]
set max_rounds $::env(CLOSURE_ROUNDS)
set closure_load 0.05
if {[info exists ::env(CLOSURE_LOAD)] && $::env(CLOSURE_LOAD) ne ""} {
    set closure_load $::env(CLOSURE_LOAD)
}
set closure_paths 200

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

# Nets over the antenna rule, as the report names them
proc antenna_nets {report} {
    global block
    check_antennas -report_file $report
    set nets {}
    foreach {line name} [regexp -all -inline -line {^Net: (\S+)} [exec cat $report]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} {
            utl::error FLW 283 "antenna report names net $name, which is not in the database"
        }
        if {$net ni $nets} {
            lappend nets $net
        }
    }
    if {[llength $nets] != [ant::antenna_violation_count]} {
        utl::error FLW 284 "antenna report $report names [llength $nets] nets, the checker counts [ant::antenna_violation_count]"
    }
    return $nets
}

# Registers late on the core tree
# The repair after routing gives registers far from their leaf buffer a buffer of their own beside
# them (clock_edge_N). On the sixth build three of the window's split registers, placed beside the
# record queue 480 um west of their entry's clock gate, arrived 2.96 to 3.02 ns at the slow corner
# through such a buffer (0.23 ns), over the core tree's 3.0 ns insertion and 0.6 ns skew. The
# registers of an edge buffer with a sink later than clock_late_bound move beside the buffer's leaf
# driver, whose other sinks arrive about 0.2 ns earlier, and hang on that leaf again; the edge buffer
# goes. The path into the first of them had 1.9 ns of setup slack to spare for the longer wires.
set clock_late_bound 2.9

proc late_edge_buffers {bound} {
    global block
    # The path iterators read the last timing update, which a case analysis change leaves stale
    sta::worst_slack_cmd max
    set late {}
    foreach inst [$block getInsts] {
        if {![string match clock_edge_* [$inst getName]]} {
            continue
        }
        set worst 0.0
        foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm X] getNet] getName]] -filter "direction==input"] {
            set arrivals [pin_arrivals $pin]
            if {[dict exists $arrivals {core_clk slow max}]} {
                set worst [expr {max($worst, [dict get $arrivals {core_clk slow max}])}]
            }
        }
        if {$worst > $bound} {
            lappend late $inst
        }
    }
    return $late
}

proc rehang_registers {edge} {
    global block
    set leaf [[$edge findITerm A] getNet]
    set out [[$edge findITerm X] getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
        utl::error FLW 295 "clock net [$leaf getName] of [$edge getName] has no driver"
    }
    lassign [[$driver getInst] getLocation] x y
    set moved 0
    foreach iterm [$out getITerms] {
        if {[$iterm getInst] eq $edge} {
            continue
        }
        set register [$iterm getInst]
        $iterm disconnect
        $iterm connect $leaf
        $register setLocation $x $y
        $register setPlacementStatus PLACED
        incr moved
    }
    [$edge findITerm A] disconnect
    [$edge findITerm X] disconnect
    odb::dbInst_destroy $edge
    odb::dbNet_destroy $out
    return $moved
}

# Rebuffer chains
# The setup repair on the global routes can string dozens of rebuffer cells in series, as the
# placement and tree stages' repairs can. On revision 03's 120 MHz layout, built with wires buffered
# from 1,000 um, 56 of them between u_expander2.credits[0] and credits[2] (6.4 ns) left that path at
# -0.46 ns after two rounds, and the rounds' repair, which keeps buffers, could not take them out. A
# round removes every rebuffer cell that drives or is driven by another one and routes the merged
# nets again.
proc rebuffer_chains {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
            set load [$iterm getInst]
            if {$load ne $inst && [string match rebuffer* [$load getName]]} {
                lappend chained [$inst getName] [$load getName]
            }
        }
    }
    return [lsort -unique $chained]
}

# Synchronizer first stages before a lockup latch
# The scan order splices each lane and fab piece into the core sequence where the core sequence
# passes the piece's mean x. On the sixth build that put lane 2's write pointer synchronizer
# (first_stage[0], core_clk) last before the lockup latch into a piece, so the first stage fed the
# latch as well as its second stage, which sign-off's crossing check rejects: a first stage may feed
# one flop of its own clock, and other flops only at their scan input. Such a first stage trades places
# in its chain with the flop before it, which then feeds the latch and opens it on its own clock.
proc first_stage_latches {} {
    global block lockup_latch
    set found {}
    foreach inst [$block getInsts] {
        if {![string match *first_stage* [$inst getName]]} {
            continue
        }
        set q [[$inst findITerm Q] getNet]
        if {$q eq "NULL"} {
            continue
        }
        foreach iterm [$q getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $lockup_latch && [[$iterm getMTerm] getName] eq "D"} {
                lappend found [list $inst [$iterm getInst]]
            }
        }
    }
    return $found
}

# Where the flops before the first stage in its chain are first stages too (revision 03's 133 MHz
# layout: first_stage[1] before first_stage[0] of lane 2's write pointer synchronizer), the whole run
# of first stages trades places with the flop before it.
proc reorder_first_stage {first latch} {
    set head $first
    while 1 {
        set head_scan [[$head findITerm SCD] getNet]
        set driver [$head_scan getFirstOutput]
        if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
            utl::error FLW 297 "the scan input of [$head getName] is not driven by a flop"
        }
        set previous [$driver getInst]
        if {[$previous findITerm SCD] eq "NULL"} {
            utl::error FLW 298 "[$previous getName], before [$head getName] in its chain, is no scan flop to trade places with"
        }
        if {![string match *first_stage* [$previous getName]]} {
            break
        }
        if {$previous eq $first} {
            utl::error FLW 315 "the chain of [$first getName] holds only first stages"
        }
        set head $previous
    }
    set previous_scan [[$previous findITerm SCD] getNet]
    set first_q [[$first findITerm Q] getNet]
    set previous_clock [[$previous findITerm CLK] getNet]
    set latch_clock [[$latch findITerm GATE_N] getNet]
    [$head findITerm SCD] disconnect
    [$head findITerm SCD] connect $previous_scan
    [$previous findITerm SCD] disconnect
    [$previous findITerm SCD] connect $first_q
    [$latch findITerm D] disconnect
    [$latch findITerm D] connect $head_scan
    [$latch findITerm GATE_N] disconnect
    [$latch findITerm GATE_N] connect $previous_clock
    if {$head eq $first} {
        utl::info FLW 299 "[$first getName] now comes before [$previous getName] in its chain, which feeds [$latch getName]"
    } else {
        utl::info FLW 316 "the first stages from [$head getName] to [$first getName] now come before [$previous getName] in their chain, which feeds [$latch getName]"
    }
    return [list $previous_scan $first_q $head_scan $previous_clock $latch_clock]
}

read_spef -corner slow $build/electrical_after_slow.spef
read_spef -corner fast $build/electrical_after_fast.spef

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set round 0
set buffers 0
set diodes 0
while 1 {
    lassign [misses] setup hold shift electrical
    set antenna [antenna_nets $reports/closure_antenna_$round.rpt]
    set late_edges [late_edge_buffers $clock_late_bound]
    set sync_latches [first_stage_latches]
    set chains [rebuffer_chains]
    utl::info FLW 317 "round $round: [llength $chains] rebuffer cells in chains"
    utl::info FLW 285 "round $round, extracted: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, shift hold [format %.3f $shift] ns, $electrical slew or load misses, [llength $antenna] nets over the antenna rule, [llength $late_edges] edge buffers with sinks later than $clock_late_bound ns, [llength $sync_latches] first stages before a lockup latch"
    if {$setup >= 0.0 && $hold >= 0.0 && $shift >= 0.0 && $electrical == 0 && [llength $antenna] == 0 && [llength $late_edges] == 0
            && [llength $sync_latches] == 0} {
        utl::info FLW 286 "no miss after $round closure rounds"
        break
    }
    if {$round == $max_rounds} {
        utl::warn FLW 287 "misses remain after $max_rounds closure rounds"
        break
    }
    set nets [closure_nets $closure_load $closure_paths]
    if {[llength $nets] == 0 && [llength $antenna] == 0 && [llength $late_edges] == 0 && [llength $sync_latches] == 0
            && [llength $chains] == 0} {
        utl::warn FLW 294 "round [expr {$round + 1}]: no net to buffer, no net over the antenna rule, no late register and no first stage to reorder, so the rounds end"
        break
    }
    incr round

    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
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

    # remove_buffers without a name strips every buffer, so it runs only on a list that is not empty
    # Each chained cell goes by hand: its loads move to its input net and the cell and its output net
    # are deleted. remove_buffers under the incremental router fails on the merged nets (GRT-0703).
    set merged {}
    if {[llength $chains] > 0} {
        set inputs {}
        set removed 0
        foreach name $chains {
            set inst [$block findInst $name]
            set input [[$inst findITerm A] getNet]
            set output [$inst getFirstOutput]
            set output_net [$output getNet]
            if {[llength [$output_net getBTerms]] > 0 || [$input isSpecial]} {
                continue
            }
            foreach iterm [$output_net getITerms] {
                if {$iterm ne $output} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            [$inst findITerm A] disconnect
            $output disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
            lappend inputs [$input getName]
            incr removed
        }
        foreach name [lsort -unique $inputs] {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                lappend merged $net
            }
        }
        utl::info FLW 318 "round $round: $removed rebuffer cells removed, [llength $merged] nets routed again"
    }

    set reordered {}
    foreach pair $sync_latches {
        lappend reordered {*}[reorder_first_stage {*}$pair]
    }

    set count 0
    foreach edge $late_edges {
        incr count [rehang_registers $edge]
    }
    utl::info FLW 296 "round $round: $count registers of [llength $late_edges] edge buffers moved beside their leaf drivers"

    set count [buffer_beside_drivers $nets closure $buffers]
    incr buffers $count
    utl::info FLW 288 "round $round: $count buffers beside drivers"

    # A diode beside each gate input of a net over the antenna rule, and the net routed again
    set count 0
    foreach net $antenna {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
                continue
            }
            set diode [odb::dbInst_create $block $diode_master closure_diode_$diodes]
            incr diodes
            incr count
            $diode setLocation {*}[$inst getLocation]
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 289 "round $round: $count diodes beside the gate inputs of [llength $antenna] nets over the antenna rule"

    # Setup and hold on the extracted wires; the margin covers the reroute, as in the repair stages.
    # New nets carry no parasitics until routed, so repair only sizes and buffers, and keeps buffers.
    set keep {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
    if {[worst_slack -max -corner slow] < 0.0} {
        if {[catch {repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 20 {*}$keep} message]} {
            utl::warn FLW 290 "round $round: setup repair stopped: $message"
        }
    }
    repair_timing -hold -hold_margin 0.03 -setup_margin 0.0 -max_buffer_percent 1 {*}$keep
    set_case_analysis 1 [get_ports scan_en]
    repair_timing -hold -hold_margin 0.03 -setup_margin 0.0 -max_buffer_percent 1 {*}$keep
    set_case_analysis 0 [get_ports scan_en]

    # Only new and resized cells move
    set kept {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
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

    # Every net on a cell that is new, moved or of another master is routed again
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
    foreach net [concat $reordered $merged] {
        dict set touched [$net getName] $net
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::teeStringBegin
    global_route -end_incremental -allow_congestion -congestion_iterations 30
    if {[string match *GRT-0115* [utl::teeStringEnd]]} {
        utl::warn FLW 291 "round $round: global routing after the repair left overflowing edges"
    }
    utl::info FLW 292 "round $round: [dict size $touched] nets routed again"

    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    set_routing_layers -signal Metal1-${max_routing_layer} -clock Metal1-${max_routing_layer}
    detailed_route \
        -output_drc $reports/closure_drc.rpt \
        -droute_end_iter 14 \
        -verbose 1

    # Nets and instances apart, as the SPEF and the netlists need
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
        }
    }
    write_db $build/9_4_round.odb
    exec env EXTRACT_ODB=$build/9_4_round.odb EXTRACT_PREFIX=$build/closure NUM_THREADS=$::env(NUM_THREADS) \
        [info nameofexecutable] -no_init -exit eco/extract.tcl > $build/9_4_extract_$round.log 2>@1
    read_spef -corner slow $build/closure_slow.spef
    read_spef -corner fast $build/closure_fast.spef
}

set drc_count 0
if {$round > 0 && [file exists $reports/closure_drc.rpt]} {
    set drc_count [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/closure_drc.rpt]]]
}
utl::info FLW 293 "after $round closure rounds: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, shift hold [format %.3f $shift] ns, $electrical slew or load misses, [llength $antenna] nets over the antenna rule, [llength $late_edges] late edge buffers, $drc_count routing markers"
write_db $build/9_4_eco.odb
write_report $reports/closure_slack.txt [corner_slack_table]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} > $reports/closure_setup.txt
