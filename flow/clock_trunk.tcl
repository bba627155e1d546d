# Core clock trunk, branches and taps

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc iterm_x {iterm} {
    set box [$iterm getBBox]
    return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc iterm_y {iterm} {
    set box [$iterm getBBox]
    return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Groups of at most 8 loads, split in halves across the longer side
proc load_groups {iterms} {
    if {[llength $iterms] <= 8} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        lappend points [list $iterm [iterm_x $iterm] [iterm_y $iterm]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]]] [load_groups [lrange $sorted $half end]]]
}

# One clock buffer in front of the given loads, returned as its output net
proc clock_buffer {name loads x y {cell sg13g2_buf_16}} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $loads {sta_pin $iterm}] \
        -location [list $x $y] -buffer_name $name -net_name $name]
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    if {$inst eq "NULL"} {
        utl::error FLW 84 "clock buffer $name was not created"
    }
    # insert_buffer appends a number to both names. Its buffers are also marked as timing
    # repair, and the tree builder skips any net that such a buffer drives.
    $inst rename $name
    $inst setSourceType USER
    set net [[$inst findITerm X] getNet]
    $net rename $name
    $net setSigType CLOCK
    return $net
}

# Buffers in front of the loads, at most 8 a net and the same depth to every load. Returns the
# input of the first one and the depth.
proc fanout_tree {name loads} {
    set level 0
    while {1} {
        set groups [load_groups $loads]
        set inputs {}
        set index 0
        foreach group $groups {
            set x 0.0
            set y 0.0
            foreach iterm $group {
                set x [expr {$x + [iterm_x $iterm] / [llength $group]}]
                set y [expr {$y + [iterm_y $iterm] / [llength $group]}]
            }
            clock_buffer ${name}_${level}_$index $group $x $y
            lappend inputs [[[ord::get_db_block] findInst ${name}_${level}_$index] findITerm A]
            incr index
        }
        if {[llength $inputs] == 1} {
            return [list [lindex $inputs 0] [expr {$level + 1}]]
        }
        set loads $inputs
        incr level
    }
}

# Clock pins of the core flops that a net reaches at D, through repair buffers
proc read_registers {net} {
    set found {}
    foreach load [net_loads $net] {
        set inst [$load getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend found {*}[read_registers [[$inst findITerm X] getNet]]
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {[[$load getMTerm] getName] ne "D" || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        if {[[$clock_pin getNet] getName] eq "core_clk"} {
            lappend found $clock_pin
        }
    }
    return $found
}

set block [ord::get_db_block]
set core_port [$block findBTerm core_clk]
set port_box [$core_port getBBox]
set port_x [microns [$port_box xMin]]
set port_y [microns [$port_box yMin]]

# Sinks by kind
# Every SRAM clock pin goes with the flops that its read data enters, so that both hang on the
# same leaf buffers and the read path sees no skew from the tree.
set macro_groups {}
set grouped {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clocks {}
    set readers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getName] eq "core_clk"} {
            lappend clocks $iterm
        } elseif {[$iterm isOutputSignal]} {
            lappend readers {*}[read_registers $net]
        }
    }
    if {[llength $clocks] == 0} {
        continue
    }
    # Sorted by name: the handles' text holds their addresses, which change from run to run
    set readers [lsort -unique -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $readers]
    lappend macro_groups [list [$inst getName] [concat $clocks $readers]]
    lappend grouped {*}$clocks {*}$readers
    utl::info FLW 82 "[$inst getName]: [llength $clocks] clock pins, [llength $readers] read registers"
}

set core_net [$block findNet core_clk]
set region_width [expr {$core_width / 8}]
proc region_of {iterm} {
    global region_width
    return [expr {min(7, max(0, int([iterm_x $iterm] / $region_width)))}]
}

