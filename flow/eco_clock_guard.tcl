# ============================================================================
# eco_clock_guard.tcl : keep the ECO's routes a track away from clock wires
# ============================================================================
# The ECO routes new nets and the nets whose pins changed on release 1.2's
# routed database. Beside a clock wire such a net adds coupling capacitance
# to the clock tree, and it clocks the registers behind that wire later.
# Before detailed routing, clock_guard_add puts a routing obstruction on each
# free track next to a clock wire on the guarded layers, where no shape of
# the database lies within a spacing of it; clock_guard_remove takes them
# away once the routes are laid. The clock wires themselves stay ROUTED:
# marked FIXED, they shut the pins of 14 cells beside them in (no access
# point), and the route stops.
#
# Every layer's tracks are taken as a uniform grid (offset and pitch from the
# database's track grid), which holds for the kit's routing layers.

namespace eval clock_guard {
    variable obstructions {}
}

# Occupied intervals along each track of a layer, from one box: the band of a
# track (its wire width) must stay a spacing away from the box, and its ends
# a pitch away along the track
proc clock_guard::occupy {occ_name horizontal offset pitch width spacing box} {
    upvar 1 $occ_name occ
    lassign $box x1 y1 x2 y2
    if {$horizontal} {
        set lo [expr {$y1 - $spacing - $width / 2.0}]
        set hi [expr {$y2 + $spacing + $width / 2.0}]
        set a [expr {$x1 - $pitch}]
        set b [expr {$x2 + $pitch}]
    } else {
        set lo [expr {$x1 - $spacing - $width / 2.0}]
        set hi [expr {$x2 + $spacing + $width / 2.0}]
        set a [expr {$y1 - $pitch}]
        set b [expr {$y2 + $pitch}]
    }
    # Tracks whose centre lies strictly inside (lo, hi)
    set first [expr {int(floor(($lo - $offset) / double($pitch))) + 1}]
    set last  [expr {int(ceil(($hi - $offset) / double($pitch))) - 1}]
    for {set k $first} {$k <= $last} {incr k} {
        lappend occ($k) [list $a $b]
    }
}

# Sorted, merged intervals
proc clock_guard::merge {intervals} {
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval a b
        if {[llength $merged] && $a <= [lindex $merged end 1]} {
            if {$b > [lindex $merged end 1]} { lset merged end 1 $b }
        } else {
            lappend merged [list $a $b]
        }
    }
    return $merged
}

