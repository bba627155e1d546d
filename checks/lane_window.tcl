# Lane window table for one corner: strobe arrival at the capture flops and input margins

source checks/corner_session.tcl

set insertion_limit 0.8
set skew_limit 0.15

set rows {}
foreach lane {0 1 2 3} {
    set clock stb_clk$lane
    set lane_flops {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {![string match *lockup* [get_full_name $pin]]} {
            lappend lane_flops $pin
        }
    }
    set captures [clock_pins_of u_receiver$lane.capture_*/CLK]
    lassign [arrival_spread $captures $clock $corner] capture_count capture_early capture_min capture_max
    lassign [arrival_spread $lane_flops $clock $corner] flop_count flop_early flop_min flop_max

    if {$capture_count == 0 || $flop_count == 0} {
        puts "ERROR lane $lane: no capture flops or strobe sinks"
        exit 1
    }

    # Each search frees the path ends of the one before, so the slack is read at once
    set inputs [get_ports lane${lane}_*]
    set margins {}
    foreach delay {max min} {
        set paths [find_timing_paths -from $inputs -path_delay $delay -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "ERROR lane $lane: no timed $delay path from the lane inputs"
            exit 1
        }
        lappend margins [get_property [lindex $paths 0] slack]
    }
    lassign $margins setup hold
    set skew [expr {$capture_max - $capture_min}]

    set faults {}
    if {$setup < 0} {
        lappend faults setup
    }
    if {$hold < 0} {
        lappend faults hold
    }
    if {$flop_max > $insertion_limit} {
        lappend faults insertion
    }
    if {$skew > $skew_limit} {
        lappend faults skew
    }
    set result [expr {[llength $faults] ? "FAIL [join $faults +]" : "ok"}]
    lappend rows [format "%d,%s,%d,%.3f,%.3f,%d,%.3f,%.3f,%.3f,%.3f,%s" $lane $corner $capture_count \
        $capture_early $capture_max $flop_count $flop_max $skew $setup $hold $result]
}
write_rows $::env(OUT) $rows
