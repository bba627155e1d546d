# Abstract read back by OpenROAD beside the database that it was written from
source flow/settings.tcl
set views $::env(VIEWS)
read_db $::env(BUILD)/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set faults {}
set result [open $::env(RESULT) w]

proc fail {fault} {
    global result
    puts $result "FAIL lef $fault"
    puts "FAIL lef $fault"
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc shapes {boxes} {
    set found {}
    foreach box $boxes {
        lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $found]
}

if {[catch {read_lef $views/fce.lef} message]} {
    fail "fce.lef does not read: $message"
}
set master NULL
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findMaster fce] ne "NULL"} {
        set master [$lib findMaster fce]
    }
}
if {$master eq "NULL"} {
    fail "fce.lef holds no macro fce"
    close $result
    exit 1
}

# Class and outline
if {[$master getType] ne "BLOCK"} {
    fail "macro fce is of class [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "macro fce is [microns [$master getWidth]] x [microns [$master getHeight]] um, the die [microns [$die dx]] x [microns [$die dy]] um"
}

# Signal pins, each on the layer, edge and shape of its database pin
set sides {}
set signals 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fail "pin $name is missing"
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
        fail "pin $name is [$mterm getIoType] [$mterm getSigType], the database has [$bterm getIoType] [$bterm getSigType]"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signals
    set expected {}
    foreach bpin [$bterm getBPins] {
        lappend expected {*}[shapes [$bpin getBoxes]]
    }
    set written {}
    foreach mpin [$mterm getMPins] {
        lappend written {*}[shapes [$mpin getGeometry]]
    }
    if {[lsort $expected] ne [lsort $written]} {
        fail "pin $name is at {$written}, the database has {$expected}"
        continue
    }
    lassign [lindex $written 0] layer x0 y0 x1 y1
    set side [expr {$y1 == [$die yMax] ? "north" : $y0 == [$die yMin] ? "south" : $x0 == [$die xMin] ? "west" : $x1 == [$die xMax] ? "east" : "inside"}]
    if {$side eq "inside"} {
        fail "pin $name does not reach the outline"
    }
    dict incr sides "$side $layer"
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
    fail "[llength [$master getMTerms]] pins, the database has [llength [$block getBTerms]]"
}

# Supply pins on every TopMetal1 strap that spans the strip
set straps {}
foreach net {VDD VSS} {
    set expected 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $strap_layer && [$box getDY] >= [$die dy]} {
                incr expected
            }
        }
    }
    set written 0
    set others {}
    set mterm [$master findMTerm $net]
    if {$mterm ne "NULL"} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {$layer ne $strap_layer} {
                    lappend others $layer
                } elseif {[$box getDY] >= [$die dy]} {
                    incr written
                }
            }
        }
    }
    if {[llength $others] > 0} {
        fail "$net has [llength $others] pin shapes off $strap_layer, on [lsort -unique $others]"
    }
    if {$expected == 0 || $written != $expected} {
        fail "$net has $written full-height $strap_layer shapes, the database $expected straps"
    }
    lappend straps "$net $written"
}

# Obstructions on every layer the block routes, and none above
set blocked {}
foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
        fail "obstruction on [[$box getTechLayer] getName] reaches past the outline"
    }
}
set blocked [lsort -unique $blocked]
set expected {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend expected [$layer getName]
    }
    if {[$layer getName] eq $max_routing_layer} {
        break
    }
}
if {$blocked ne [lsort $expected]} {
    fail "obstructions on {$blocked}, expected {$expected}"
}

set summary "macro fce [microns [$master getWidth]] x [microns [$master getHeight]] um, $signals signal pins ("
append summary [join [lmap {key count} $sides {string cat "$count $key"}] ", "]
append summary "), full-height $strap_layer straps [join $straps { and }], obstructions on [join $blocked { }]"
puts $result "PASS lef $summary"
puts "PASS lef $summary"
close $result
