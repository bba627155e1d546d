source flow/load.tcl
source flow/report_clocks.tcl
load_stage $build/7_place.odb
estimate_parasitics -placement

# Core clock trunk
source flow/clock_trunk.tcl

# Long wires
# A layout can set MAX_WIRE_LENGTH in place of 400 um. The kit's signal wire (2.07 ohm and
# 0.173 fF per um) adds about 0.38 r c L^2 of delay, 22 ps at 400 um and 136 ps at 1,000 um, and
# timing repair later buffers the nets where that matters.
set max_wire_length 400
if {[info exists ::env(MAX_WIRE_LENGTH)] && $::env(MAX_WIRE_LENGTH) ne ""} {
    set max_wire_length $::env(MAX_WIRE_LENGTH)
}

# Scan enable and test mode fanout
# repair_design leaves nets under case analysis alone, so scan_en still drives every scan flop
# straight from its port. Lift the case analysis while these nets are buffered; the SDC is read
# again after the tree and sets it back. This runs after the trunk, whose gate copies lengthen
# the enable and test enable nets.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length $max_wire_length
estimate_parasitics -placement

# Leaf trees
# Only the listed nets get a tree: the core taps, every gated clock and the lane and fab clocks.
# The trunk above the taps is left as built. The Liberty fanout limit of 8 binds clock nets too,
# so leaf clusters hold at most 8 sinks. Non-default rules are left off because repair_timing
# on such trees stops with ODB-0445.
set leaf_nets $tap_nets
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
foreach port {fab_clk stb_clk0 stb_clk1 stb_clk2 stb_clk3} {
    lappend leaf_nets $port
}
clock_tree_synthesis \
    -clk_nets [join $leaf_nets " "] \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 500 \
    -apply_ndr none \
    -repair_clock_nets

# Clock fanout above 8
# On small trees the builder lets the first buffer drive every cluster, up to 16 of them.
# Each such net gets one more level, a buffer per group of at most 8 loads, so that its
# branches stay equal.
set split 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm X]]
    if {[llength $loads] <= 8} {
        continue
    }
    set group_index 0
    foreach group [load_groups $loads] {
        set pins [lmap iterm $group {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        set x 0
        set y 0
        foreach iterm $group {
            set box [$iterm getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $group]}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $group]}]
        }
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list [microns $x] [microns $y]] \
            -buffer_name clksplit_${split}_$group_index -net_name clksplit_${split}_$group_index
        incr group_index
    }
    incr split
}
utl::info FLW 80 "$split clock nets split to a fanout of 8"
detailed_placement

# Port budgets from the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