# Sides of the table row
# The compactor tables form a row across the strip, and a clock net with sinks on both sides
# of it detours round a table. Every tap, gate copy and gate driver therefore serves one side.
# Branches cross the row straight over the table of their eighth, on TopMetal1, which the tables
# leave free; the gaps carry the lanes' buses. On the sixth build the node net of the third eighth,
# sent through the gap 288 um west of its node, was routed 2.8 mm round through the next gap (0.44 ns,
# 0.84 ns of slew at the north buffer), while the two eighths whose gaps lay more than 300 um away
# crossed over their tables directly.
set row_low 1e9
set row_high -1e9
set table_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $table_pattern [$inst getName]]} {
        set box [$inst getBBox]
        set row_low [expr {min($row_low, [microns [$box yMin]])}]
        set row_high [expr {max($row_high, [microns [$box yMax]])}]
        lappend table_spans [list [microns [$box xMin]] [microns [$box xMax]]]
    }
}
set row_middle [expr {($row_low + $row_high) / 2}]
set gap_centres {}
set edge 0.0
foreach span [concat [lsort -real -index 0 $table_spans] [list [list $core_width $core_width]]] {
    lassign $span low high
    if {$low - $edge > 2 * $macro_halo} {
        lappend gap_centres [expr {($edge + $low) / 2}]
    }
    set edge $high
}
utl::info FLW 86 "table row from [format %.2f $row_low] to [format %.2f $row_high] um, gaps at [join [lmap x $gap_centres {format %.1f $x}] {, }] um"

proc side_of {iterm} {
    global row_middle
    return [expr {[iterm_y $iterm] > $row_middle ? "north" : "south"}]
}

# Wide clock gates
# A gate whose registers spread over more than 600 um, or lie on both sides of the table row,
# gets a copy in each eighth of the strip and side of the row that holds at least 4 of them,
# placed at their centre, so that each tree stays local and arrives with its neighbours. A
# single tree across 2.7 mm of the strip arrives about 0.6 ns late, with 0.6 ns of slew at its
# registers. Fewer registers join a copy on their own side in the same or the next eighth, and
# where there is none they get a copy of their own: joined to the nearest copy, the head-buffer
# registers of the merge's lane 0, spread over 1,300 um north of the row, arrived 0.5 ns after
# the rest on the fifth build. Every other gate stands at the centre of its registers before
# the tree is built, as the tree builder would move it there: one that moved 250 um across the
# row after its driver was chosen by its old place arrived 0.3 ns late.
set gates {}
foreach iterm [net_loads $core_net] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates [$iterm getInst]
    }
}
proc move_to_centre {inst sinks} {
    set x 0.0
    set y 0.0
    foreach iterm $sinks {
        set x [expr {$x + [iterm_x $iterm] / [llength $sinks]}]
        set y [expr {$y + [iterm_y $iterm] / [llength $sinks]}]
    }
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}
set moved 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks [net_loads $gated_net]
    if {[llength $sinks] == 0} {
        continue
    }
    set xs [lmap iterm $sinks {iterm_x $iterm}]
    set sides [lsort -unique [lmap iterm $sinks {side_of $iterm}]]
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] < 600.0 && [llength $sides] == 1} {
        move_to_centre $gate $sinks
        incr moved
        continue
    }
    # Homes are numbered region * 2 + side, north odd
    set by_region {}
    foreach iterm $sinks {
        dict lappend by_region [expr {[region_of $iterm] * 2 + ([side_of $iterm] eq "north")}] $iterm
    }
    set homes {}
    dict for {index members} $by_region {
        if {[llength $members] >= 4} {
            lappend homes $index
        }
    }
    set joins {}
    dict for {index members} $by_region {
        if {[lsearch -exact $homes $index] >= 0} {
            dict set joins $index $index
            continue
        }
        set near [lmap home $homes {expr {$home % 2 == $index % 2 && abs($home / 2 - $index / 2) <= 1 ? $home : [continue]}}]
        if {[llength $near] == 0} {
            dict set joins $index $index
        } else {
            dict set joins $index [lindex [lsort -command [list apply {{index a b} {expr {abs($a / 2 - $index / 2) - abs($b / 2 - $index / 2)}}} $index] $near] 0]
        }
    }
    set homes [lsort -unique -integer [dict values $joins]]
    if {[llength $homes] < 2} {
        move_to_centre $gate $sinks
        incr moved
        continue
    }
    set groups {}
    dict for {index members} $by_region {
        dict lappend groups [dict get $joins $index] {*}$members
    }
    set largest [lindex [lsort -decreasing -command [list apply {{groups a b} {expr {[llength [dict get $groups $a]] - [llength [dict get $groups $b]]}}} $groups] $homes] 0]
    foreach index $homes {
        set members [dict get $groups $index]
        if {$index == $largest} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] [regsub {(\.u_cell)?$} [$gate getName] "_region$index\\1"]]
            foreach pin {GATE SCE CLK} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block "[$gated_net getName]_region$index"]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $copy_net
            }
        }
        move_to_centre $copy $members
    }
    utl::info FLW 85 "[$gate getName]: [llength $homes] copies for [llength $sinks] local registers"
}
utl::info FLW 87 "$moved clock gates moved to the centre of their registers"

