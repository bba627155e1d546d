# Area recovery on the closed, extracted database (the 133 MHz grade: AREA_RECOVERY=1)
#
# At 7.5 ns the repair stages leave more and larger buffers than at 8.33 ns. On the grade's sixth
# build the cells and macros took 60.9% of the core against the floorplan's band of 50 to 60%:
# buffers came to 306,494 um2 against release 1.1's 271,383, and most of the difference was sized by
# repair at placement (414 buf_16 against 159, 905 buf_8 against 502). Many of those buffers, and
# of the long-wire buffers, sit on paths with one to four nanoseconds of slack once the design is
# closed. This stage gives each data cell that has a smaller drive of the same function the
# smallest drive that keeps, at the slow corner on the closure's extracted wires,
#  - recover_slack (0.5 ns) of setup slack through its output; cells on scan paths alone, which
#    have no setup check in the functional mode, are judged with scan_en at 1 under the core
#    period, which is stricter than the shift mode's 40 ns;
#  - its output slew and the slew at each of its loads within recover_slew (0.75 ns, a tenth of the
#    core period; the Liberty limit is 2.5 ns).
# Cells on a clock net, or fed by one, keep their size, and so do cells that drive an SRAM input
# (0.6 ns slew limit), registers, macros and cells of the fixed kinds (tie, fill, tap, diode).
# Cells are taken in order of slack, largest first.
# Resized cells stay where they are, since a smaller drive is never wider; their nets are routed
# again, and the database is extracted in a session of its own (eco/extract.tcl), as in the
# closure rounds. Rounds on the extracted wires (RECOVER_ROUNDS, 3 where a layout sets none) route
# again the nets left with a routing marker or over the antenna rule, and repair setup, hold, slew
# and load misses as the closure rounds do. If the last round's extracted database shows any setup,
# hold, slew, load, antenna or routing miss, the stage keeps the closure's database unchanged and
# says so.

source flow/load.tcl
source flow/report_clocks.tcl
source flow/closure_nets.tcl
set ::clock_tree_built 1
load_stage $build/9_4_eco.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
read_spef -corner slow $build/closure_slow.spef
read_spef -corner fast $build/closure_fast.spef

# RECOVER_SLACK replaces the 0.5 ns where a layout sets it (revision 03 at 133 MHz: 0.2 ns, since at
# 0.5 ns its resized cells and the diodes that they needed still filled 60.07% of the core)
set recover_slack 0.5
if {[info exists ::env(RECOVER_SLACK)] && $::env(RECOVER_SLACK) ne ""} {
    set recover_slack $::env(RECOVER_SLACK)
}
set recover_slew 0.75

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
            utl::error FLW 300 "antenna report names net $name, which is not in the database"
        }
        if {$net ni $nets} {
            lappend nets $net
        }
    }
    if {[llength $nets] != [ant::antenna_violation_count]} {
        utl::error FLW 301 "antenna report $report names [llength $nets] nets, the checker counts [ant::antenna_violation_count]"
    }
    return $nets
}

proc cell_area {} {
    global block units
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match CORE_SPACER* [$master getType]] || [regexp {_(fill|decap)_} [$master getName]]} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    return $area
}

# Clock nets: from every clock pin back through buffers, inverters, clock gates and muxes to the ports
set clock_nets [dict create]
set todo {}
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend todo [$iterm getNet]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        if {([$master isBlock] && [string match *CLK* [[$iterm getMTerm] getName]]) || [$net getSigType] eq "CLOCK"} {
            lappend todo $net
        }
    }
}
while {[llength $todo] > 0} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $clock_nets [$net getName]]} {
        continue
    }
    dict set clock_nets [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {[regexp {_(buf|inv|slgcp|dlygate|mux2)_} [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend todo [$iterm getNet]
            }
        }
    }
}
utl::info FLW 302 "[dict size $clock_nets] clock nets keep their cells"

# Smaller drives of the same function, from the libraries' masters: name_N with the same signal pins
proc signal_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            lappend pins [$mterm getName]
        }
    }
    return [lsort $pins]
}
set drives [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [$master getName] -> base size] && [$master getType] eq "CORE"
                && [get_lib_cells -quiet [$master getName]] ne ""} {
            dict set drives $base $size [list $master [signal_pins $master]]
        }
    }
}

