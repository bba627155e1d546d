source flow/load.tcl
load_stage $::env(ODB)
estimate_parasitics -placement
set block [ord::get_db_block]
set failures 0

# Every endpoint constrained, every register clocked, no combinational loop
utl::teeStringBegin
check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks
set setup [string trim [utl::teeStringEnd]]
if {$setup ne ""} {
    utl::warn FLW 40 "check_setup is not clean"
    incr failures
}

# Macros inside the die, on the manufacturing grid, fixed and apart
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        utl::warn FLW 41 "$name lies outside the die"
        incr failures
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        utl::warn FLW 42 "$name is off the manufacturing grid"
        incr failures
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        utl::warn FLW 43 "$name is not fixed"
        incr failures
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            utl::warn FLW 44 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            incr failures
        }
    }
}

# Every supply pin on a net of its kind
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::warn FLW 45 "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr failures
        }
    }
}

# Cells are legalized in this session only, so that the grid check sees them on their rails
if {[catch {detailed_placement} message]} {
    utl::warn FLW 47 "legalization failed: $message"
    incr failures
} elseif {[catch {check_placement} message]} {
    utl::warn FLW 47 "placement is not legal: $message"
    incr failures
}
foreach net {VDD VSS} {
    utl::teeStringBegin
    set result [catch {check_power_grid -net $net} message]
    set output [utl::teeStringEnd]
    if {$result || [regexp {\[(WARNING|ERROR) PSM-} $output]} {
        utl::warn FLW 46 "power grid check failed on $net: $message"
        incr failures
    }
}

if {$failures > 0} {
    utl::error FLW 49 "$failures CI checks failed"
}
utl::info FLW 48 "CI checks passed"
