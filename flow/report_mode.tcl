source flow/load.tcl
source flow/report.tcl
load_stage $::env(ODB)
estimate_parasitics -placement

set summary [open $reports/place_$::env(MODE).txt w]
puts $summary "mode $::env(MODE), [file tail $::env(ODB)], [file tail $::env(SDC)]"
puts $summary [clock_slack_table]
close $summary
puts [exec cat $reports/place_$::env(MODE).txt]
report_checks -path_delay max -corner slow -group_path_count 3 > $reports/place_$::env(MODE)_setup.txt
report_checks -path_delay min -corner fast -group_path_count 3 > $reports/place_$::env(MODE)_hold.txt
