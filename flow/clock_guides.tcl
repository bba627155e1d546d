# Route guides of clock nets that global routing sent round
#
# Global routing gives clock nets no priority. Over a compactor table only TopMetal1 runs upright,
# and in global routing's own map it is full there: the 40% derate (set_route_capacity), the supply
# straps and the signal crossings take every track over the tables of lanes 0 and 3 and nine in ten
# over lane 1's. A clock net with pins on both sides of the table row is then sent round through a
# gap: on the seventh build the third eighth's node net ran 2,455 um for pins 214 um apart, and its
# 284 north sinks arrived up to 3.200 ns against 2.952 ns for every other sink. As routed in
# detail, the same tables carry at most 17 TopMetal1 wires in each 100 um, which holds about 30
# tracks. The detailed router takes its paths from the guides in the database, so each such net
# gets new guides before detailed routing: a TopMetal1 spine, three global-routing cells wide, over
# the median pin column from the lowest pin to the highest, a Metal5 rib from the spine to each pin
# more than one column away, and a stack of every layer from Metal1 to TopMetal1 over three by three
# cells around each pin. Signal nets keep their guides and the derate.

# Length of a net's guides in microns, counting each guide's long side less one cell
proc guide_length {net tile} {
    set total 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set long [expr {max([$box dx], [$box dy]) - $tile}]
        if {$long > 0} {
            incr total $long
        }
    }
    return [microns $total]
}

# Cell index of a coordinate in database units
proc guide_cell {value tile} {
    return [expr {$value / $tile}]
}

proc guide_box {net layer via_layer x0 y0 x1 y1 tile columns rows {term 0}} {
    set x0 [expr {max(0, $x0)}]
    set y0 [expr {max(0, $y0)}]
    set x1 [expr {min($columns - 1, $x1)}]
    set y1 [expr {min($rows - 1, $y1)}]
    set box [odb::new_Rect [expr {$x0 * $tile}] [expr {$y0 * $tile}] [expr {($x1 + 1) * $tile}] [expr {($y1 + 1) * $tile}]]
    set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
    if {$term} {
        $guide setIsConnectedToTerm 1
    }
}

# Pins of a net as cell indices {x y pin_layer}, the spine's column and the spine topology's length
proc spine_plan {net tile} {
    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x [guide_cell [expr {([$box xMin] + [$box xMax]) / 2}] $tile]
        set y [guide_cell [expr {([$box yMin] + [$box yMax]) / 2}] $tile]
        set pin_layer Metal1
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set pin_layer [[$geometry getTechLayer] getName]
                break
            }
            break
        }
        lappend pins [list $x $y $pin_layer]
    }
    set xs [lsort -integer [lmap pin $pins {lindex $pin 0}]]
    set ys [lsort -integer [lmap pin $pins {lindex $pin 1}]]
    set spine [lindex $xs [expr {[llength $xs] / 2}]]
    set length [expr {[lindex $ys end] - [lindex $ys 0]}]
    foreach pin $pins {
        incr length [expr {abs([lindex $pin 0] - $spine)}]
    }
    return [list $pins $spine [lindex $ys 0] [lindex $ys end] [microns [expr {$length * $tile}]]]
}

# The net's guides replaced by the spine, its ribs and the pin stacks
proc spine_guides {net tile columns rows} {
    set tech [ord::get_db_tech]
    set layers {}
    foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        lappend layers [$tech findLayer $name]
    }
    set metal5 [$tech findLayer Metal5]
    set top [$tech findLayer TopMetal1]
    lassign [spine_plan $net $tile] pins spine low high
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    guide_box $net $top $top [expr {$spine - 1}] $low [expr {$spine + 1}] $high $tile $columns $rows
    foreach pin $pins {
        lassign $pin x y pin_layer
        for {set index 0} {$index < [llength $layers]} {incr index} {
            set layer [lindex $layers $index]
            set via_layer [lindex $layers [expr {min($index + 1, [llength $layers] - 1)}]]
            guide_box $net $layer $via_layer [expr {$x - 1}] [expr {$y - 1}] [expr {$x + 1}] [expr {$y + 1}] \
                $tile $columns $rows [expr {[$layer getName] eq $pin_layer}]
        }
        if {abs($x - $spine) > 1} {
            guide_box $net $metal5 $metal5 [expr {min($x, $spine)}] $y [expr {max($x, $spine)}] $y $tile $columns $rows
        }
    }
}

# Every clock net whose guides run more than 1.5 times its pins' half perimeter plus 150 um gets
# spine guides, if they are shorter. Returns the names of the nets changed.
proc guide_detoured_clocks {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        utl::error FLW 160 "no global-routing grid in the database; run global routing first"
    }
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set tile [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    if {[lindex $grid_x 0] != 0 || [lindex $grid_y 0] != 0 || [lindex $grid_y 1] - [lindex $grid_y 0] != $tile} {
        utl::error FLW 161 "the global-routing grid does not start at the origin with square cells"
    }
    set columns [llength $grid_x]
    set rows [llength $grid_y]
    set changed {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [llength [$net getGuides]] == 0} {
            continue
        }
        set box [$net getTermBBox]
        set half_perimeter [microns [expr {[$box dx] + [$box dy]}]]
        set before [guide_length $net $tile]
        if {$before <= 1.5 * $half_perimeter + 150.0} {
            continue
        }
        set name [$net getName]
        set after [lindex [spine_plan $net $tile] end]
        if {$after >= $before} {
            utl::info FLW 164 [format "clock net %s: guides of %.0f um kept, since a spine would take %.0f um" $name $before $after]
            continue
        }
        spine_guides $net $tile $columns $rows
        lappend changed $name
        utl::info FLW 162 [format "clock net %s: guides of %.0f um replaced by a spine of %.0f um (pins %.0f um apart)" \
            $name $before $after $half_perimeter]
    }
    utl::info FLW 163 "[llength $changed] clock nets given spine guides"
    return $changed
}
