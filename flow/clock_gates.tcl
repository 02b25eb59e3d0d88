# ============================================================================
# clock_gates.tcl : one clock gate for each local register group
# ============================================================================

# Placement pulls a clock gate towards the clk pin and its enable logic, far
# from registers that may span 1.6 mm, and the tree behind it then costs
# 2.4 ns and as much again in balancing delay on the free branches. Each
# gate's registers are split in halves across their longer side until a group
# is small enough, and every group gets its own copy of the gate at its centre.
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set gate_sinks   $::env(CLOCK_GATE_MAX_REGISTERS)
set gate_span    [expr {round($::env(CLOCK_GATE_MAX_SPAN) * $dbu)}]
set row_height   [expr {round(5 * $dbu)}]

# A small group may span less than a large one, in proportion to the square
# root of its count and down to half the span. A halving by count had left
# 10 to 22 registers of two clusters up to 500 um apart behind one copy, and
# the tree behind it came out 0.3 to 0.5 ns later on the extracted layout
# than the tree builder had estimated. Such a group is cut where the wider of
# its two parts spans least. Registers in one or two rows are left together,
# since one straight wire serves them.
proc compact_cut {sinks} {
    set count [llength $sinks]
    set best {}
    foreach axis {1 2} {
        set sorted [lsort -integer -index $axis $sinks]
        set low  [lrepeat $count 0]
        set high [lrepeat $count 0]
        foreach direction {low high} order [list $sorted [lreverse $sorted]] {
            set x0 Inf; set x1 -Inf; set y0 Inf; set y1 -Inf
            set spans {}
            foreach sink $order {
                lassign $sink - x y
                set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
                set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
                lappend spans [expr {max($x1 - $x0, $y1 - $y0)}]
            }
            set $direction $spans
        }
        for {set index 1} {$index < $count} {incr index} {
            set cost [expr {max([lindex $low [expr {$index - 1}]], [lindex $high [expr {$count - $index - 1}]])}]
            set balance [expr {abs($count - 2 * $index)}]
            if {$best eq "" || $cost < [lindex $best 0] ||
                ($cost == [lindex $best 0] && $balance < [lindex $best 1])} {
                set best [list $cost $balance $index $sorted]
            }
        }
    }
    lassign $best - - index sorted
    list [lrange $sorted 0 [expr {$index - 1}]] [lrange $sorted $index end]
}

proc register_groups {sinks} {
    global gate_sinks gate_span row_height
    set count [llength $sinks]
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set limit [expr {$gate_span * max(0.5, sqrt(double($count) / $gate_sinks))}]
    if {$count > $gate_sinks || max($width, $height) > $gate_span} {
        set axis   [expr {$width >= $height ? 1 : 2}]
        set sorted [lsort -integer -index $axis $sinks]
        set half   [expr {$count / 2}]
        set first  [lrange $sorted 0 [expr {$half - 1}]]
        set second [lrange $sorted $half end]
    } elseif {max($width, $height) > $limit && min($width, $height) > $row_height} {
        lassign [compact_cut $sinks] first second
    } else {
        return [list $sinks]
    }
    concat [register_groups $first] [register_groups $second]
}

# ============================================================================
# Gates and their register groups
# ============================================================================
set gates {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] == 0} {
    error "clock gates: no clock gate in the netlist"
}

set copies 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $sinks] == 0} {
        error "clock gates: [$gate getName] drives no register"
    }

    # The first group keeps the gate, the others get copies
    set index 0
    foreach group [register_groups $sinks] {
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            incr sum_x [lindex $sink 1]
            incr sum_y [lindex $sink 2]
        }
        if {$index == 0} {
            set cell $gate
        } else {
            set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
            set net  [odb::dbNet_create $block "[$gated_net getName]_$index"]
            foreach pin {CLK GATE SCE} {
                [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$cell findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $cell setPlacementStatus PLACED
        incr index
    }
}
puts "clock gates: [llength $gates] gates, $copies copies for register groups"

global_connect
detailed_placement
