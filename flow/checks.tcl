# ============================================================================
# checks.tcl : stop the flow on broken constraints or supplies
# ============================================================================

# Constraints are read with their messages captured, so that a name that
# matches nothing stops the flow instead of passing as a warning
proc read_constraints {sdc} {
    with_output_to_variable messages { read_sdc $sdc }
    puts $messages
    set faults [regexp -all -line {^\[(WARNING|ERROR) STA-} $messages]
    if {$faults > 0} {
        error "constraints: $faults warnings while reading $sdc"
    }
}

proc require_constrained_endpoints {} {
    with_output_to_variable report { check_setup -verbose }
    puts $report
    if {[regexp -line {^(Warning|\[WARNING)} $report]} {
        error "constraints: check_setup is not clean"
    }
}

# Every supply pin of every instance must sit on VPWR or VGND
proc require_connected_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VPWR VGND}} {
                incr open
                if {$open <= 10} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open > 0} {
        error "supplies: $open supply pins are not on VPWR or VGND"
    }
}

# Macros must lie in the core, on the manufacturing grid, apart from each other
proc require_legal_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isFixed]} { error "macro $name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid != 0 || $y % $grid != 0} { error "macro $name is off the manufacturing grid" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
