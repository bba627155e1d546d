# Floorplan and scan targets on a placed database
source flow/load.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization
# The scan netlist fills 53% of the core. Port buffers and repair add a few points before
# the clock tree, so the placed design must lie between 50% and 60%: below, the outline
# is larger than the logic needs, and above, the tree and hold buffers leave no room.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]
puts [format "utilization %.1f%%" [expr {100 * $utilization}]]
if {$utilization < $utilization_low || $utilization > $utilization_high} {
    fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]
}

# Macro orientation and edges
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set orient [$macro getOrient]
    if {[string match $bank_pattern $name]} {
        if {$orient ne "R0" || [$box yMax] != [$core yMax]} {
            fail "$name must be R0 on the north edge, is $orient at y [microns [$box yMax]]"
        }
    } elseif {[string match $table_pattern $name]} {
        if {$orient ne "MX"} {
            fail "$name must be MX, is $orient"
        }
    } elseif {[string match $buffer_pattern $name]} {
        if {$orient ne "MX" || [$box yMin] != [$core yMin]} {
            fail "$name must be MX on the south edge, is $orient at y [microns [$box yMin]]"
        }
    } else {
        fail "$name is not a macro of the floorplan"
    }
}
if {[llength $macros] != 10} {
    fail "[llength $macros] macros, expected 10"
}

# Keep-outs around every macro
set halo [expr {round($macro_halo * $units)}]
foreach macro $macros {
    set box [$macro getBBox]
    set x1 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y1 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x2 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y2 [expr {min([$box yMax] + $halo, [$core yMax])}]
    set found 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
            set found 1
        }
    }
    if {!$found} {
        fail "no keep-out of $macro_halo um around [$macro getName]"
    }
}
# Pin sides
proc pin_side {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] == [$die yMax]} {
        return north
    } elseif {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    }
    return none
}

proc pin_x {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set quarter [expr {[$core dx] / 4.0}]
set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
set lane_pins [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        fail "$name has no pin"
        continue
    }
    set side [pin_side $bterm]
    if {[regexp {^(?:lane([0-3])_|stb_clk([0-3])$)} $name -> lane clock_lane]} {
        set lane [expr {$lane ne "" ? $lane : $clock_lane}]
        set x [pin_x $bterm]
        if {$side ne "north" || $x < [$core xMin] + $lane * $quarter || $x > [$core xMin] + ($lane + 1) * $quarter} {
            fail "$name is not on the north edge in quarter $lane"
        }
        dict lappend lane_pins $lane [list $name $x]
    } elseif {[string match rec_* $name]} {
        if {$side ne "south" || abs([pin_x $bterm] - $centre) > $buffer_offset * $units} {
            fail "$name is not on the south edge between the record buffers"
        }
    } elseif {[string match ahb_* $name] || [string match fab_* $name]} {
        if {$side ne "west"} {
            fail "$name is not on the west edge"
        }
    } elseif {$name in {core_clk core_rst_n scan_en test_mode} || [string match scan_* $name]} {
        if {$side ne "east"} {
            fail "$name is not on the east edge"
        }
    } else {
        fail "$name has no assigned side"
    }
}

# Each strobe sits among its lane's pins, no more than one place from the middle
dict for {lane pins} $lane_pins {
    set order [lsort -real -index 1 $pins]
    set position [lsearch -index 0 $order stb_clk$lane]
    set middle [expr {([llength $order] - 1) / 2.0}]
    if {$position < 0 || abs($position - $middle) > 1} {
        fail "stb_clk$lane is not in the middle of lane $lane's pins"
    }
}

# Routing layers: signals up to TopMetal1, nothing on TopMetal2
if {$max_routing_layer ne "TopMetal1"} {
    fail "the flow routes up to $max_routing_layer, not TopMetal1"
}
set chip_layer [[ord::get_db_tech] findLayer TopMetal2]
set chip_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape getTechLayer] eq $chip_layer} {
                incr chip_shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $chip_layer} {
                incr chip_shapes
            }
        }
    }
}
if {$chip_shapes > 0} {
    fail "$chip_shapes shapes on TopMetal2"
}

# Scan chains, traced from each scan input to its scan output
# A chain link may pass through buffers that repair or the tree inserted
proc buffered_nets {net} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL" && [lsearch $nets $output] < 0} {
                    lappend nets $output
                }
            }
        }
    }
    return $nets
}

proc next_element {net} {
    foreach hop [buffered_nets $net] {
        foreach iterm [$hop getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SCD" || ($pin eq "D" && [string match *lockup* [$inst getName]])} {
                return $inst
            }
        }
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set lengths {}
set chained 0
for {set k 0} {$k < $scan_chains} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    set out [$block findBTerm "scan_out\[$k\]"]
    if {$port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan chain $k has no ports"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set previous_root ""
    set latched 0
    while {1} {
        set inst [next_element $net]
        if {$inst eq ""} {
            break
        }
        if {[$inst findITerm SCD] ne "NULL"} {
            incr length
            set last $inst
            set root [clock_root [$inst findITerm CLK]]
            if {$previous_root ne "" && $root ne $previous_root && !$latched} {
                fail "scan chain $k passes from $previous_root to $root without a lockup latch at [$inst getName]"
            }
            set previous_root $root
            set latched 0
        } else {
            set latched 1
        }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL" || $length > $scan_flops} {
            break
        }
    }
    if {$net eq "NULL" || [lsearch [buffered_nets $net] [$out getNet]] < 0} {
        fail "scan chain $k does not reach scan_out\[$k\]"
    }
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
        fail "scan chain $k ends on [$last getName]"
    }
    lappend lengths $length
    incr chained $length
}
puts "scan chains: $lengths"
if {[llength $lengths] == $scan_chains} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest == 0 || ($longest - $shortest) > 0.10 * $longest} {
        fail "scan chains not balanced within 10%: $lengths"
    }
}
if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops are on a chain"
}

if {$failures > 0} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: pass"
