# Longest Gray pointer bit path of each lane FIFO against its crossing bound, at the slow corner

source checks/corner_session.tcl

set bound 8.0
foreach name {CROSSING_BOUND POINTER_BOUND} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set bound $::env($name)
    }
}

set rows [list [format "%-4s %-14s %-58s %10s %11s %9s %8s" lane direction endpoint arrival_ns required_ns slack_ns bound_ns]]
set worst_arrival 0.0
foreach lane {0 1 2 3} {
    foreach {direction sync} {stb_to_core u_write_pointer_sync core_to_stb u_read_pointer_sync} {
        set pins [get_pins u_receiver$lane.u_fifo.$sync.first_stage*/D]
        if {[llength $pins] != 4} {
            puts "ERROR lane $lane: [llength $pins] pointer synchronizer inputs on $sync, not 4"
            exit 1
        }
        utl::redirectStringBegin
        report_checks -to $pins -path_delay max -corner $corner -format end
        set text [utl::redirectStringEnd]
        if {![regexp -line {^(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $text -> endpoint required arrival slack]} {
            puts "ERROR lane $lane $direction: no path found\n$text"
            exit 1
        }
        lappend rows [format "%-4s %-14s %-58s %10.3f %11.3f %9.3f %8.2f" $lane $direction $endpoint $arrival $required $slack $bound]
        set worst_arrival [expr {max($worst_arrival, $arrival)}]
    }
}
write_rows $::env(OUT) $rows
puts [join $rows "\n"]
puts [format "POINTER_PATHS longest pointer bit path %.3f ns against a %.2f ns bound" $worst_arrival $bound]
