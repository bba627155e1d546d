# Netlist with supplies read back by OpenROAD on the kit's abstracts, as a chip floorplan reads it
source flow/settings.tcl
set views $::env(VIEWS)
set result [open $::env(RESULT) w]

proc finish {verdict detail} {
    global result
    puts $result "$verdict netlist $detail"
    puts "$verdict netlist $detail"
    close $result
    exit [expr {$verdict ne "PASS"}]
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
if {[catch {
    read_verilog $views/fce_pg.v
    link_design fce
} message]} {
    finish FAIL "fce_pg.v does not link: $message"
}
set block [ord::get_db_block]

# Every supply pin of every cell and macro on a net of a supply port
foreach supply {VDD VSS} {
    if {[$block findBTerm $supply] eq "NULL"} {
        finish FAIL "fce_pg.v has no port $supply"
    }
}
set open 0
set supplied 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            incr open
        } else {
            incr supplied
        }
    }
}
if {$open > 0} {
    finish FAIL "$open supply pins of cells are open or on other nets"
}
finish PASS "fce_pg.v links with [llength [$block getBTerms]] ports and [llength [$block getInsts]] instances, all $supplied supply pins on VDD and VSS"