# Bottom and top routing layers of a via shape
proc clock_guard::via_layers {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    if {$via eq "NULL"} { return {} }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc clock_guard::add {layers min_length} {
    variable obstructions
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]

    foreach name $layers {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { error "clock_guard: no layer $name" }
        set grid [$block findTrackGrid $layer]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
        set info($name) [list $layer $horizontal [lindex $tracks 0] \
            [expr {[lindex $tracks 1] - [lindex $tracks 0]}] [$layer getWidth] [$layer getSpacing]]
        array unset occ_$name
        array unset want_$name
    }

    # Every shape of the database on a guarded layer occupies tracks: wires
    # and vias of all nets, special wires, and macros as a whole
    set clock_shapes 0
    foreach net [$block getNets] {
        set is_clock [expr {[$net getSigType] eq "CLOCK"}]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set itr [odb::dbWireShapeItr]
            $itr begin $wire
            set shape [odb::dbShape]
            while {[$itr next $shape]} {
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[$shape isVia]} {
                    set names [via_layers $shape]
                } else {
                    set names [list [[$shape getTechLayer] getName]]
                }
                foreach name $names {
                    if {![info exists info($name)]} continue
                    lassign $info($name) layer horizontal offset pitch width spacing
                    occupy occ_$name $horizontal $offset $pitch $width $spacing $box
                    # A clock wire along the layer's direction asks for the
                    # tracks next to it
                    if {$is_clock && ![$shape isVia]} {
                        lassign $box x1 y1 x2 y2
                        set along [expr {$horizontal ? $x2 - $x1 : $y2 - $y1}]
                        set across [expr {$horizontal ? $y2 - $y1 : $x2 - $x1}]
                        if {$along > $across} {
                            occupy want_$name $horizontal $offset $pitch $width [expr {$spacing + $pitch}] $box
                            incr clock_shapes
                        }
                    }
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                    set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set names [list [[$sbox getTechLayer] getName]]
                }
                foreach name $names {
                    if {![info exists info($name)]} continue
                    lassign $info($name) layer horizontal offset pitch width spacing
                    occupy occ_$name $horizontal $offset $pitch $width $spacing $box
                }
            }
        }
    }
    # Macros, and room for the pin access of every net still to be routed
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set bbox [$inst getBBox]
            set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
            foreach name $layers {
                lassign $info($name) layer horizontal offset pitch width spacing
                occupy occ_$name $horizontal $offset $pitch $width $spacing $box
            }
        }
    }
    set open_pins 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        foreach iterm [$net getITerms] {
            set bbox [$iterm getBBox]
            foreach name $layers {
                lassign $info($name) layer horizontal offset pitch width spacing
                set room [expr {2 * $pitch}]
                set box [list [expr {[$bbox xMin] - $room}] [expr {[$bbox yMin] - $room}] \
                              [expr {[$bbox xMax] + $room}] [expr {[$bbox yMax] + $room}]]
                occupy occ_$name $horizontal $offset $pitch $width $spacing $box
            }
            incr open_pins
        }
    }
    # Signal ports' pin shapes (the supply ports' pins span the grid, whose
    # wires are counted above)
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
                set name [[$pin_box getTechLayer] getName]
                if {![info exists info($name)]} continue
                lassign $info($name) layer horizontal offset pitch width spacing
                occupy occ_$name $horizontal $offset $pitch $width $spacing \
                    [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
            }
        }
    }

    # Free pieces of the wanted tracks become obstructions
    set count 0
    set length 0
    foreach name $layers {
        lassign $info($name) layer horizontal offset pitch width spacing
        set wanted_length 0
        set free_length 0
        foreach k [array names want_$name] {
            set wanted [merge [set want_${name}($k)]]
            set taken {}
            if {[info exists occ_${name}($k)]} { set taken [merge [set occ_${name}($k)]] }
            set centre [expr {$offset + $k * $pitch}]
            foreach piece $wanted {
                lassign $piece a b
                incr wanted_length [expr {$b - $a}]
                set cursor $a
                set pieces {}
                foreach used $taken {
                    lassign $used u v
                    if {$v <= $cursor} continue
                    if {$u >= $b} break
                    if {$u > $cursor} { lappend pieces [list $cursor $u] }
                    set cursor [expr {max($cursor, $v)}]
                }
                if {$cursor < $b} { lappend pieces [list $cursor $b] }
                foreach free $pieces {
                    lassign $free u v
                    incr free_length [expr {$v - $u}]
                    if {$v - $u < $min_length} continue
                    set lo [expr {int($centre - $width / 2)}]
                    set hi [expr {$lo + $width}]
                    if {$horizontal} {
                        set obs [odb::dbObstruction_create $block $layer $u $lo $v $hi]
                    } else {
                        set obs [odb::dbObstruction_create $block $layer $lo $u $hi $v]
                    }
                    lappend obstructions $obs
                    incr count
                    incr length [expr {$v - $u}]
                }
            }
        }
        puts [format "clock_guard: %s, %.1f um of track beside clock wires, %.1f um of it free" $name \
            [expr {double($wanted_length) / [$block getDbUnitsPerMicron]}] [expr {double($free_length) / [$block getDbUnitsPerMicron]}]]
    }
    set units [$block getDbUnitsPerMicron]
    puts "clock_guard: $clock_shapes clock wire shapes on $layers, $open_pins pins of unrouted nets kept free"
    puts [format "clock_guard: %d obstructions, %.1f um of track guarded" $count [expr {double($length) / $units}]]
}

proc clock_guard::remove {} {
    variable obstructions
    foreach obs $obstructions {
        odb::dbObstruction_destroy $obs
    }
    puts "clock_guard: [llength $obstructions] obstructions removed"
    set obstructions {}
}
