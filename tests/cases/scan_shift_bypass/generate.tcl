# Placed database in which flop 500 of chain 3 takes its scan input from flop 498, so chain 3 is one flop short
read_db $::env(ODB)
set block [ord::get_db_block]

# Next chain cell on a scan net, through port and repair buffers
proc next_cell {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match *lockup* [$inst getName]])} {
            return $inst
        }
        if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
            set found [next_cell [[$inst findITerm X] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

set net [[$block findBTerm "scan_in\[3\]"] getNet]
set scan_nets {}
while {[llength $scan_nets] < 500} {
    set next [next_cell $net]
    if {$next eq ""} {
        error "chain 3 ends after [llength $scan_nets] flops"
    }
    if {[$next findITerm SCD] ne "NULL"} {
        lappend scan_nets [[$next findITerm SCD] getNet]
    }
    set net [[$next findITerm Q] getNet]
}

# $next is flop 500, and it now shares the scan input of flop 499
set scan_input [$next findITerm SCD]
$scan_input disconnect
$scan_input connect [lindex $scan_nets end-1]
puts "[$next getName] takes its scan input from [[lindex $scan_nets end-1] getName]"
write_db $::env(OUTPUT)
