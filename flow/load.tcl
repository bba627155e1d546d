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
    source $platform/setRC.tcl
    set_dont_use $dont_use_cells
}

# Extraction by corner
# The kit's extraction rules are nominal. The slow corner takes their capacitance times 1.12 and
# the fast corner times 0.88, the kit's corner spread, so that repair sees the wires as sign-off
# does. Both SPEF files are read back into their corners.
proc extract_corners {prefix} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
    write_spef ${prefix}_slow.spef
    adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
    write_spef ${prefix}_fast.spef
    read_spef -corner slow ${prefix}_slow.spef
    read_spef -corner fast ${prefix}_fast.spef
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
