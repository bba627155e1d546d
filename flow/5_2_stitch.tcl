source flow/load.tcl
load_stage $build/5_1_global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
    set si [$inst findITerm SCD]
    if {$si eq "NULL"} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        utl::error FLW 30 "no clock port found behind [$inst getName]"
    }
    dict lappend domains $root $inst
}

# Within a domain, columns 40 um wide from west to east, walked up and down in turn
set column [dbu 40.0]
proc snake {insts column} {
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set band [expr {$x / $column}]
        set key [expr {$band % 2 ? -$y : $y}]
        lappend keyed [list $inst $band $key]
    }
    set sorted [lsort -integer -index 2 $keyed]
    set sorted [lsort -integer -index 1 $sorted]
    set result {}
    foreach item $sorted {
        lappend result [lindex $item 0]
    }
    return $result
}

# The core domain runs the length of the strip. Each smaller domain is spliced in as one
# piece where the core sequence passes its mean x, which costs two lockup latches.
set core_domain core_clk
set sequence {}
foreach inst [snake [dict get $domains $core_domain] $column] {
    lappend sequence [list $inst $core_domain [lindex [centre $inst] 0]]
}
foreach root [dict keys $domains] {
    if {$root eq $core_domain} {
        continue
    }
    set sum 0
    foreach inst [dict get $domains $root] {
        incr sum [lindex [centre $inst] 0]
    }
    set mean [expr {$sum / [llength [dict get $domains $root]]}]
    set position 0
    while {$position < [llength $sequence] && [lindex $sequence $position 2] < $mean} {
        incr position
    }
    # Chains begin and end on core flops, because the scan ports are timed on core_clk and a
    # piece at either end would put the port path under the 8.0 ns crossing bound instead
    set position [expr {max(1, min($position, [llength $sequence] - 1))}]
    set piece {}
    foreach inst [snake [dict get $domains $root] $column] {
        lappend piece [list $inst $root $mean]
    }
    set sequence [linsert $sequence $position {*}$piece]
}

# Equal cuts; a cut that would end a chain on a synchronizer's first stage moves back one,
# and a first stage at the very end trades places with the nearest other flop before it
set total [llength $sequence]
set last [expr {$total - 1}]
set other $last
while {$other > 0 && [string match *first_stage* [[lindex $sequence $other 0] getName]]} {
    incr other -1
}
if {$other != $last} {
    set item [lindex $sequence $other]
    set sequence [lreplace $sequence $other $other]
    lappend sequence $item
}
set chains {}
set start 0
for {set k 0} {$k < $scan_chains} {incr k} {
    set end [expr {($k + 1) * $total / $scan_chains - 1}]
    while {[string match *first_stage* [[lindex $sequence $end 0] getName]]} {
        incr end -1
    }
    # Under a crossing bound tighter than 8.0 ns the scan port paths of a chain that begins or ends
    # inside a lane or fab piece miss it, so there the cut moves on to the first pair of core flops
    # after the piece
    if {$scan_ends_on_core} {
        while {$end + 1 < $total && ([lindex $sequence $end 1] ne $core_domain
                                     || [lindex $sequence [expr {$end + 1}] 1] ne $core_domain
                                     || [string match *first_stage* [[lindex $sequence $end 0] getName]])} {
            incr end
        }
    }
    lappend chains [lrange $sequence $start $end]
    set start [expr {$end + 1}]
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set tie_high_master [$db findMaster [lindex $tie_high 0]]
set latch_master [$db findMaster $lockup_latch]
set latches 0
set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %8s %8s  %s" chain flops lockups domains]

for {set k 0} {$k < $scan_chains} {incr k} {
    set chain [lindex $chains $k]

    # Scan input port
    set port [$block findBTerm "scan_in\[$k\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$k"]
        $port connect $net
    }

    set previous_root ""
    set previous_inst ""
    set crossings 0
    set visited {}
    foreach item $chain {
        lassign $item inst root
        if {$previous_root ne "" && $root ne $previous_root} {
            # Lockup latch, open while the launching clock is low, so that the next
            # domain samples data that is held for half a cycle longer
            set name "scan_lockup_${k}_$crossings"
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_high_master "${name}_tie"]
            lassign [centre $previous_inst] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set tie_net [odb::dbNet_create $block "${name}_reset"]
            [$tie findITerm [lindex $tie_high 1]] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [output_net $latch Q]
            incr crossings
            incr latches
        }
        [$inst findITerm SCD] connect $net
        set net [output_net $inst Q]
        set previous_root $root
        set previous_inst $inst
        if {[lsearch $visited $root] < 0} {
            lappend visited $root
        }
    }

    # Scan output port, which the RTL ties low until now
    set port [$block findBTerm "scan_out\[$k\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[[$driver getMaster] getName] eq [lindex $tie_low 0]} {
                $iterm disconnect
                if {[llength [$old getITerms]] == 0} {
                    odb::dbInst_destroy $driver
                }
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $port connect $net
    puts $report [format "%-6d %8d %8d  %s" $k [llength $chain] $crossings [join $visited " "]]
}
close $report
utl::info FLW 31 "$total scan flops in $scan_chains chains, $latches lockup latches"