# The copies were made in the database directly, so the estimate is stale
estimate_parasitics -placement

set gate_pins {}
set early_gates {}
foreach iterm [net_loads $core_net] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gate_pins $iterm
        if {[llength [net_loads [[[$iterm getInst] findITerm GCLK] getNet]]] >= 64} {
            lappend early_gates $iterm
        }
    }
}

# Trunk from the east pin to the middle
# The buffers sit in the central channel, about 640 um apart. Such a stage takes about 0.3 ns at
# the slow corner, which is less than two stages of half the length.
set trunk_y 400.0
set middle_x [expr {$core_width / 2}]
set trunk_stages 3
set trunk_start [expr {$port_x - 20.0}]
set step [expr {($trunk_start - $middle_x) / $trunk_stages}]
set net $core_net
for {set stage 0} {$stage <= $trunk_stages} {incr stage} {
    set x [expr {$trunk_start - $stage * $step}]
    set y [expr {$stage == 0 ? $port_y : $trunk_y}]
    set net [clock_buffer clock_trunk_$stage [net_loads $net] $x $y]
}

# Branches west and east, then one node per eighth of the strip
# Each level halves the span, so every node sees the same wire and buffer count.
set region {}
foreach iterm [net_loads $net] {
    dict set region $iterm [region_of $iterm]
}
foreach group $macro_groups {
    lassign $group name pins
    set home [region_of [lindex $pins 0]]
    foreach iterm $pins {
        dict set region $iterm $home
    }
}

proc branch {name net first count x} {
    global region region_width trunk_y early_gates
    set half [expr {$count / 2}]
    foreach side {west east} low [list $first [expr {$first + $half}]] {
        set loads {}
        foreach iterm [net_loads $net] {
            if {![dict exists $region $iterm]} {
                continue
            }
            set home [dict get $region $iterm]
            if {$half == 1 && [lsearch -exact $early_gates $iterm] >= 0} {
                continue
            }
            if {$home >= $low && $home < $low + $half} {
                lappend loads $iterm
            }
        }
        set target [expr {($low + $half / 2.0) * $region_width}]
        set distance [expr {abs($target - $x)}]
        set repeaters [expr {int($distance / 700.0)}]
        for {set stage 1} {$stage <= $repeaters} {incr stage} {
            set at [expr {$x + ($target - $x) * $stage / ($repeaters + 1)}]
            set loads [net_loads [clock_buffer ${name}_${side}_$stage $loads $at $trunk_y]]
        }
        set sub_net [clock_buffer ${name}_$side $loads $target $trunk_y]
        if {$half > 1} {
            branch ${name}_$side $sub_net $low $half $target
        } else {
            set ::region_nets($low) $sub_net
            set ::region_parents($low) $net
        }
    }
}
branch clock_branch $net 0 8 $middle_x

# Taps
# Gates, SRAM groups and flops leave each region node on buffers of their own. The gates are
# kept off the flop taps because the builder would otherwise clock them at leaf depth and add
# their gated trees on top. Gates with 64 registers or more hang one level higher, on the
# quarter node, since their trees are a level deeper. Their drivers sit beside that node so
# that the long wire does not slow its other branches. SRAM groups are padded to three buffers
# below the node, so that they arrive with the flops.
proc gate_drivers {name gates {at {}}} {
    if {[llength $gates] == 0} {
        return
    }
    set group_index 0
    foreach group [load_groups $gates] {
        set x 0.0
        set y 0.0
        foreach iterm $group {
            set x [expr {$x + [iterm_x $iterm] / [llength $group]}]
            set y [expr {$y + [iterm_y $iterm] / [llength $group]}]
        }
        if {[llength $at] == 2} {
            lassign $at x y
        }
        clock_buffer ${name}_$group_index $group $x $y
        incr group_index
    }
}

