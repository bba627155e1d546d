# Antenna ratios of the final database, after the last route
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getNets]] == 0} {
    puts "ANTENNA FAIL no routed nets in $::env(ODB)"
    exit 1
}
check_antennas -report_file $::env(OUT)
set count [ant::antenna_violation_count]
if {$count == 0} {
    puts "ANTENNA PASS no net over the ratio"
} else {
    set names [lrange [regexp -all -inline -line {^Net: \S+} [exec cat $::env(OUT)]] 0 4]
    puts "ANTENNA FAIL $count nets over the ratio: [join [lmap name $names {string range $name 5 end}] {, }]"
    exit 1
}
