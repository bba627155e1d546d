# Verdict on the hand-off views: every view present and not empty, every read-back passed
set views $::env(VIEWS)
set reads $::env(VIEW_READ_DIR)
set faults {}

# Views
foreach view $::env(VIEW_FILES) {
    set path $views/$view
    if {![file exists $path]} {
        lappend faults "$view is missing"
    } elseif {[file size $path] == 0} {
        lappend faults "$view is empty"
    } else {
        puts [format "%-26s %12d bytes" $view [file size $path]]
    }
}

# Read-backs
# A read-back that ended without a verdict line failed, whatever its exit status.
set details {}
foreach read $::env(VIEW_READS) {
    set path $reads/$read.result
    set lines {}
    if {[file exists $path]} {
        set file [open $path]
        set lines [split [string trim [read $file]] \n]
        close $file
    }
    set passed [expr {[llength $lines] == 1 && [string match "PASS *" [lindex $lines 0]]}]
    foreach line $lines {
        puts $line
        if {[string match "FAIL *" $line]} {
            lappend faults "read-back $read: [string range $line 5 end]"
        }
    }
    if {!$passed && [llength [lsearch -all $lines "FAIL *"]] == 0} {
        lappend faults "read-back $read gave no verdict (see $reads/$read.log)"
    }
    if {$passed} {
        dict set details $read [lindex $lines 0]
    }
}

# Netlists and SPEF must name the same instances
set counts {}
dict for {read line} $details {
    if {[regexp {([0-9]+) instances} $line -> count]} {
        dict set counts $read $count
    }
}
if {[llength [lsort -unique [dict values $counts]]] > 1} {
    lappend faults "instance counts differ: $counts"
}

# The three models must order their setup checks by corner
set slacks {}
foreach corner {slow typ fast} {
    if {[dict exists $details lib-$corner] && [regexp {worst setup (\S+) ns} [dict get $details lib-$corner] -> slack]} {
        lappend slacks $slack
    }
}
if {[llength $slacks] == 3 && !([lindex $slacks 0] < [lindex $slacks 1] && [lindex $slacks 1] < [lindex $slacks 2])} {
    lappend faults "worst setup at the pins is [join $slacks {, }] ns at slow, typical and fast, not rising"
}

# SPEF of the slow and fast corners scaled from the typical one by the flow's corner spread
source flow/settings.tcl
set totals {}
foreach corner {slow typ fast} {
    if {[dict exists $details spef-$corner] && [regexp {total capacitance (\S+) pF} [dict get $details spef-$corner] -> total]} {
        dict set totals $corner $total
    }
}
if {[dict size $totals] == 3} {
    foreach corner {slow fast} {
        set ratio [expr {[dict get $totals $corner] / [dict get $totals typ]}]
        if {abs($ratio - [dict get $wire_cap_scale $corner]) > 0.001} {
            lappend faults [format "fce_%s.spef holds %.4f times the typical capacitance, not %s" $corner $ratio [dict get $wire_cap_scale $corner]]
        }
    }
}

# Run times
foreach times [list $views/run/times.txt $reads/times.txt] {
    if {[file exists $times]} {
        set file [open $times]
        puts -nonewline [read $file]
        close $file
    }
}

foreach fault $faults {
    puts "VIEWS FAIL $fault"
}
if {[llength $faults] > 0} {
    puts "VIEWS FAIL [llength $faults] faults in $views"
    exit 1
}
puts "VIEWS PASS [llength $::env(VIEW_FILES)] views in $views, [llength $::env(VIEW_READS)] read-backs"
