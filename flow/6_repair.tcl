source flow/load.tcl
load_stage $build/5_2_stitch.odb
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