# Tie cells
# Synthesis gives every tied pin its own tie cell, and most of them hold the reset pin of a
# flop without a reset. Once the cells have places, the tied pins of each kind are split by
# recursive bisection into groups of at most 8 neighbours, the Liberty's fanout limit, and
# each group keeps the one of its tie cells that lies nearest its centre. A group whose pins
# span more than 100 um is halved again, which costs a few cells and keeps the nets short.
set tie_fanout 8
set tie_span [dbu 100.0]

proc tie_groups {loads} {
    global tie_fanout tie_span
    set count [llength $loads]
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count == 1 || ($count <= $tie_fanout && $width + $height <= $tie_span)} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set groups [expr {($count + $tie_fanout - 1) / $tie_fanout}]
    set split [expr {$groups > 1 ? $groups / 2 * $tie_fanout : $count / 2}]
    return [concat [tie_groups [lrange $sorted 0 $split-1]] [tie_groups [lrange $sorted $split end]]]
}

foreach {tie_name tie_pin} [concat $tie_high $tie_low] {
    set loads {}
    set ties [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tie_name} {
            continue
        }
        set net [[$inst findITerm $tie_pin] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        lassign [centre $inst] x y
        dict set ties $inst [list $x $y]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                lassign [$iterm getAvgXY] found pin_x pin_y
                if {!$found} {
                    lassign [centre [$iterm getInst]] pin_x pin_y
                }
                lappend loads [list $iterm $pin_x $pin_y $inst]
            }
        }
    }
    set before [dict size $ties]

    set kept [dict create]
    foreach group [tie_groups $loads] {
        set sum_x 0
        set sum_y 0
        foreach load $group {
            incr sum_x [lindex $load 1]
            incr sum_y [lindex $load 2]
        }
        set centre_x [expr {$sum_x / [llength $group]}]
        set centre_y [expr {$sum_y / [llength $group]}]
        set keeper ""
        set best 0
        foreach load $group {
            set tie [lindex $load 3]
            if {[dict exists $kept $tie]} {
                continue
            }
            lassign [dict get $ties $tie] x y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$keeper eq "" || $distance < $best} {
                set keeper $tie
                set best $distance
            }
        }
        # Only a tie cell that served pins in two groups can leave a group without one
        if {$keeper eq ""} {
            set keeper [odb::dbInst_create $block [$db findMaster $tie_name] "tie_shared_[dict size $kept]_$tie_name"]
            $keeper setLocation $centre_x $centre_y
            $keeper setPlacementStatus PLACED
            [$keeper findITerm $tie_pin] connect [odb::dbNet_create $block "[$keeper getName]_net"]
        }
        dict set kept $keeper 1
        set net [[$keeper findITerm $tie_pin] getNet]
        foreach load $group {
            set iterm [lindex $load 0]
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
            }
        }
    }

    # Tie cells left without a load go, with their nets
    set after 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tie_name} {
            continue
        }
        set net [[$inst findITerm $tie_pin] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            incr after
            if {[llength [$net getITerms]] > $tie_fanout + 1} {
                utl::error FLW 33 "[$inst getName] drives more than $tie_fanout pins"
            }
            continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }

    # Every pin that was tied is still tied to a cell of the same kind
    foreach load $loads {
        set net [[lindex $load 0] getNet]
        set tied 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] getName] eq $tie_name} {
                    set tied 1
                }
            }
        }
        if {!$tied} {
            utl::error FLW 34 "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName] lost its $tie_name"
        }
    }
    utl::info FLW 32 "$tie_name: $before cells for [llength $loads] pins, shared to $after"
}

global_connect
write_db $build/5_2_stitch.odb
