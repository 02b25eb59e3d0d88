# ============================================================================
# spares.tcl : spare cell groups placed ahead of the clock tree
# ============================================================================

source flow/libraries.tcl
source flow/checks.tcl

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/drivers.odb
source $flow_dir/spare_plan.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

# ============================================================================
# Held cells
# ============================================================================
# Placed cells are locked while the groups are legalized, and set back to
# PLACED afterwards, so only the new cells move
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
puts "spares: [llength $held] cells held in place"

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
set spare_nets  {}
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
    lappend spare_nets $low $high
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
puts "spares: [llength $spare_cells] spare cells in $group groups"

# ============================================================================
# Legalization
# ============================================================================
global_connect
set_placement_padding -masters $::env(NPC_PADDED) -left 1 -right 1
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
require_connected_supplies

# ============================================================================
# Kept cells
# ============================================================================
# The groups are fixed and kept from every later repair, so that the tree,
# repair and legalization neither move, resize, buffer nor remove them. The
# tree builder does not stop at a kept flop whose clock pin is on a tie net,
# so the flops are kept like the rest.
foreach inst $spare_cells {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
puts "spares: [llength $spare_cells] spare cells fixed and kept"

# Revision cells still kept
set revision_cells 0
foreach inst [$block getInsts] {
    if {[string match u_register_file.u_revision.* [$inst getName]] && [$inst isDoNotTouch]} {
        incr revision_cells
    }
}
if {$revision_cells != 8} {
    error "spares: $revision_cells kept revision cells, not 8"
}

write_db  $flow_dir/spares.odb
write_def $flow_dir/spares.def
