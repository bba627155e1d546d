# Loading common to the OpenROAD stages
source flow/settings.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(NUM_THREADS)

proc read_libraries {} {
    global slow_libs fast_libs
    define_corners slow fast
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
}

# A constraint that names nothing is an error here, because OpenSTA only warns
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "reading $sdc failed: $message"
    }
    set misses [regexp -all -line -inline {^\[WARNING STA-[0-9]+\].*(not found|no valid objects|matched no).*$} $output]
    if {[llength $misses] > 0} {
        utl::error FLW 2 "$sdc names objects that do not exist:\n[join $misses \n]"
    }
}

proc load_stage {odb} {
    global dont_use_cells platform
    read_libraries
    read_db $odb
    read_constraints $::env(SDC)
    set_corner_rc
    set_dont_use $dont_use_cells
}

# Wire estimates by corner
# The platform's per-layer values are nominal. Before routing they take the same corner spread as
# the extraction below (capacitance times 1.12 at the slow corner, 0.88 at the fast one), so that
# placement and tree repair see the wire load that the repair after routing will meet.
proc set_corner_rc {} {
    global platform wire_cap_scale
    source $platform/setRC.tcl
    set rc_file [open $platform/setRC.tcl]
    set lines [split [read $rc_file] \n]
    close $rc_file
    foreach corner {slow fast} {
        set scale [dict get $wire_cap_scale $corner]
        foreach line $lines {
            if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
                set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
            } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind res cap]} {
                set_wire_rc -corner $corner $kind -resistance $res -capacitance [expr {$cap * $scale}]
            } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via res]} {
                set_layer_rc -corner $corner -via $via -resistance $res
            }
        }
    }
}

# Extraction by corner
# The kit's extraction rules are nominal. The slow corner takes their capacitance times 1.12 and
# the fast corner times 0.88, the kit's corner spread, so that repair sees the wires as sign-off
# does. Both SPEF files are read back into their corners.
proc extract_corners {prefix} {
    global platform wire_cap_scale
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set slow [dict get $wire_cap_scale slow]
    set fast [dict get $wire_cap_scale fast]
    adjust_rc -res_factor 1.0 -cc_factor $slow -gndc_factor $slow
    write_spef ${prefix}_slow.spef
    adjust_rc -res_factor 1.0 -cc_factor [expr {$fast / $slow}] -gndc_factor [expr {$fast / $slow}]
    write_spef ${prefix}_fast.spef
    read_spef -corner slow ${prefix}_slow.spef
    read_spef -corner fast ${prefix}_fast.spef
}

# Global-route capacity, the same in the route stage and in the repair after routing
# Over a compactor table only TopMetal1 runs upright, and global routing counted every one of its
# tracks there: the power straps, which it does not deduct, and the TopVia1 landings take about
# half of them. Routed, lane 0 and lane 3 carried up to 14 crossings per 50 um over their tables,
# and detailed routing left its shorts there, some of them on Metal4 through the macros' supply
# bars. Derating TopMetal1 by 40% over the tables sends the rest of the crossings through the
# gaps beside them; global routing keeps one track per 7.2 um cell there, so 55% gave the same.
proc set_route_capacity {} {
    global route_layer_adjustments table_pattern table_topmetal_adjustment
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $table_pattern [$inst getName]]} {
            set box [$inst getBBox]
            set_global_routing_region_adjustment \
                [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \
                -layer TopMetal1 -adjustment $table_topmetal_adjustment
        }
    }
}

proc instances_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Clock port behind a register's clock pin, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq ""} {
            return ""
        }
        set next "NULL"
        foreach name {CLK A} {
            set input [$inst findITerm $name]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return ""
}
