# ============================================================================
# clock_pads.tcl : delay behind the clock gates, gated branches balanced
# ============================================================================

# The gated branches are built first, each on its own, and are padded right
# behind their gates to the deepest branch of their clock. The free-running
# part of the tree then reaches gates whose branches take the same time, so
# it needs no delay of its own in front of them. A pad stage switches only
# while its gate is enabled, which for most gates is under a tenth of the
# cycles of the workload.

proc clock_gate_cells {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    return $gates
}

# Mean late arrival at the registers behind a gate
proc branch_arrival {gate} {
    set times {}
    foreach pin [get_fanout -from [get_pins [$gate getName]/GCLK] -endpoints_only -flat] {
        lappend times [get_property $pin arrival_max_rise]
    }
    if {[llength $times] == 0} {
        error "clock pads: [$gate getName] reaches no register"
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Time from the gate's output to its registers. The root net is still
# unbuffered here, so the gate's own delay is left out.
proc branch_depth {gate} {
    expr {[branch_arrival $gate] - [get_property [get_pins [$gate getName]/GCLK] arrival_max_rise]}
}

# The cell right behind a gate, if it is a pad
proc first_pad {gate} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match clk_pad* [$inst getName]]} { return $inst }
        }
    }
    return ""
}

proc add_pad {gate} {
    insert_buffer -net [[[$gate findITerm GCLK] getNet] getName] -buffer_cell $::env(CLOCK_PAD_CELL) \
        -buffer_name clk_pad -net_name clk_pad
}

# A pad or chain stage that drives a long wire, such as the last pad before
# the root of a widely spread branch, is taken a size up where its output
# slew passes the limit, since small cells there broke the slew limit after
# extraction
proc strengthen_slow_stages {pattern} {
    estimate_parasitics -placement
    set count 0
    foreach inst [get_cells $pattern] {
        if {[get_property $inst ref_name] ni [list $::env(CLOCK_PAD_CELL) $::env(CLOCK_MACRO_CELL)]} continue
        set output [get_pins -of_objects $inst -filter "direction==output"]
        if {[get_property $output slew_max] > $::env(CLOCK_PAD_SLEW)} {
            replace_cell [get_full_name $inst] $::env(CLOCK_PAD_FAR_CELL)
            incr count
        }
    }
    puts "clock pads: $count stages of $pattern over [format %.2f $::env(CLOCK_PAD_SLEW)] ns of slew taken to $::env(CLOCK_PAD_FAR_CELL)"
}

# Pads every gated branch to the deepest branch of its clock, then corrects
# each by a stage where the estimate misses by more than the tolerance.
# Returns a dict of gate and pad stages.
proc pad_branches {gates report} {
    set step      $::env(CLOCK_PAD_STEP)
    set tolerance $::env(CLOCK_PAD_TOLERANCE)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    set depth [dict create]
    set feed [dict create]
    set target [dict create]
    foreach gate $gates {
        set time [branch_depth $gate]
        set clock [[[$gate findITerm CLK] getNet] getName]
        dict set depth $gate $time
        dict set feed $gate $clock
        if {![dict exists $target $clock] || [dict get $target $clock] < $time} {
            dict set target $clock $time
        }
    }
    dict for {clock time} $target {
        puts [format "clock pads: branches of %s padded to %.3f ns" $clock $time]
    }

    set stages [dict create]
    foreach gate $gates {
        set need [expr {[dict get $target [dict get $feed $gate]] - [dict get $depth $gate]}]
        set count [expr {max(0, int(round($need / $step)))}]
        for {set index 0} {$index < $count} {incr index} { add_pad $gate }
        dict set stages $gate $count
    }
    strengthen_slow_stages clk_pad*
    foreach round {1 2} {
        estimate_parasitics -placement
        set changed 0
        foreach gate $gates {
            set miss [expr {[branch_depth $gate] - [dict get $target [dict get $feed $gate]]}]
            if {$miss < -$tolerance} {
                add_pad $gate
                dict incr stages $gate
                incr changed
            } elseif {$miss > $tolerance && [first_pad $gate] ne ""} {
                remove_buffers [[first_pad $gate] getName]
                dict incr stages $gate -1
                incr changed
            }
        }
        puts "clock pads: correction $round changed $changed branches"
    }

    estimate_parasitics -placement
    set out [open $report w]
    puts $out [format "%-64s %-6s %7s %7s %6s" gate clock before after stages]
    foreach gate $gates {
        puts $out [format "%-64s %-6s %7.3f %7.3f %6d" [$gate getName] [dict get $feed $gate] \
                       [dict get $depth $gate] [branch_depth $gate] [dict get $stages $gate]]
    }
    close $out
    puts "clock pads: [tcl::mathop::+ {*}[dict values $stages]] pad stages behind [llength $gates] gates"
    return $stages
}

# A gate whose enable arrives late once the tree stands takes pad stages
# from behind it to its clock pin, so that it is clocked later. The stages
# ahead of it run on the free clock, which only these few gates pay for.
proc lead_late_gates {gates stages} {
    set margin $::env(CLOCK_GATE_ENABLE_MARGIN)
    set step   $::env(CLOCK_PAD_STEP)
    estimate_parasitics -placement
    set moved 0
    foreach gate $gates {
        set slack [get_property [get_pins [$gate getName]/GATE] slack_max]
        if {$slack eq "INF" || $slack >= $margin} continue
        set count [expr {min([dict get $stages $gate], int(ceil(($margin - $slack) / $step)))}]
        for {set index 0} {$index < $count} {incr index} {
            set pad [first_pad $gate]
            if {$pad eq ""} break
            remove_buffers [$pad getName]
            insert_buffer -load_pins [list [$gate getName]/CLK] -buffer_cell $::env(CLOCK_PAD_CELL) \
                -buffer_name clk_lead -net_name clk_lead
            incr moved
        }
        puts [format "clock pads: %s enable slack %.3f ns, %d stages ahead of it" [$gate getName] $slack $count]
    }
    puts "clock pads: $moved stages moved ahead of their gates"
}

