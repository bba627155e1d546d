# Repair of the new logic, shared by the ECO's repair stages
# Repair may size the new cells and buffer any net. It may also size a release cell on a path
# that the change slowed, since set_dont_touch on those cells stops it from buffering their nets
# at all (RSZ-3006), but such a cell keeps its place: where the larger master would overlap a
# release neighbour or leave its row, the cell gets its own master back. Repair neither swaps
# pins, clones gates nor removes buffers, which would change the release's routed nets.

# Master and place of every release cell, by name
proc release_cells {new_names} {
    set new {}
    foreach name $new_names {
        dict set new $name 1
    }
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $new [$inst getName]]} {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
    }
    return $cells
}

# Setup, then hold in functional mode and with scan_en high for the chain
proc repair_new_logic {placed setup_margin hold_margin} {
    set keep {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 20 {*}$keep

    # Rebuffer chains
    # As in the release's repair stages, setup repair strung buffers in series on paths that it
    # then failed to close (on the first placement of the cones, 30 in a row behind a release
    # gate). New buffers in such chains go, and setup is repaired again without buffering.
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $placed [$inst getName]] || ![string match rebuffer* [$inst getName]]} {
            continue
        }
        foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
            set load [$iterm getInst]
            if {$load ne $inst && [string match rebuffer* [$load getName]] && ![dict exists $placed [$load getName]]} {
                lappend chained [$inst getName] [$load getName]
            }
        }
    }
    set chained [lsort -unique $chained]
    utl::info FLW 234 "[llength $chained] new rebuffer cells in chains"
    if {[llength $chained] > 0} {
        remove_buffers {*}$chained
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 20 -skip_buffering {*}$keep
    }

    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 {*}$keep
    set_case_analysis 1 [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 {*}$keep
    set_case_analysis 0 [get_ports scan_en]
}

# Release cells that repair sized keep the new master only where it fits in place
proc keep_release_places {placed} {
    set block [ord::get_db_block]
    set resized {}
    dict for {name cell} $placed {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 233 "repair removed release cell $name"
        }
        if {[[$inst getMaster] getName] ne [lindex $cell 0]} {
            lappend resized $inst
        }
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set rows {}
    foreach inst [$block getInsts] {
        if {![dict exists $placed [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend rows $y [list [$box xMin] [$box xMax] $inst]
        }
    }
    set kept 0
    set restored 0
    foreach inst $resized {
        set box [$inst getBBox]
        set clear 1
        for {set y [$box yMin]} {$y < [$box yMax] && $clear} {incr y $row_height} {
            foreach span [dict get $rows $y] {
                lassign $span low high other
                if {$other ne $inst && $low < [$box xMax] && $high > [$box xMin]} {
                    set clear 0
                    break
                }
            }
        }
        set in_row 0
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]
                    && [$row_box yMin] <= [$box yMin] && [$row_box yMax] >= [$box yMax]} {
                set in_row 1
                break
            }
        }
        if {$clear && $in_row} {
            incr kept
        } else {
            $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $placed [$inst getName]] 0]]
            incr restored
        }
    }
    utl::info FLW 232 "[llength $resized] release cells sized by repair: $kept keep the new size in place, $restored set back"
}

# New cells are legalized round the release's, which stay locked
proc legalize_new_cells {placed} {
    set kept {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $placed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    }
    detailed_placement
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }
    check_placement
}
