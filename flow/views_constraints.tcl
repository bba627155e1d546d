# Integration constraints of one mode, as the chip must keep them at the block's pins
source flow/views_libs.tcl
set views $::env(VIEWS)
set mode $::env(MODE)

foreach lib $typ_libs {
    read_liberty $lib
}
read_verilog $views/fce.v
link_design fce

# Ideal clocks, so that every budget counts from the clock and not from a register
sta::redirect_string_begin
set failed [catch {read_sdc $views/fce_$mode.sdc} message]
set output [sta::redirect_string_end]
puts $output
if {$failed || [regexp -line {^Warning.*(not found|no valid objects|matched no).*$} $output message]} {
    puts "fce_$mode.sdc does not apply: $message"
    exit 1
}
set written $views/run/${mode}_written.sdc
write_sdc -no_timestamp $written

# Commands that name ports, grouped by everything but the port
set file [open $written]
set lines [split [string map [list "\\\n" ""] [read $file]] \n]
close $file
set clocks {}
set groups {}
set clock ""
foreach line $lines {
    set line [regsub -all {\s+} $line " "]
    set command [lindex [split $line] 0]
    if {$command in {create_clock set_clock_uncertainty}} {
        lappend clocks $line
    } elseif {$command in {set_case_analysis set_input_delay set_output_delay set_driving_cell set_load}
              && [regexp {^(.*) \[get_ports \{([^\}]+)\}\]$} $line -> key port]} {
        dict lappend groups $key $port
    }
}

# Whole buses by their base name
set widths {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> base]} {
        dict incr widths $base
    }
}
proc port_list {ports} {
    global widths
    set bits {}
    set names {}
    foreach port $ports {
        if {[regexp {^(.+)\[[0-9]+\]$} $port -> base]} {
            dict incr bits $base
        } else {
            lappend names $port
        }
    }
    dict for {base count} $bits {
        if {$count == [dict get $widths $base]} {
            lappend names "$base\[*\]"
        } else {
            foreach port $ports {
                if {[string match "$base\\\[*" $port]} {
                    lappend names $port
                }
            }
        }
    }
    return [lsort $names]
}

set out [open $views/fce_integration_$mode.sdc w]
puts $out "# fce, $mode mode: what the chip keeps at the block's pins"
puts $out ""
puts $out "# Clocks"
puts $out [join $clocks \n]
foreach {title commands} {
    "Mode" {set_case_analysis}
    "Port budgets" {set_input_delay set_output_delay}
    "Port environment" {set_driving_cell set_load}
} {
    puts $out ""
    puts $out "# $title"
    if {$title eq "Port budgets"} {
        puts $out "# Inside the block each budget counts from the mean clock arrival at its registers,"
        puts $out "# so the chip adds the insertion delay of the integration notes to its own side."
    }
    set keys {}
    foreach key [dict keys $groups] {
        set command [lindex [split $key] 0]
        if {$command in $commands} {
            regexp {get_clocks \{(\S+)\}} $key -> clock
            lappend keys [list "$command $clock [string match *-min* $key]" $key]
            set clock ""
        }
    }
    foreach item [lsort -index 0 [lsort -index 1 $keys]] {
        set key [lindex $item 1]
        puts $out "$key \[get_ports {[port_list [dict get $groups $key]]}\]"
    }
}
close $out
