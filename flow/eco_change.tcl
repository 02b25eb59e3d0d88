# ============================================================================
# eco_change.tcl : functional change and spares on the routed database
# ============================================================================

source flow/corners.tcl
source flow/checks.tcl
source flow/repair.tcl

set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl

set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use $::env(DONT_USE)

set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set block [ord::get_db_block]
set db    [ord::get_db]

source $::env(ECO_CONE)
source $::env(ECO_SPARE_MAP)

# The database escapes the brackets of bus bits in instance names
proc find_instance {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco: no cell $name in the routed database" }
    return $inst
}

report_checks -path_delay max -group_path_count 5 > $reports/before_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/before_hold.rpt

# ============================================================================
# Held cells
# ============================================================================
# Every cell of the start stays where it is: placed cells are locked while
# the new cells are legalized, and set back to PLACED afterwards
remove_fillers
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
puts "eco: [llength $held] cells held in place"

# ============================================================================
# Changed cone
# ============================================================================
set new_nets [dict create]
set touched  [dict create]
proc cone_net {reference} {
    global block new_nets touched
    lassign $reference kind name pin
    if {$kind eq "new"} {
        if {![dict exists $new_nets $name]} {
            dict set new_nets $name [odb::dbNet_create $block $name]
        }
        return [dict get $new_nets $name]
    }
    if {$name eq "port"} {
        set net [[$block findBTerm $pin] getNet]
    } else {
        set net [[[find_instance $name] findITerm $pin] getNet]
    }
    if {$net eq "NULL"} { error "eco: $name/$pin drives no net" }
    dict set touched [$net getName] $net
    return $net
}

set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master_name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no cell master $master_name" }
    set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
    foreach connection $connections {
        lassign $connection pin kind net_name instance_pin
        [$inst findITerm $pin] connect [cone_net [lrange $connection 1 end]]
    }
    lappend new_cells $inst
}

foreach endpoint $eco_endpoints {
    lassign $endpoint name pin reference
    set iterm [[find_instance $name] findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} { dict set touched [$old_net getName] $old_net }
    $iterm disconnect
    $iterm connect [cone_net $reference]
}
puts "eco: [llength $new_cells] cells and [dict size $new_nets] nets of the changed cone, [llength $eco_endpoints] register inputs moved"

# Each new cell starts at the mean of the cells that it connects to; a few
# passes let the cells inside the cone settle between their anchors
proc neighbour_centre {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![$peer isPlaced]} continue
            lassign [$peer getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach pass {1 2 3 4 5 6} {
    foreach inst $new_cells {
        set centre [neighbour_centre $inst]
        if {$centre eq {}} continue
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_cells {
    if {![$inst isPlaced]} { error "eco: [$inst getName] connects to no placed cell" }
}

# ============================================================================
# Spare groups
# ============================================================================
# Every input of a group sits on the LO pin of the group's own tie cell, the
# flop's clock pin too, so the flop is held in reset and is no clock sink, and
# every output is open
set spare_mix {
    sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2
    sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nand2_2
    sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__nor2_2
    sky130_fd_sc_hd__a21oi_2 sky130_fd_sc_hd__o21ai_2
    sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__xor2_2
    sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_4
    sky130_fd_sc_hd__dfrtp_2
}
set spare_cells {}
set units [$block getDbUnitsPerMicron]
set group 0
foreach centre $spare_groups {
    lassign $centre x y
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] spare_group_${group}_tie]
    set low [odb::dbNet_create $block spare_group_${group}_low]
    [$tie findITerm LO] connect $low
    set high [odb::dbNet_create $block spare_group_${group}_high]
    [$tie findITerm HI] connect $high
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spare_cells $tie
    set index 0
    foreach master_name $spare_mix {
        set master [$db findMaster $master_name]
        set name spare_group_${group}_$index
        if {[$master isSequential]} { set name spare_group_${group}_flop }
        set inst [odb::dbInst_create $block $master $name]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
            # Contacts on both inputs of an xor2 on one net break the mcon
            # spacing, so its B input sits on the tie's HI pin
            if {$master_name eq "sky130_fd_sc_hd__xor2_2" && [$mterm getName] eq "B"} {
                [$inst findITerm B] connect $high
            } else {
                [$inst findITerm [$mterm getName]] connect $low
            }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend spare_cells $inst
        incr index
    }
    incr group
}
puts "eco: [llength $spare_cells] spare cells in $group groups"

# ============================================================================
# Legalization
# ============================================================================
set_placement_padding -masters $::env(NPC_PADDED) -left 1 -right 1
detailed_placement

# ============================================================================
# Repair of the new cone
# ============================================================================
# The cone comes from synthesis without the layout's buffers. Every cell of
# the start and the spares are kept from the repair, so that it only sizes
# the new cells and buffers their nets.
# The revision tie cells keep their names from the RTL and are kept too
set cone_names [dict create]
foreach inst $new_cells {
    if {[string match eco_* [$inst getName]]} { dict set cone_names [$inst getName] 1 }
}
set untouched {}
foreach inst [$block getInsts] {
    if {[dict exists $cone_names [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend untouched $inst
}
set untouched_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    if {[dict exists $touched [$net getName]] || [dict exists $new_nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend untouched_nets $net
}
estimate_parasitics -placement
repair_limits
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement

# The nets that gained or lost a pin are laid again, with the new ones
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets of the start and [dict size $new_nets] new nets to route, and $group spare tie nets"
global_connect
global_route -end_incremental

# A second repair on the global route's wires, which are longer than the
# placement's estimate where the cone spans the register file.
# Extraction found the slew of the cone's long nets up to 37% over this
# estimate, so the margin here is wider than the flow's
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [held_ports]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [held_ports]
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_connect
global_route -end_incremental

foreach inst $untouched {
    $inst setDoNotTouch 0
}
foreach net $untouched_nets {
    $net setDoNotTouch 0
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Repair may have removed or replaced cells of the cone, so they are found
# again by name
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_* $name] || [string match spare_group_* $name] || [string match u_register_file.u_revision.* $name]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "eco: $kept new cells, spares and revision cells kept from later repair"

# ============================================================================
# Route
# ============================================================================
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
write_db $eco_dir/unrouted.odb
route_in_detail $reports/eco_drc.rpt

filler_placement $fill_cells
global_connect
require_connected_supplies
check_placement -verbose
check_antennas -report_file $reports/eco_antenna.rpt

report_checks -path_delay max -group_path_count 5 > $reports/after_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/after_hold.rpt
report_worst_slack -max
report_worst_slack -min

write_db  $eco_dir/changed.odb
write_def $eco_dir/changed.def
write_verilog -remove_cells $fill_cells $eco_dir/changed.v
