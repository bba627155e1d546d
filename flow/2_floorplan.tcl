source flow/load.tcl

read_libraries
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_verilog $build/1_synth.v
link_design $top
read_constraints $::env(SDC)

# Buffers from technology mapping; repair adds what placement needs
remove_buffers

# Outline
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# Tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
# TopMetal1 at the technology's own pitch: 1.64 um wires at 1.64 um spacing. Tracks at 2.28 um
# let global routing count 44% more upright capacity over the SRAMs than fits, and detailed
# routing then stalled on TopMetal1 shorts and spacing.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set quarter [expr {($core_right - $core_left) / 4.0}]
set centre [expr {($core_left + $core_right) / 2.0}]

proc snap {value} {
    global manufacturing_grid
    return [expr {round($value / $manufacturing_grid) * $manufacturing_grid}]
}

# Sets the orientation first and then moves the bounding box to (x, y)
proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu [snap $x]] [dbu [snap $y]]
    set box [$inst getBBox]
    set dx [expr {[dbu [snap $x]] - [$box xMin]}]
    set dy [expr {[dbu [snap $y]] - [$box yMin]}]
    set origin [$inst getLocation]
    $inst setLocation [expr {[lindex $origin 0] + $dx}] [expr {[lindex $origin 1] + $dy}]
    $inst setPlacementStatus FIRM
}

proc lane_of {inst} {
    regexp {^u_[a-z]+([0-9]+)\.} [$inst getName] -> lane
    return $lane
}

# Fail banks on the north edge, each at its quarter's outer side
set banks [instances_of $bank_master $bank_pattern]
foreach bank $banks {
    set lane [lane_of $bank]
    set width [microns [[$bank getMaster] getWidth]]
    set height [microns [[$bank getMaster] getHeight]]
    if {$lane < 2} {
        set x [expr {$core_left + $lane * $quarter}]
    } else {
        set x [expr {$core_left + ($lane + 1) * $quarter - $width}]
    }
    place_fixed $bank $x [expr {$core_top - $height}] R0
    set bank_bottom [expr {$core_top - $height}]
}

# Compactor tables one lane channel below, flipped so their pins face the channel
# Lane 0's table is centred in its quarter. Flush with the west edge it left the register file's
# nets to lane 0 no way north but over the table, and detailed routing stalled there with
# Metal4 and Metal5 shorts.
set tables [instances_of $table_master $table_pattern]
foreach table $tables {
    set lane [lane_of $table]
    set width [microns [[$table getMaster] getWidth]]
    set height [microns [[$table getMaster] getHeight]]
    if {$lane == 0} {
        set x [expr {$core_left + ($quarter - $width) / 2.0}]
    } elseif {$lane < 2} {
        set x [expr {$core_left + $lane * $quarter}]
    } else {
        set x [expr {$core_left + ($lane + 1) * $quarter - $width}]
    }
    place_fixed $table $x [expr {$bank_bottom - $lane_channel - $height}] MX
    set table_bottom [expr {$bank_bottom - $lane_channel - $height}]
}

# Record buffers on the south edge either side of the centre, pins facing north
set buffers [instances_of $bank_master $buffer_pattern]
foreach buffer $buffers {
    set width [microns [[$buffer getMaster] getWidth]]
    if {[string match *low* [$buffer getName]]} {
        set x [expr {$centre - $buffer_offset - $width}]
    } else {
        set x [expr {$centre + $buffer_offset}]
    }
    place_fixed $buffer $x $core_bottom MX
}

set macros [concat $banks $tables $buffers]
if {[llength $banks] != 4 || [llength $tables] != 4 || [llength $buffers] != 2} {
    utl::error FLW 10 "expected 4 banks, 4 tables and 2 record buffers, found [llength $banks], [llength $tables] and [llength $buffers]"
}