# Early leaves
# Registers on short branches arrive early: a clock gate that drives one register, or an SRAM
# group near its node (on the fifth build 0.5 and 0.34 ns before the median at the slow corner,
# extracted). The skew target counts every core register, so each leaf net whose latest
# register arrives more than 0.15 ns before the median gets a buffer in front of its driver,
# one a round, until it is within that window or has four.
proc core_sink_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {![string match *.u_cell/* $name] && ![string match *lockup* $name]} {
            lappend pins $pin
        }
    }
    return $pins
}
set pad_window 0.15
set pads 0
for {set round 0} {$round < 4} {incr round} {
    sta::worst_slack_cmd max
    set leaves {}
    set arrivals {}
    foreach pin [core_sink_pins] {
        set found [pin_arrivals $pin]
        if {![dict exists $found {core_clk slow max}]} {
            continue
        }
        set arrival [dict get $found {core_clk slow max}]
        lappend arrivals $arrival
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        if {![dict exists $leaves $net] || [dict get $leaves $net] < $arrival} {
            dict set leaves $net $arrival
        }
    }
    set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
    set padded 0
    dict for {net arrival} $leaves {
        if {$arrival >= $median - $pad_window} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_inst [$driver getInst]
        set input [$driver_inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver_inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        lassign [$driver_inst getLocation] x y
        clock_buffer clock_pad_$pads [list $input] [microns $x] [microns $y] sg13g2_buf_4
        incr pads
        incr padded
    }
    utl::info FLW 88 "round $round: median core_clk arrival [format %.3f $median] ns at the slow corner, $padded early leaf nets padded"
    if {$padded == 0} {
        break
    }
    estimate_parasitics -placement
}
utl::info FLW 89 "$pads buffers in front of early leaves"
detailed_placement
estimate_parasitics -placement

# Late read registers
# In the 133 MHz grade a two-port macro's read data comes 6.6 ns after its clock at the slow
# corner, which leaves nothing for wire or skew in 7.5 ns. Each macro's read registers (the
# flops on B_DOUT) get a buffer of their own in front of their clock pins, one a round, until
# they are clocked the macro's delay after it. The record buffers' registers feed a short stage
# and take the plan's 0.3 ns. A fail bank's word feeds the expander's range compare and progress
# key, which lost that time on the grade's second build, so the banks take only what their
# read needs. The scan paths into the late registers lose as much hold margin, which the shift
# hold pass below repairs.
if {$late_read_registers} {
    lassign $read_clock_delay bank_delay buffer_delay
    set delays 0
    for {set round 0} {$round < 5} {incr round} {
        sta::worst_slack_cmd max
        set delayed 0
        foreach macro [instances_of $bank_master *] {
            set target [expr {[string match $bank_pattern [$macro getName]] ? $bank_delay : $buffer_delay}]
            set macro_arrival [dict get [pin_arrivals [get_pins [$macro getName]/B_CLK]] {core_clk slow max}]
            dict for {net iterms} [read_register_clocks $macro] {
                set pins [lmap iterm $iterms {sta_pin $iterm}]
                lassign [late_span $pins core_clk slow] count early late
                if {$early - $macro_arrival >= $target - 0.05} {
                    continue
                }
                set x 0.0
                set y 0.0
                foreach iterm $iterms {
                    set x [expr {$x + [iterm_x $iterm] / [llength $iterms]}]
                    set y [expr {$y + [iterm_y $iterm] / [llength $iterms]}]
                }
                clock_buffer read_clock_$delays $iterms $x $y sg13g2_buf_2
                incr delays
                incr delayed
            }
        }
        utl::info FLW 268 "round $round: $delayed read register groups delayed"
        if {$delayed == 0} {
            break
        }
        estimate_parasitics -placement
    }
    utl::info FLW 269 "$delays buffers in front of two-port read registers"
    detailed_placement
    estimate_parasitics -placement
    write_report $reports/cts_read_clocks.txt [read_clock_table $bank_master]
}

write_report $reports/cts_tree.txt [clock_tree_table]
write_report $reports/cts_lanes.txt [lane_clock_table]
write_report $reports/cts_before_repair.txt [corner_slack_table]

# Setup at the slow corner, hold at the fast one
# Hold keeps 80 ps for what extraction adds after routing.
set hold_margin 0.08
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 20

# Rebuffer chains
# Setup repair can string a dozen or more rebuffer cells in series on a path that it then
# fails to close. Such chains are taken out and the paths repaired again without buffering.
# remove_buffers without a name strips every buffer, the clock tree too, so it only runs on a
# list that is not empty.
set chained {}
foreach inst [$block getInsts] {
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
set chained [lsort -unique $chained]
utl::info FLW 81 "[llength $chained] rebuffer cells in chains"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 20 -skip_buffering
}

repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 15

# Scan shift hold
# Functional mode hides the scan inputs behind scan_en. Set it high for a hold pass on the
# chains alone, so that neighbours on different leaves still shift cleanly.
set_case_analysis 1 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build/8_cts.odb

# Reports
write_report $reports/cts_tree.txt [clock_tree_table]
write_report $reports/cts_lanes.txt [lane_clock_table]
write_report $reports/cts_read_clocks.txt [read_clock_table $bank_master]
write_report $reports/cts_slack.txt [corner_slack_table]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} > $reports/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
