# Setup per clock at the slow corner, hold at the fast one
proc endpoint_slacks {group delay corner} {
    utl::redirectStringBegin
    report_checks -path_group $group -path_delay $delay -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -format end
    set text [utl::redirectStringEnd]
    set slacks {}
    foreach line [split $text "\n"] {
        if {[regexp {(-?[0-9.]+)\s+\((?:VIOLATED|MET)\)\s*$} $line -> slack]} {
            lappend slacks $slack
        }
    }
    return $slacks
}

proc clock_slack_table {} {
    set table [format "%-10s %10s %10s %8s %10s %10s" clock setup_wns setup_tns failing hold_wns hold_tns]
    foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
        set setup [endpoint_slacks $clock max slow]
        set hold [endpoint_slacks $clock min fast]
        set setup_wns [expr {[llength $setup] ? [tcl::mathfunc::min {*}$setup] : 0.0}]
        set hold_wns [expr {[llength $hold] ? [tcl::mathfunc::min {*}$hold] : 0.0}]
        set setup_tns 0.0
        set failing 0
        foreach slack $setup {
            if {$slack < 0} {
                set setup_tns [expr {$setup_tns + $slack}]
                incr failing
            }
        }
        set hold_tns 0.0
        foreach slack $hold {
            if {$slack < 0} {
                set hold_tns [expr {$hold_tns + $slack}]
            }
        }
        append table "\n" [format "%-10s %10.3f %10.2f %8d %10.3f %10.2f" $clock $setup_wns $setup_tns $failing $hold_wns $hold_tns]
    }
    return $table
}