set macro_depth 3
set tap_nets {}
foreach index [lsort -integer [array names region_nets]] {
    set node $region_nets($index)
    foreach group $macro_groups {
        lassign $group name pins
        if {[dict get $region [lindex $pins 0]] == $index} {
            set name clock_macro_[regsub -all {[^A-Za-z0-9]+} $name _]
            lassign [fanout_tree $name $pins] root depth
            for {set stage 0} {$stage < $macro_depth - $depth} {incr stage} {
                clock_buffer ${name}_lead_$stage [list $root] [iterm_x $root] [iterm_y $root]
                set root [[$block findInst ${name}_lead_$stage] findITerm A]
            }
        }
    }
    set gates {}
    set early {}
    foreach iterm $gate_pins {
        if {[dict get $region $iterm] != $index} {
            continue
        }
        if {[lsearch -exact $early_gates $iterm] >= 0} {
            lappend early $iterm
        } else {
            lappend gates $iterm
        }
    }
    foreach side {south north} {
        set side_gates [lmap iterm $gates {expr {[side_of $iterm] eq $side ? $iterm : [continue]}}]
        gate_drivers clock_gates_${index}_$side $side_gates
    }
    set quarter_x [expr {(($index / 2) * 2 + 1) * $region_width}]
    set north_early [lmap iterm $early {expr {[side_of $iterm] eq "north" ? $iterm : [continue]}}]
    set south_early [lmap iterm $early {expr {[side_of $iterm] eq "south" ? $iterm : [continue]}}]
    gate_drivers clock_early_gates_$index $south_early [list $quarter_x $trunk_y]
    gate_drivers clock_early_gates_${index}_north $north_early [list $quarter_x [expr {$row_high + 10.0}]]
    set flops {south {} north {}}
    foreach iterm [net_loads $node] {
        if {[dict exists $region $iterm] && [lsearch -exact $grouped $iterm] < 0 && [lsearch -exact $gate_pins $iterm] < 0} {
            dict lappend flops [side_of $iterm] $iterm
        }
    }
    set south [dict get $flops south]
    set north [dict get $flops north]
    set counts {}
    if {[llength $south] > 0} {
        set tap [clock_buffer clock_tap_$index $south [expr {($index + 0.5) * $region_width}] $trunk_y]
        lappend tap_nets [$tap getName]
    }
    if {[llength $north] > 0} {
        # The north tap stands at the centre of its registers, where the tree below it starts
        set x 0.0
        set y 0.0
        foreach iterm $north {
            set x [expr {$x + [iterm_x $iterm] / [llength $north]}]
            set y [expr {$y + [iterm_y $iterm] / [llength $north]}]
        }
        set tap [clock_buffer clock_tap_${index}_north $north $x [expr {max($y, $row_high + 30.0)}]]
        lappend tap_nets [$tap getName]
    }

    # One buffer a side under the node, the north one where the node net crosses the row, so that
    # it crosses only there and both sides keep the same buffer count
    set node_x [expr {($index + 0.5) * $region_width}]
    set by_side {south {} north {}}
    foreach iterm [net_loads $node] {
        dict lappend by_side [side_of $iterm] $iterm
    }
    if {[llength [dict get $by_side south]] > 0} {
        clock_buffer clock_side_${index}_south [dict get $by_side south] $node_x $trunk_y
    }
    if {[llength [dict get $by_side north]] > 0} {
        clock_buffer clock_side_${index}_north [dict get $by_side north] $node_x [expr {$row_high + 10.0}]
    }
    utl::info FLW 83 "region $index: [llength $south] flops south and [llength $north] north of the table row, [llength $gates] gates, [llength $early] early gates, [llength [dict get $by_side south]] loads south and [llength [dict get $by_side north]] north under the node, [llength [net_loads $region_parents($index)]] on its parent"
}
