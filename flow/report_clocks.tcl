# Clock arrival, skew and slack tables for the stages after placement

# {corner {min max}} of the rising clock arrival at one register clock pin
proc pin_arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
                continue
            }
            set time [expr {[$path arrival] * 1e9}]
            set key [list $clock $corner $side]
            if {![dict exists $found $key]} {
                dict set found $key $time
            } elseif {$side eq "min"} {
                dict set found $key [expr {min($time, [dict get $found $key])}]
            } else {
                dict set found $key [expr {max($time, [dict get $found $key])}]
            }
        }
        $paths finish
    }
    return $found
}

# Least and greatest late arrival over a set of clock pins, for one clock and corner
proc late_span {pins clock corner} {
    set late {}
    foreach pin $pins {
        set arrivals [pin_arrivals $pin]
        if {[dict exists $arrivals [list $clock $corner max]]} {
            lappend late [dict get $arrivals [list $clock $corner max]]
        }
    }
    if {[llength $late] == 0} {
        return {0 0.0 0.0}
    }
    return [list [llength $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
}

# Earliest and latest arrival over a set of clock pins, for one clock and corner
proc arrival_span {pins clock corner} {
    set early {}
    set late {}
    foreach pin $pins {
        set arrivals [pin_arrivals $pin]
        if {[dict exists $arrivals [list $clock $corner min]]} {
            lappend early [dict get $arrivals [list $clock $corner min]]
            lappend late [dict get $arrivals [list $clock $corner max]]
        }
    }
    if {[llength $early] == 0} {
        return {0 0.0 0.0}
    }
    return [list [llength $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

proc clock_pins_of {pattern} {
    set pins {}
    foreach pin [get_pins -quiet $pattern] {
        if {[get_property $pin is_register_clock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Insertion and skew per clock, flops and macros apart
proc clock_tree_table {} {
    sta::worst_slack_cmd max
    set flops {}
    set macros {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {[string match *.u_cell/* $name]} {
            continue
        } elseif {[string match *u_macro* $name]} {
            lappend macros $pin
        } else {
            lappend flops $pin
        }
    }
    set table [format "%-9s %-7s %-6s %6s %9s %9s %8s %9s" clock sinks corner count min_ns max_ns skew_ns slew_ns]
    foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
        foreach {kind pins} [list flops $flops macros $macros] {
            foreach corner {slow fast} {
                lassign [arrival_span $pins $clock $corner] count early late
                if {$count == 0} {
                    continue
                }
                set slew 0.0
                foreach pin $pins {
                    if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock] >= 0} {
                        set slew [expr {max($slew, [get_property $pin slew_max])}]
                    }
                }
                append table "\n" [format "%-9s %-7s %-6s %6d %9.3f %9.3f %8.3f %9.3f" $clock $kind $corner $count $early $late [expr {$late - $early}] $slew]
            }
        }
    }
    return $table
}

# Per lane: insertion to every flop of the strobe tree, skew over the capture flops
proc lane_clock_table {} {
    set table [format "%-5s %-6s %10s %10s %11s %11s %11s" lane corner flops insert_min insert_max capture_skew capture_max]
    foreach lane {0 1 2 3} {
        set clock stb_clk$lane
        set flops {}
        foreach pin [all_registers -clock_pins -clock $clock] {
            if {![string match *lockup* [get_full_name $pin]]} {
                lappend flops $pin
            }
        }
        set captures [clock_pins_of u_receiver$lane.capture_*/CLK]
        foreach corner {slow fast} {
            lassign [arrival_span $flops $clock $corner] count early late
            lassign [arrival_span $captures $clock $corner] capture_count capture_early capture_late
            append table "\n" [format "%-5s %-6s %10d %10.3f %10.3f %11.3f %11.3f" $lane $corner $count $early $late \
                [expr {$capture_late - $capture_early}] $capture_late]
        }
    }
    return $table
}

# Clock pins of the flops on a two-port macro's read data, by the leaf net that clocks them. Repair
# may have put buffers on the read data nets, so the search passes through buffers.
proc read_register_clocks {macro} {
    set groups {}
    set seen {}
    set nets {}
    foreach iterm [$macro getITerms] {
        if {[string match B_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
                continue
            }
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [dict exists $seen $inst]} {
                continue
            }
            dict set seen $inst 1
            dict lappend groups [[$clock_pin getNet] getName] $clock_pin
        }
    }
    return $groups
}

# Per two-port macro: its read clock against its read registers
proc read_clock_table {master {corners {slow fast}}} {
    sta::worst_slack_cmd max
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend macros [$inst getName]
        }
    }
    set table [format "%-28s %-6s %9s %9s %9s %9s %9s" macro corner macro_ns registers first_ns last_ns offset_ns]
    foreach name [lsort $macros] {
        set macro [[ord::get_db_block] findInst $name]
        set macro_arrivals [pin_arrivals [get_pins $name/B_CLK]]
        set pins {}
        dict for {net iterms} [read_register_clocks $macro] {
            foreach iterm $iterms {
                lappend pins [get_pins "[[$iterm getInst] getName]/CLK"]
            }
        }
        foreach corner $corners {
            set macro_arrival [dict get $macro_arrivals [list core_clk $corner max]]
            lassign [late_span $pins core_clk $corner] count early late
            append table "\n" [format "%-28s %-6s %9.3f %9d %9.3f %9.3f %9.3f" $name $corner \
                $macro_arrival $count $early $late [expr {$early - $macro_arrival}]]
        }
    }
    return $table
}

# Worst slack and total negative slack per clock, setup and hold at both corners
proc path_slacks {group delay corner} {
    utl::redirectStringBegin
    report_checks -path_group $group -path_delay $delay -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -format end
    set text [utl::redirectStringEnd]
    set worst 0.0
    set total 0.0
    set failing 0
    set seen 0
    foreach line [split $text "\n"] {
        if {[regexp {(-?[0-9.]+)\s+\((?:VIOLATED|MET)\)\s*$} $line -> slack]} {
            set worst [expr {$seen ? min($worst, $slack) : $slack}]
            set seen 1
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
    }
    return [list $worst $total $failing]
}

proc corner_slack_table {} {
    set table [format "%-9s %-6s %10s %10s %8s %10s %10s %8s" clock corner setup_wns setup_tns failing hold_wns hold_tns failing]
    foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
        foreach corner {slow fast} {
            lassign [path_slacks $clock max $corner] setup_wns setup_tns setup_failing
            lassign [path_slacks $clock min $corner] hold_wns hold_tns hold_failing
            append table "\n" [format "%-9s %-6s %10.3f %10.2f %8d %10.3f %10.2f %8d" $clock $corner \
                $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing]
        }
    }
    return $table
}

proc write_report {path text} {
    set file [open $path w]
    puts $file $text
    close $file
    puts $text
}
