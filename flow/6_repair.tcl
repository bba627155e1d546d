source flow/load.tcl
load_stage $build/5_2_stitch.odb

# Read registers at their macros
# In the 133 MHz grade a two-port macro's read data has no time left for wire. Global placement
# spread lane 1's bank read registers up to 900 um from their pins, behind a wire buffer of
# 0.29 ns. Each read register is set just outside the halo in front of its B_DOUT pin, and the
# buffers that placement put between the two are removed. The releases keep global placement's
# positions.
if {$late_read_registers} {
    set block [ord::get_db_block]
    set between {}
    set registers {}
    foreach macro [instances_of $bank_master *] {
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin_box [$iterm getBBox]
            set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
            if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
                set target_y [expr {[microns [$box yMin]] - $macro_halo - 4.0}]
            } else {
                set target_y [expr {[microns [$box yMax]] + $macro_halo + 1.0}]
            }
            set net [$iterm getNet]
            while {$net ne "NULL"} {
                set loads {}
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        lappend loads $load
                    }
                }
                if {[llength $loads] != 1} {
                    break
                }
                set inst [[lindex $loads 0] getInst]
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    lappend between [$inst getName]
                    set net [[$inst findITerm X] getNet]
                    continue
                }
                if {[$inst findITerm CLK] ne "NULL" && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
                    lappend registers [list $inst $pin_x $target_y]
                }
                break
            }
        }
    }
    if {[llength $between] > 0} {
        remove_buffers {*}$between
    }
    foreach entry $registers {
        lassign $entry inst x y
        $inst setLocation [dbu $x] [dbu $y]
    }
    utl::info FLW 270 "[llength $registers] read registers set at their macro pins, [llength $between] buffers removed"
    detailed_placement
}
estimate_parasitics -placement

# Test controls
# repair_design leaves nets under case analysis alone, so scan_en and test_mode would still
# drive every scan flop and clock gate straight from their ports. Their case analysis is
# lifted while the nets are buffered, and the SDC is read again before timing repair,
# since with them free the static test paths cross every clock domain.
unset_case_analysis [get_ports {scan_en test_mode}]

# Port buffers, then slew, capacitance and the Liberty's fanout limit of 8
buffer_ports -inputs -outputs
repair_design
read_constraints $::env(SDC)
estimate_parasitics -placement
report_worst_slack -max

# Setup at the slow corner; hold waits for the clock tree
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 20
report_worst_slack -max

# repair_timing can string dozens of rebuffer cells in series on a path it then fails to
# close. Remove every rebuffer cell that drives or is driven by another one, and repair
# again without buffering. The list is never empty here, because remove_buffers with no
# argument would strip every buffer in the design.
proc rebuffer_chains {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set output [[$inst getFirstOutput] getNet]
        foreach iterm [$output getITerms] {
            set load [$iterm getInst]
            if {$load ne $inst && [string match rebuffer* [$load getName]]} {
                lappend chained [$inst getName] [$load getName]
            }
        }
    }
    return [lsort -unique $chained]
}
set chained [rebuffer_chains]
utl::info FLW 60 "[llength $chained] rebuffer cells in chains"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 20 -skip_buffering
}
report_worst_slack -max
report_tns
write_db $build/6_repair.odb
