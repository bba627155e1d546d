# Abstract and netlists of the final database
source flow/settings.tcl

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set views $::env(VIEWS)
read_db $::env(BUILD)/final.odb
set block [ord::get_db_block]

# Supply pins
# The grid leaves supply pins on the Metal1 rail ends and the Metal5 strap ends at the outline
# too. The chip must connect to the TopMetal1 straps only, so the other shapes are dropped from
# the session's copy before the abstract is written.
foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $strap_layer} {
                odb::dbBox_destroy $box
            }
        }
    }
}

# Abstract
# Every layer from Metal1 to TopMetal1 is blocked whole, so the chip crosses the block on
# TopMetal2 only.
set lef $views/fce.lef
write_abstract_lef -bloat_occupied_layers $lef

# The bloated obstructions reach 0.63 um past the north and south edges, which would block
# the abutted neighbours, so every obstruction is clipped to the outline.
set die [$block getDieArea]
set outline [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set file [open $lef]
set lines [split [read $file] \n]
close $file
set clipped {}
set obstruction 0
foreach line $lines {
    if {[string trim $line] eq "OBS"} {
        set obstruction 1
    } elseif {[string trim $line] eq "END"} {
        set obstruction 0
    }
    if {$obstruction && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
        lassign $outline left bottom right top
        set line [format "%s%g %g %g %g%s" $head [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] [expr {min($x1, $right)}] [expr {min($y1, $top)}] $tail]
    }
    lappend clipped $line
}
set file [open $lef w]
puts -nonewline $file [join $clipped \n]
close $file

# Netlists
# Antenna diodes stay in both, because the SPEF names their pins.
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $views/fce.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $views/fce_pg.v

# Wrapper for the Liberty read-back
# One instance of the block with every signal port brought out under its own name.
set buses {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
        if {[dict exists $buses $base]} {
            lassign [dict get $buses $base] direction low high
            dict set buses $base [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
        } else {
            dict set buses $base [list $direction $index $index]
        }
    } else {
        dict set buses $name [list $direction]
    }
}
set declarations {}
set connections {}
foreach name [lsort [dict keys $buses]] {
    lassign [dict get $buses $name] direction low high
    if {$low eq ""} {
        lappend declarations "    $direction $name;"
    } else {
        lappend declarations "    $direction \[$high:$low\] $name;"
    }
    lappend connections "        .$name\($name\)"
}
set out [open $views/run/fce_chip.v w]
puts $out "module fce_chip ([join [lsort [dict keys $buses]] {, }]);"
puts $out [join $declarations \n]
puts $out "    fce u_fce (\n[join $connections ,\n]\n    );"
puts $out "endmodule"
close $out
