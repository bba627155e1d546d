# Clock insertion and skew for one corner, judged against the tree targets at the slow corner

source checks/corner_session.tcl

set core_insertion_limit 3.0
set core_skew_limit 0.6
set lane_insertion_limit 0.8
set lane_skew_limit 0.15
set faults {}

# Sinks by kind
# Every register and macro clock pin that a clock reaches counts, through clock gates too. Clock
# gate cells and lockup latches are no sinks of the tree. Insertion is the latest arrival at a
# sink, and skew the latest less the earliest late arrival over the sinks of one clock.
set flops {}
set macros {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match *.u_cell/* $name] || [string match *lockup* $name]} {
        continue
    } elseif {[string match *u_macro* $name]} {
        lappend macros $pin
    } else {
        lappend flops $pin
    }
}

# Per clock, flops and macros apart and together
set tree [list [format "%-9s %-7s %-6s %6s %9s %9s %9s %8s %9s" clock sinks corner count early_ns late_min late_max skew_ns slew_ns]]
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    foreach {kind pins} [list flops $flops macros $macros all [concat $flops $macros]] {
        lassign [arrival_spread $pins $clock $corner] count early late_min late_max
        if {$count == 0 || ($kind eq "all" && $count == [lindex [arrival_spread $flops $clock $corner] 0])} {
            continue
        }
        set slew 0.0
        foreach pin $pins {
            if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock] >= 0} {
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
        }
        set skew [expr {$late_max - $late_min}]
        lappend tree [format "%-9s %-7s %-6s %6d %9.3f %9.3f %9.3f %8.3f %9.3f" $clock $kind $corner $count $early $late_min $late_max $skew $slew]
        if {$clock eq "core_clk" && $kind eq "all"} {
            if {$late_max > $core_insertion_limit} {
                lappend faults [format "core_clk insertion %.3f ns > %.1f ns" $late_max $core_insertion_limit]
            }
            if {$skew > $core_skew_limit} {
                lappend faults [format "core_clk skew %.3f ns > %.1f ns" $skew $core_skew_limit]
            }
        }
    }
}
if {[llength $flops] == 0 || [llength $tree] < 2} {
    puts "ERROR no clocked sinks found"
    exit 1
}

# Per lane, insertion to every flop of the strobe and skew over the capture flops
set lanes [list [format "%-5s %-6s %6s %9s %9s %12s %12s %12s" lane corner flops early_ns late_max capture_flops capture_late capture_skew]]
foreach lane {0 1 2 3} {
    set clock stb_clk$lane
    set lane_flops {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {![string match *lockup* [get_full_name $pin]]} {
            lappend lane_flops $pin
        }
    }
    set captures [clock_pins_of u_receiver$lane.capture_*/CLK]
    lassign [arrival_spread $lane_flops $clock $corner] count early late_min late_max
    lassign [arrival_spread $captures $clock $corner] capture_count capture_early capture_min capture_max
    if {$count == 0 || $capture_count == 0} {
        puts "ERROR lane $lane: no strobe sinks or capture flops"
        exit 1
    }
    set skew [expr {$capture_max - $capture_min}]
    lappend lanes [format "%-5s %-6s %6d %9.3f %9.3f %12d %12.3f %12.3f" $lane $corner $count $early $late_max $capture_count $capture_max $skew]
    if {$late_max > $lane_insertion_limit} {
        lappend faults [format "stb_clk%d insertion %.3f ns > %.1f ns" $lane $late_max $lane_insertion_limit]
    }
    if {$skew > $lane_skew_limit} {
        lappend faults [format "stb_clk%d capture skew %.3f ns > %.2f ns" $lane $skew $lane_skew_limit]
    }
}

# Two-port macros against their read registers, for information
set read_clocks [split [read_clock_table RM_IHPSG13_2P_512x32_c2_bm_bist $corner] \n]

write_rows $::env(OUT).tree.txt $tree
write_rows $::env(OUT).read.txt $read_clocks
write_rows $::env(OUT).lanes.txt $lanes
write_rows $::env(OUT).faults.txt $faults
