# Liberty model read back by OpenSTA, linked in a wrapper and timed with the integration constraints
source flow/views_libs.tcl
set views $::env(VIEWS)
set corner $::env(CORNER)
set result [open $::env(RESULT) w]

proc finish {verdict detail} {
    global result corner
    puts $result "$verdict lib-$corner $detail"
    puts "$verdict lib-$corner $detail"
    close $result
    exit [expr {$verdict ne "PASS"}]
}

# The kit's cells, for the driving cell named by the integration constraints
read_liberty [lindex [set ${corner}_libs] 0]
sta::redirect_string_begin
set failed [catch {read_liberty $views/fce_$corner.lib} message]
set output [sta::redirect_string_end]
if {$failed} {
    finish FAIL "fce_$corner.lib does not read: $message"
}
if {[regexp -line {^Warning.*$} $output warning]} {
    finish FAIL "fce_$corner.lib: $warning"
}
if {[get_lib_cells -quiet fce_$corner/fce] eq ""} {
    finish FAIL "fce_$corner.lib holds no cell fce"
}

read_verilog $views/run/fce_chip.v
sta::redirect_string_begin
set failed [catch {link_design fce_chip} message]
set output [sta::redirect_string_end]
if {$failed || [regexp -line {^Warning.*$} $output message]} {
    finish FAIL "the wrapper does not link: $message"
}
set cell [get_cells u_fce]
set library [get_name [get_property [get_property $cell liberty_cell] library]]
if {$library ne "fce_$corner"} {
    finish FAIL "u_fce links to $library, not fce_$corner"
}
set pins [llength [get_pins u_fce/*]]
set ports [llength [get_ports *]]
if {$pins != $ports} {
    finish FAIL "u_fce has $pins pins, the wrapper $ports ports"
}
set arcs [llength [join [get_timing_edges -of_objects $cell]]]
if {$arcs == 0} {
    finish FAIL "fce has no timing arcs"
}

# Checks at the pins
read_sdc $views/fce_integration_func.sdc
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
    finish FAIL "the integration constraints time no path through fce"
}
finish PASS [format "cell fce of fce_%s, %d pins linked, %d timing arcs, worst setup %.3f ns and hold %.3f ns at the pins" \
    $corner $pins $arcs [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