# ============================================================================
# Macro clock pins
# ============================================================================
# A macro has no tree behind its clock pins, so the tree builder delays them
# to the registers' arrival with chains of large buffers on the free clock.
# The pins are taken off the clock while the tree is built, and each then
# hangs on the net of the nearest gate through a chain of delay cells, which
# take a tenth of the energy per ns of a large clock buffer.
proc detach_macro_clocks {clock} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $clock] getNet]
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    foreach pin $pins {
        [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] disconnect
    }
    puts "clock pads: [llength $pins] macro clock pins taken off $clock"
    return $pins
}

# A place 12.5 um outside the macro, in front of its pin, in um
proc macro_pin_place {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    set gap [expr {12.5 * $dbu}]
    if {$y - [$box yMin] < $dbu} {
        set y [expr {[$box yMin] - $gap}]
    } elseif {[$box yMax] - $y < $dbu} {
        set y [expr {[$box yMax] + $gap}]
    } elseif {$x - [$box xMin] < $dbu} {
        set x [expr {[$box xMin] - $gap}]
    } else {
        set x [expr {[$box xMax] + $gap}]
    }
    list [expr {$x / $dbu}] [expr {$y / $dbu}]
}

proc macro_stage {pin cell name place} {
    insert_buffer -load_pins [list $pin] -buffer_cell $cell -buffer_name $name -net_name $name -location $place
}

proc hang_macro_clocks {clock pins gates} {
    set block [ord::get_db_block]
    set step  $::env(CLOCK_PAD_STEP)
    set delay $::env(CLOCK_MACRO_DELAY_STEP)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set times {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        lappend times [get_property $pin arrival_max_rise]
    }
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

    set chains [dict create]
    foreach pin $pins {
        lassign $pin inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        lassign [macro_pin_place $iterm] x y
        set nearest ""
        foreach gate $gates {
            set feed [[$gate findITerm CLK] getNet]
            if {[$feed getFirstOutput] eq "NULL"} continue
            lassign [$gate getLocation] gate_x gate_y
            set distance [expr {abs($gate_x / 1000.0 - $x) + abs($gate_y / 1000.0 - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $gate $feed]
            }
        }
        lassign $nearest - gate feed
        $iterm connect $feed
        set name "$inst_name/$pin_name"
        set need [expr {$target - [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]}]
        lassign [$gate getLocation] gate_x gate_y
        macro_stage $name $::env(CLOCK_MACRO_CELL) clk_macro [list [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}]]
        set need [expr {$need - 2 * $step}]
        while {$need > $delay - $step} {
            macro_stage $name $::env(CLOCK_MACRO_DELAY_CELL) clk_macro [list $x $y]
            set need [expr {$need - $delay}]
        }
        while {$need > $step / 2} {
            macro_stage $name $::env(CLOCK_PAD_CELL) clk_macro [list $x $y]
            set need [expr {$need - $step}]
        }
        set driver [macro_stage $name $::env(CLOCK_MACRO_CELL) clk_macro [list $x $y]]
        dict set chains $name [get_full_name [get_cells $driver]]
    }

    strengthen_slow_stages clk_macro*

    # One stage more or less where the estimate misses by more than the
    # tolerance
    foreach round {1 2 3 4} {
        estimate_parasitics -placement
        set changed 0
        dict for {name driver} $chains {
            set miss [expr {[get_property [get_pins $name] arrival_max_rise] - $target}]
            if {$miss < -$::env(CLOCK_PAD_TOLERANCE)} {
                lassign [macro_pin_place [[$block findInst [lindex [split $name /] 0]] findITerm [lindex [split $name /] 1]]] x y
                macro_stage $driver/A $::env(CLOCK_PAD_CELL) clk_macro [list $x $y]
                incr changed
            } elseif {$miss > $::env(CLOCK_PAD_TOLERANCE)} {
                # The stage ahead of the driver goes, or a delay cell there
                # takes the next shorter delay
                set inst [[[[[$block findInst $driver] findITerm A] getNet] getFirstOutput] getInst]
                set master [[$inst getMaster] getName]
                set shorter [lsearch -exact $::env(CLOCK_MACRO_SHORTER_CELLS) $master]
                if {$master eq $::env(CLOCK_PAD_CELL) || $shorter == [llength $::env(CLOCK_MACRO_SHORTER_CELLS)] - 1} {
                    remove_buffers [$inst getName]
                    incr changed
                } elseif {$shorter >= 0} {
                    replace_cell [$inst getName] [lindex $::env(CLOCK_MACRO_SHORTER_CELLS) [expr {$shorter + 1}]]
                    incr changed
                }
            }
        }
        puts "clock pads: macro correction $round changed $changed chains"
    }
    estimate_parasitics -placement
    dict for {name driver} $chains {
        puts [format "clock pads: %s arrives at %.3f ns against %.3f ns" $name [get_property [get_pins $name] arrival_max_rise] $target]
    }
}