# Keep-outs around every macro, clipped to the core
foreach macro $macros {
    set box [$macro getBBox]
    set halo [dbu $macro_halo]
    set x1 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y1 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x2 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y2 [expr {min([$box yMax] + $halo, [$core yMax])}]
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20

# Pins
proc place_pin_row {names side layer low high} {
    global die_width die_height
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set pitch [expr {($high - $low) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$low + ($index + 0.5) * $pitch}]
        switch $side {
            north {
                set location [list [expr {round($along / 0.48) * 0.48}] $die_height]
                set size {0.2 1.0}
            }
            south {
                set location [list [expr {round($along / 0.48) * 0.48}] 0]
                set size {0.2 1.0}
            }
            west {
                set location [list 0 [expr {round($along / 0.42) * 0.42}]]
                set size {1.0 0.2}
            }
            east {
                set location [list $die_width [expr {round($along / 0.42) * 0.42}]]
                set size {1.0 0.2}
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Each lane's pins sit over the gap beside its bank, where its receiver is placed
set lane_gaps [dict create]
foreach bank $banks {
    set lane [lane_of $bank]
    set box [$bank getBBox]
    if {$lane < 2} {
        set gap_low [microns [$box xMax]]
        set gap_high [expr {$core_left + ($lane + 1) * $quarter}]
    } else {
        set gap_low [expr {$core_left + $lane * $quarter}]
        set gap_high [microns [$box xMin]]
    }
    set fail [bits lane${lane}_fail 8]
    set names [concat [lrange $fail 0 3] stb_clk$lane [lrange $fail 4 7] lane${lane}_valid lane${lane}_start]
    dict set lane_gaps $lane [list $gap_low $gap_high]
    set middle [expr {($gap_low + $gap_high) / 2.0}]
    set half [expr {[llength $names] * $lane_pin_pitch / 2.0}]
    place_pin_row $names north $pin_layer_vertical [expr {$middle - $half}] [expr {$middle + $half}]
}

# Record stream centred between the record buffers
set record [concat [lrange [bits rec_data 64] 0 31] rec_ready rec_valid [lrange [bits rec_data 64] 32 63]]
set half [expr {[llength $record] * $record_pin_pitch / 2.0}]
place_pin_row $record south $pin_layer_vertical [expr {$centre - $half}] [expr {$centre + $half}]

# Side pins below the table row, centred on the central channel where it meets the edge
set side_high [expr {$table_bottom - $macro_halo}]
set side_middle [expr {($core_bottom + $side_high) / 2.0}]
set ahb {fab_clk fab_rst_n ahb_hsel}
set ahb [concat $ahb [bits ahb_haddr 12] [bits ahb_htrans 2] ahb_hwrite [bits ahb_hsize 3] [bits ahb_hwdata 32] ahb_hready]
set ahb [concat $ahb [bits ahb_hrdata 32] ahb_hreadyout ahb_hresp]
set half [expr {[llength $ahb] * $side_pin_pitch / 2.0}]
place_pin_row $ahb west $pin_layer_horizontal [expr {$side_middle - $half}] [expr {$side_middle + $half}]

set east [concat [bits scan_in 8] core_rst_n core_clk scan_en test_mode [bits scan_out 8]]
set half [expr {[llength $east] * $side_pin_pitch / 2.0}]
place_pin_row $east east $pin_layer_horizontal [expr {$side_middle - $half}] [expr {$side_middle + $half}]

# Capture registers
# Each lane's capture flops are fixed a few rows under their own pins, because the lane
# window leaves about 1 ns from the pin to the flop. Three rows are used in turn, since a
# scan flop is wider than the pin pitch, and the top row is left to the port buffers.
proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    return ""
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set captured 0
foreach bterm [$block getBTerms] {
    if {![regexp {^lane([0-3])_} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set pin_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
    foreach iterm [$net getITerms] {
        set flop [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "D" || [$flop findITerm CLK] eq "NULL"} {
            continue
        }
        set level [expr {2 + round($pin_x / ($lane_pin_pitch * [$block getDbUnitsPerMicron])) % 3}]
        set y [expr {[$core yMax] - $level * $row_height + $row_height / 2}]
        set row [row_at $pin_x $y]
        if {$row eq ""} {
            utl::error FLW 12 "no row under [$bterm getName] for its capture flop"
        }
        set origin [lindex [$row getOrigin] 0]
        set x [expr {$origin + (($pin_x - $origin) / $site_width) * $site_width}]
        $flop setOrient [$row getOrient]
        $flop setLocation $x [[$row getBBox] yMin]
        $flop setPlacementStatus FIRM
        incr captured
    }
}
utl::info FLW 13 "$captured capture flops fixed under the lane pins"

# Strobe domain
# The other strobe-clock flops of each lane (FIFO storage, write pointer, reset
# synchronizer) are fixed in a block under the capture flops, between the bank's keep-out
# and the quarter's edge. That keeps the lane's clock tree short and its FIFO beside its
# bank, which the placer did not do on its own for the two middle lanes.
set column_pitch [dbu 24.0]
set fixed 0
dict for {lane gap} $lane_gaps {
    lassign $gap gap_low gap_high
    set low [dbu [expr {$gap_low + ($lane != 2 ? $macro_halo : 0)}]]
    set high [dbu [expr {$gap_high - ($lane != 1 ? $macro_halo : 0)}]]
    set columns [expr {($high - $low - [dbu 20.0]) / $column_pitch}]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match "u_receiver${lane}.*" [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"
                && [$inst findITerm CLK] ne "NULL" && [clock_root [$inst findITerm CLK]] eq "stb_clk$lane"} {
            lappend flops $inst
        }
    }
    set index 0
    foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
        set level [expr {6 + $index / $columns}]
        set x [expr {$low + [dbu 2.0] + ($index % $columns) * $column_pitch}]
        set y [expr {[$core yMax] - $level * $row_height + $row_height / 2}]
        set row [row_at $x $y]
        if {$row eq ""} {
            utl::error FLW 14 "no row for [$flop getName]"
        }
        set origin [lindex [$row getOrigin] 0]
        $flop setOrient [$row getOrient]
        $flop setLocation [expr {$origin + (($x - $origin) / $site_width) * $site_width}] [[$row getBBox] yMin]
        $flop setPlacementStatus FIRM
        incr index
        incr fixed
    }
}
utl::info FLW 15 "$fixed strobe-domain flops fixed beside the banks"

# Every port must have been placed by name
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 11 "port [$bterm getName] has no place on the edge"
    }
}

report_design_area
write_db $build/2_floorplan.odb