# Nets across a macro: pins below and above a macro, within its width, or left and right of it,
# within its height. Metal1 to Metal4 are blocked over the SRAMs, so such a net runs round the
# macro's end or over it on Metal5. On revision 03's 133 MHz layout the nets of resized cells that
# were routed again ended with Metal5 shorts over lane 0's and lane 1's tables, between nets that
# run from one side of the table to the other, which came back in every later round, also when every
# routed net across the marker was routed again with them.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set crossing_nets [dict create]
proc crosses_macro {net} {
    global macro_boxes crossing_nets
    set name [$net getName]
    if {[dict exists $crossing_nets $name]} {
        return [dict get $crossing_nets $name]
    }
    set pins [$net getTermBBox]
    set crosses 0
    foreach box $macro_boxes {
        lassign $box x1 y1 x2 y2
        if {([$pins yMin] < $y1 && [$pins yMax] > $y2 && [$pins xMax] > $x1 && [$pins xMin] < $x2)
                || ([$pins xMin] < $x1 && [$pins xMax] > $x2 && [$pins yMax] > $y1 && [$pins yMin] < $y2)} {
            set crosses 1
            break
        }
    }
    dict set crossing_nets $name $crosses
    return $crosses
}

# Candidates: data cells with a smaller drive, not sequential, not on or fed by a clock net
set candidates {}
set kept_crossing 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
        continue
    }
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [$master getName] -> base size] || ![dict exists $drives $base]} {
        continue
    }
    if {[regexp {^(sdf|df|dl|sl|tie|fill|decap|antenna)} [string range $base 7 end]]} {
        continue
    }
    set smaller {}
    foreach other [lsort -integer [dict keys [dict get $drives $base]]] {
        lassign [dict get $drives $base $other] other_master pins
        if {$other < $size && $pins eq [signal_pins $master]} {
            lappend smaller $other_master
        }
    }
    if {[llength $smaller] == 0} {
        continue
    }
    set output ""
    set on_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
            set on_clock 1
        }
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {$on_clock || $output eq "" || [$output getNet] eq "NULL"} {
        continue
    }
    # The SRAM inputs allow 0.6 ns of slew, so their drivers keep their size
    set drives_macro 0
    foreach load [[$output getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
            set drives_macro 1
        }
    }
    if {$drives_macro} {
        continue
    }
    # A cell on a net that crosses a macro keeps its size, so that the net keeps its route
    set crossing 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [crosses_macro $net]} {
            set crossing 1
        }
    }
    if {$crossing} {
        incr kept_crossing
        continue
    }
    lappend candidates [list $inst $master $smaller]
}
utl::info FLW 303 "[llength $candidates] data cells have a smaller drive; $kept_crossing more keep their size on a net across a macro"

# Worst slew at a cell's output and at each of its loads
proc worst_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            if {$pin eq ""} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew ne "INF" && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}

proc slack_of {inst} {
    set slack [get_property [output_pin $inst] slack_max]
    return [expr {$slack eq "INF" ? 1e9 : $slack}]
}

# The incremental global router follows the resized cells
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

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
lassign [misses] setup_before hold_before shift_before electrical_before
set area_before [cell_area]
utl::info FLW 304 "before: setup [format %.3f $setup_before] ns, hold [format %.3f $hold_before] ns, shift hold [format %.3f $shift_before] ns, $electrical_before slew or load misses, cells [format %.0f $area_before] um2"

# Two passes: functional paths with scan_en at 0, then the cells left without a setup check there
# with scan_en at 1
set resized [dict create]
set unchecked [dict create]
foreach scan {0 1} {
    set_case_analysis $scan [get_ports scan_en]
    sta::worst_slack_cmd max
    set order {}
    foreach candidate $candidates {
        set inst [lindex $candidate 0]
        if {[dict exists $resized [$inst getName]]} {
            continue
        }
        if {$scan == 1 && ![dict exists $unchecked [$inst getName]]} {
            continue
        }
        set slack [get_property [output_pin $inst] slack_max]
        if {$slack eq "INF"} {
            if {$scan == 0} {
                dict set unchecked [$inst getName] 1
            }
            continue
        }
        if {$slack >= $recover_slack} {
            lappend order [list $slack $candidate]
        }
    }
    set count 0
    foreach item [lsort -real -decreasing -index 0 $order] {
        lassign [lindex $item 1] inst master smaller
        set name [$inst getName]
        set kept 0
        foreach other $smaller {
            replace_cell $name [$other getName]
            if {[slack_of $inst] >= $recover_slack && [worst_slew $inst] <= $recover_slew} {
                set kept 1
                break
            }
        }
        if {$kept} {
            dict set resized $name [list [$master getName] [$other getName]]
            incr count
        } else {
            replace_cell $name [$master getName]
        }
    }
    utl::info FLW 305 "scan_en at $scan: $count of [llength $order] cells with $recover_slack ns of slack or more take a smaller drive"
}
set_case_analysis 0 [get_ports scan_en]

