# ECO 1: the new registers' clock arrival on the extracted final database, beside the whole tree's
source flow/load.tcl
source flow/report_clocks.tcl
set eco_build $::env(ECO_BUILD)
set ::clock_tree_built 1

load_stage $eco_build/final.odb
set block [ord::get_db_block]
read_spef -corner slow $eco_build/final_slow.spef
read_spef -corner fast $eco_build/final_fast.spef

set text "new registers of the ECO, clock arrival on the extracted final database\n"

# Clock arrival at the new registers against the whole core tree
set new_pins {}
foreach inst [$block getInsts] {
    if {[regexp {^(u_writer\.stall_count|stall_answer)} [$inst getName]]} {
        lappend new_pins [get_pins "[$inst getName]/CLK"]
    }
}
sta::worst_slack_cmd max
append text "\n[format "%-22s %-6s %6s %9s %9s" registers corner count min_ns max_ns]\n"
foreach corner {slow fast} {
    lassign [arrival_span $new_pins core_clk $corner] count early late
    append text [format "%-22s %-6s %6d %9.3f %9.3f\n" "stall count and answer" $corner $count $early $late]
}
append text "\n[clock_tree_table]\n"
write_report $reports/eco_record.txt $text
