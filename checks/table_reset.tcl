# Registers in front of the compactor tables' enables and address, each reset at a clock edge

source flow/settings.tcl

set odb $::env(ODB)
if {![file exists $odb]} {
    puts "TABLE_RESET FAIL database $odb is missing"
    exit 1
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $odb

# An asynchronous reset that reaches these pins between clock edges can move them inside the macro's
# setup and hold window, so a bridge write lands in another entry. Every start point of their fan-in
# must therefore be the clock pin of a register whose RESET_B is tied high. A port, or a register
# with a live RESET_B, fails.
set macros [get_cells -hierarchical -filter "ref_name == $table_master"]
if {[llength $macros] != 4} {
    puts "TABLE_RESET FAIL [llength $macros] table macros found, 4 expected ([file tail $odb])"
    exit 1
}

set targets {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[regexp {^A_(MEN|WEN|REN|ADDR)} [get_property $pin lib_pin_name]]} {
            lappend targets $pin
        }
    }
}
if {[llength $targets] != 36} {
    puts "TABLE_RESET FAIL [llength $targets] enable and address pins found on the tables, 36 expected"
    exit 1
}

# Start points of the cone
set registers 0
set misses {}
foreach start [get_fanin -to $targets -flat -startpoints_only] {
    set name [get_full_name $start]
    if {[get_property $start is_port]} {
        lappend misses "port $name"
        continue
    }
    set cell [get_cells -of_objects $start]
    set reset [get_pins -quiet -of_objects $cell -filter "lib_pin_name == RESET_B"]
    if {[llength $reset] == 0} {
        lappend misses "$name ([get_property $cell ref_name]) has no RESET_B pin"
        continue
    }
    set net [get_nets -quiet -of_objects $reset]
    set tied 0
    if {[llength $net] == 1} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] == 1 && [string match *tiehi* [get_property [get_cells -of_objects $drivers] ref_name]]} {
            set tied 1
        }
    }
    if {$tied} {
        incr registers
    } else {
        lappend misses "[get_full_name $cell] has RESET_B on [expr {[llength $net] == 1 ? [get_full_name $net] : {no net}}]"
    }
}

foreach miss $misses {
    puts "  $miss"
}
if {$registers == 0 || [llength $misses] > 0} {
    puts "TABLE_RESET FAIL [llength $misses] start points with an asynchronous reset or from a port, $registers registers reset at an edge ([file tail $odb])"
    exit 1
}
puts "TABLE_RESET PASS $registers registers reach the tables' enables and address, each with RESET_B tied high ([file tail $odb])"
