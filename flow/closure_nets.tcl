# Closure repair shared by the closure rounds and the area recovery's rounds: the nets that a round
# buffers, and the buffer that each of them gets beside its driver

proc find_pin_inst {name} {
    global block
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 280 "pin $name names no instance"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 281 "pin $name has no net"
    }
    return $iterm
}

# Nets with a slew or load miss, and long nets of small drivers on failing paths, by name
proc closure_nets {load paths} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set text [utl::redirectStringEnd]
    set pins {}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $text] {
        lappend pins $name
    }
    set electrical [llength $pins]
    utl::redirectStringBegin
    report_checks -path_delay max -corner slow -group_path_count $paths -endpoint_path_count 1 \
        -slack_max 0.0 -fields {fanout cap slew} -format full
    set text [utl::redirectStringEnd]
    foreach {line cap name cell} [regexp -all -inline -line \
            {^\s+\d+\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+ [v^] (\S+) \((\S+)\)$} $text] {
        if {$cap > $load && ![regexp {^sg13g2_buf_(8|16)$} $cell]} {
            lappend pins $name
        }
    }
    set nets {}
    foreach name $pins {
        set net [[find_pin_inst $name] getNet]
        if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] $net
        }
    }
    utl::info FLW 282 "$electrical pins over a slew or load limit, [expr {[llength $pins] - $electrical}] long nets on failing paths, [dict size $nets] nets in all"
    return [lmap name [lsort [dict keys $nets]] {dict get $nets $name}]
}

# A buf_8 beside the driver of each net, which then drives the whole routed length; names
# PREFIX_N from N = first. Returns the number of buffers.
proc buffer_beside_drivers {nets prefix first} {
    set count 0
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        set name ${prefix}_[expr {$first + $count}]
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -location [list [microns $x] [microns $y]] \
            -buffer_name $name -net_name $name
        incr count
    }
    return $count
}
