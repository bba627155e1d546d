# Cell and macro area over core area, against the floorplan band

source flow/settings.tcl

set odb $::env(ODB)
if {![file exists $odb]} {
    puts "UTILIZATION FAIL database $odb is missing"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The outline was sized for 53% from the scan netlist. The band reaches up to 60% because the
# tree and timing repair add 15 to 20% to the cell area, which is 58% at the frozen outline.
set low $utilization_low
set high $utilization_high

# Fill takes no area of its own
set area [dict create cells 0.0 macros 0.0 fill 0.0]
set count [dict create cells 0 macros 0 fill 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[string match CORE_SPACER* [$master getType]] || [regexp {_(fill|decap)_} [$master getName]]} {
        set kind fill
    } else {
        set kind cells
    }
    dict set area $kind [expr {[dict get $area $kind] + $size}]
    dict incr count $kind
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {$core_area <= 0 || [dict get $count cells] == 0} {
    puts "UTILIZATION FAIL $odb has no core area or no cells"
    exit 1
}
set used [expr {[dict get $area cells] + [dict get $area macros]}]
set utilization [expr {$used / $core_area}]

set table [format "%-8s %8s %14s" kind count area_um2]
foreach kind {cells macros fill} {
    append table "\n" [format "%-8s %8d %14.0f" $kind [dict get $count $kind] [dict get $area $kind]]
}
append table "\n" [format "%-8s %8s %14.0f" core "" $core_area]
append table "\n" [format "%-8s %8s %13.1f%%" used "" [expr {100 * $utilization}]]
puts $table
file mkdir [file dirname $::env(OUT)]
set file [open $::env(OUT) w]
puts $file $table
close $file

set verdict [expr {$utilization >= $low && $utilization <= $high ? "PASS" : "FAIL"}]
puts [format "UTILIZATION %s %.1f%% of the core in cells and macros, band %.0f%% to %.0f%% ([file tail $odb])" \
    $verdict [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
