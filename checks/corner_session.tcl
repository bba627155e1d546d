# One corner of a clock-tree database with its parasitics, for the lane window and clock reports

source flow/settings.tcl
source flow/report_clocks.tcl
set_thread_count $::env(NUM_THREADS)

set corner $::env(CORNER)
define_corners $corner
foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
}
read_db $::env(ODB)

# A database without clock trees has a clock port driving every sink of its clock
foreach port {core_clk stb_clk0 stb_clk1 stb_clk2 stb_clk3 fab_clk} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 8} {
        puts "ERROR $::env(ODB) has no clock tree on $port"
        exit 1
    }
}

# Port budgets in the SDC count from the built tree
set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {read_sdc $::env(SDC)} message]
set output [utl::teeStringEnd]
if {$failed} {
    puts "ERROR reading $::env(SDC): $message"
    exit 1
}
if {[regexp -line {^\[WARNING STA-[0-9]+\].*(not found|no valid objects|matched no).*$} $output miss]} {
    puts "ERROR $::env(SDC) names objects that do not exist: $miss"
    exit 1
}
set_propagated_clock [all_clocks]

# Extracted parasitics when the database has them, scaled to the corner where the finishing stage
# wrote a file for it, else estimated from placement
set spef [file rootname $::env(ODB)]_$corner.spef
if {![file exists $spef]} {
    set spef [file rootname $::env(ODB)].spef
}
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "corner $corner, parasitics $parasitics"

# Arrivals are read from the timing graph, so it must be up to date
sta::worst_slack_cmd max
sta::worst_slack_cmd min

proc write_rows {path rows} {
    set file [open $path w]
    puts $file [join $rows "\n"]
    close $file
}

# {count early late_min late_max} over clock pins: the earliest early arrival, and the least and
# greatest late arrival. Skew is the spread of the late arrivals, so the early and late derates
# do not count as skew.
proc arrival_spread {pins clock corner} {
    set early {}
    set late {}
    foreach pin $pins {
        set arrivals [pin_arrivals $pin]
        if {[dict exists $arrivals [list $clock $corner max]]} {
            lappend early [dict get $arrivals [list $clock $corner min]]
            lappend late [dict get $arrivals [list $clock $corner max]]
        }
    }
    if {[llength $late] == 0} {
        return {0 0.0 0.0 0.0}
    }
    return [list [llength $late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
}
