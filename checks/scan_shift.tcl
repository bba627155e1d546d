# Netlist for the scan shift simulation, without physical-only cells

read_db $::env(ODB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {[string match CORE_SPACER* $type] || [string match CORE_WELLTAP* $type] || [string match CORE_ANTENNACELL* $type]
            || [string match ENDCAP* $type] || [regexp {_(fill|decap)_} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

set block [ord::get_db_block]
set lockups 0
foreach inst [$block getInsts] {
    if {[string match *lockup* [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_tiehi"} {
        incr lockups
    }
}
puts "cells [llength [$block getInsts]], lockup latches $lockups, left out: [join $physical { }]"
write_verilog -remove_cells $physical $::env(NETLIST)
