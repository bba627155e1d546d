# SPEF of one corner read back by OpenSTA against the netlist without supplies
source flow/views_libs.tcl
set views $::env(VIEWS)
set corner $::env(CORNER)
set spef $views/fce_$corner.spef
set result [open $::env(RESULT) w]

proc finish {verdict detail} {
    global result corner
    puts $result "$verdict spef-$corner $detail"
    puts "$verdict spef-$corner $detail"
    close $result
    exit [expr {$verdict ne "PASS"}]
}

foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
sta::redirect_string_begin
set failed [catch {
    read_verilog $views/fce.v
    link_design fce
} message]
set output [sta::redirect_string_end]
if {$failed || [regexp -line {^Warning.*$} $output message]} {
    finish FAIL "fce.v does not link: $message"
}
set instances [llength [get_cells *]]

sta::redirect_string_begin
set failed [catch {read_spef $spef} message]
set output [sta::redirect_string_end]
if {$failed} {
    finish FAIL "fce_$corner.spef does not read: $message"
}
set warnings [regexp -all -line -inline {^Warning.*$} $output]
if {[llength $warnings] > 0} {
    finish FAIL "fce_$corner.spef: [llength $warnings] warnings, first [lindex $warnings 0]"
}

# Unannotated drivers are allowed only where nothing is driven: outputs left open and the
# one unread input port
set report [file dirname $::env(RESULT)]/annotation_$corner.txt
report_parasitic_annotation -report_unannotated > $report
set file [open $report]
set lines [split [read $file] \n]
close $file
set unannotated 0
set partial -1
set loaded {}
foreach line $lines {
    if {[regexp {^Found ([0-9]+) unannotated drivers} $line -> count]} {
        set unannotated $count
    } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers} $line -> count]} {
        set partial $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        if {[string first / $name] >= 0} {
            set pin [get_pins -quiet $name]
            set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
        } else {
            set pin [get_ports -quiet $name]
            set net [get_nets -quiet $name]
        }
        if {$pin eq ""} {
            finish FAIL "unannotated driver $name is not in the netlist"
        }
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            lappend loaded $name
        }
    }
}
if {$partial != 0} {
    finish FAIL "$partial drivers partially annotated"
}
if {[llength $loaded] > 0} {
    finish FAIL "no parasitics on [llength $loaded] drivers with loads, first [lindex $loaded 0]"
}
set nets [exec grep -c {^\*D_NET} $spef]
set total [exec awk {/^\*D_NET/ {total += $3} END {printf "%.4f", total}} $spef]
finish PASS "$nets nets on $instances instances, $unannotated drivers without a wire and none with a load unannotated, total capacitance $total pF"