# Slew and load against the Liberty limits: a resized cell that drives or is a pin over a limit
# gets its drive back
for {set pass 0} {$pass < 4} {incr pass} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set text [utl::redirectStringEnd]
    set back 0
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $text] {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        set driver [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "NULL" : [[$iterm getNet] getFirstOutput]}]
        foreach owner [list $inst [expr {$driver eq "NULL" ? $inst : [$driver getInst]}]] {
            if {[dict exists $resized [$owner getName]]} {
                replace_cell [$owner getName] [lindex [dict get $resized [$owner getName]] 0]
                dict unset resized [$owner getName]
                incr back
            }
        }
    }
    if {$back == 0} {
        break
    }
    utl::info FLW 306 "$back resized cells take their drive back for a slew or load limit"
}

# Hold as in the closure rounds, should the lighter loads have sped up a path
set keep {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
if {[worst_slack -min -corner fast] < 0.03} {
    repair_timing -hold -hold_margin 0.03 -setup_margin 0.0 -max_buffer_percent 1 {*}$keep
}
if {[shift_hold] < 0.03} {
    set_case_analysis 1 [get_ports scan_en]
    repair_timing -hold -hold_margin 0.03 -setup_margin 0.0 -max_buffer_percent 1 {*}$keep
    set_case_analysis 0 [get_ports scan_en]
}

lassign [misses] setup hold shift electrical
set area_after [cell_area]
set moves [dict create]
dict for {name pair} $resized {
    dict incr moves [join $pair " -> "]
}
set lines {}
dict for {move count} $moves {
    lappend lines [format "%-40s %6d" $move $count]
}
write_report $reports/recover_cells.txt [join [lsort $lines] "\n"]
utl::info FLW 307 "[dict size $resized] cells resized, cells [format %.0f $area_before] -> [format %.0f $area_after] um2; placement estimate on the closure's wires: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, shift hold [format %.3f $shift] ns, $electrical slew or load misses"

# Every net on a cell that is new or of another master is routed again; only those cells move
set touched {}
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
check_placement
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::teeStringBegin
global_route -end_incremental -allow_congestion -congestion_iterations 30
if {[string match *GRT-0115* [utl::teeStringEnd]]} {
    utl::warn FLW 308 "global routing after the resizing left overflowing edges"
}
utl::info FLW 309 "[dict size $touched] nets routed again"

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Route, extract in a session of its own, and repair what the extracted wires show, in
# recover_rounds rounds at most: nets that the router left with a marker are routed again, nets over
# the antenna rule get a diode beside each of their gate inputs and are routed again, and where
# setup, hold, slew or load misses, the round repairs as the closure rounds do (a buffer beside the
# driver of each net over a limit and of each long net on a failing path, then setup and hold repair
# on the extracted wires). New and resized cells are legalized with every other cell locked, and
# their nets are routed again.
# On revision 03's 133 MHz layout the rerouted nets of the resized cells pushed two nets of
# untouched paths onto detours (an o21ai_1 from 0.081 to 0.105 pF), which took setup from +0.046 to
# -0.040 ns and two drivers 0.01 pF over their load limit; no resized cell was on those paths.
set recover_rounds 3
if {[info exists ::env(RECOVER_ROUNDS)] && $::env(RECOVER_ROUNDS) ne ""} {
    set recover_rounds $::env(RECOVER_ROUNDS)
}
# As in the closure rounds (CLOSURE_LOAD)
set closure_load 0.05
if {[info exists ::env(CLOSURE_LOAD)] && $::env(CLOSURE_LOAD) ne ""} {
    set closure_load $::env(CLOSURE_LOAD)
}
proc report_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
        set net [$block findNet "${name}_net"]
    }
    if {$net eq "NULL"} {
        utl::error FLW 313 "routing report names net $name, which is not in the database"
    }
    return $net
}
proc marker_nets {report} {
    set nets {}
    foreach {line name} [regexp -all -inline -line {net:(\S+)} [exec cat $report]] {
        set net [report_net $name]
        if {![$net isSpecial] && $net ni $nets} {
            lappend nets $net
        }
    }
    return $nets
}
# Each marker's signal nets and box (database units)
proc marker_boxes {report} {
    set markers {}
    set pattern {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
    foreach {match sources x1 y1 x2 y2} [regexp -all -inline $pattern [exec cat $report]] {
        set nets {}
        foreach {item name} [regexp -all -inline {net:(\S+)} $sources] {
            set net [report_net $name]
            if {![$net isSpecial]} {
                lappend nets $net
            }
        }
        lappend markers $nets [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    }
    return $markers
}
# Routed signal nets whose pins span a box, widened by margin um
proc nets_across {box margin} {
    global block
    lassign $box x1 y1 x2 y2
    set d [dbu $margin]
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set pins [$net getTermBBox]
        if {[$pins xMin] <= $x2 + $d && [$pins xMax] >= $x1 - $d && [$pins yMin] <= $y2 + $d && [$pins yMax] >= $y1 - $d} {
            lappend nets $net
        }
    }
    return $nets
}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set buffers 0
set previous_markers {}
for {set round 1} {1} {incr round} {
    set_routing_layers -signal Metal1-${max_routing_layer} -clock Metal1-${max_routing_layer}
    detailed_route \
        -output_drc $reports/recover_drc.rpt \
        -droute_end_iter 14 \
        -verbose 1
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
        }
    }
    write_db $build/9_5_round.odb
    exec env EXTRACT_ODB=$build/9_5_round.odb EXTRACT_PREFIX=$build/recover NUM_THREADS=$::env(NUM_THREADS) \
        [info nameofexecutable] -no_init -exit eco/extract.tcl > $build/9_5_extract_$round.log 2>@1
    read_spef -corner slow $build/recover_slow.spef
    read_spef -corner fast $build/recover_fast.spef
    set antenna [antenna_nets $reports/recover_antenna_$round.rpt]
    set markers [marker_nets $reports/recover_drc.rpt]
    lassign [misses] setup hold shift electrical
    set timing [expr {$setup < 0.0 || $hold < 0.0 || $shift < 0.0 || $electrical > 0}]
    utl::info FLW 314 "round $round: [llength $markers] signal nets with a routing marker, [llength $antenna] nets over the antenna rule, setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, shift hold [format %.3f $shift] ns, $electrical slew or load misses"
    if {([llength $antenna] == 0 && [llength $markers] == 0 && !$timing) || $round == $recover_rounds} {
        break
    }
    # A marker that comes back on a net that the round before routed again for a marker: every
    # routed signal net whose pins span the marker's box, 2 um round it, is routed again with it. On
    # revision 03's 133 MHz layout one Metal5 short over lane 0's table came back on the same two nets
    # in every round when only they were routed again.
    set crowd {}
    set returning 0
    foreach {nets box} [marker_boxes $reports/recover_drc.rpt] {
        set again 0
        foreach net $nets {
            if {[$net getName] in $previous_markers} {
                set again 1
            }
        }
        if {$again} {
            incr returning
            foreach net [nets_across $box 2.0] {
                if {$net ni $crowd && $net ni $markers} {
                    lappend crowd $net
                }
            }
        }
    }
    set previous_markers [lmap net $markers {$net getName}]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    remove_fillers
    set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_routing_layer}-${max_routing_layer}
    global_route -start_incremental -allow_congestion -congestion_iterations 5
    set count 0
    foreach net $antenna {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
                continue
            }
            set diode [odb::dbInst_create $block $diode_master recover_diode_$diodes]
            incr diodes
            incr count
            $diode setLocation {*}[$inst getLocation]
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
        }
    }
    foreach net [concat $antenna $markers $crowd] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 310 "round $round: $count diodes beside the gate inputs of [llength $antenna] nets over the antenna rule; these nets and [llength $markers] with a marker routed again"
    if {$returning > 0} {
        utl::info FLW 318 "round $round: $returning markers came back, [llength $crowd] nets across them routed again"
    }
    if {$timing} {
        set added [buffer_beside_drivers [closure_nets $closure_load 200] recover $buffers]
        incr buffers $added
        set keep {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
        if {$setup < 0.0} {
            if {[catch {repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 20 {*}$keep} message]} {
                utl::warn FLW 316 "round $round: setup repair stopped: $message"
            }
        }
        repair_timing -hold -hold_margin 0.03 -setup_margin 0.0 -max_buffer_percent 1 {*}$keep
        set_case_analysis 1 [get_ports scan_en]
        repair_timing -hold -hold_margin 0.03 -setup_margin 0.0 -max_buffer_percent 1 {*}$keep
        set_case_analysis 0 [get_ports scan_en]
        utl::info FLW 315 "round $round: $added buffers beside drivers, then setup and hold repair on the extracted wires"
    }
    # Only new and resized cells move, and their nets are routed again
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
    set rerouted 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
    }
    utl::info FLW 317 "round $round: wires of $rerouted more nets of new, resized or moved cells removed"
    global_route -end_incremental -allow_congestion -congestion_iterations 30
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
}

lassign [misses] setup hold shift electrical
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} > $reports/recover_setup.txt
set drc_count [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/recover_drc.rpt]]]
utl::info FLW 311 "extracted after the resizing: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, shift hold [format %.3f $shift] ns, $electrical slew or load misses, [llength $antenna] nets over the antenna rule, $drc_count routing markers, cells [format %.0f [cell_area]] um2"
if {$setup >= 0.0 && $hold >= 0.0 && $shift >= 0.0 && $electrical == 0 && [llength $antenna] == 0 && $drc_count == 0} {
    write_db $build/9_5_recover.odb
    write_report $reports/recover_slack.txt [corner_slack_table]
} else {
    utl::warn FLW 312 "misses after the resizing, so the closure's database stands unchanged"
    file copy -force $build/9_4_eco.odb $build/9_5_recover.odb
}
