# ============================================================================
# eco.tcl : one repair round on the routed database
# ============================================================================

source flow/corners.tcl
source flow/checks.tcl
source flow/repair.tcl
source $::env(LAYOUT_HOOKS)
source flow/clock_balance.tcl

set flow_dir $::env(FLOW_DIR)
set reports  $flow_dir/reports
set eco_in   $::env(ECO_IN)
set eco_out  $::env(ECO_OUT)
read_db $eco_in.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef -corner ss_100C_1v60 $::env(EXTRACT_DIR)/max.spef
read_spef -corner ff_n40C_1v95 $::env(EXTRACT_DIR)/min.spef
source flow/wire_rc.tcl

set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use $::env(DONT_USE)

set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

proc misses {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set limits [limit_violations]
    puts [format "eco: %-6s setup %7.3f ns, hold %7.3f ns, %d slew and load violations" $label $setup $hold $limits]
    expr {($setup < 0.0) + ($hold < 0.0) + $limits}
}

set round [file tail $eco_out]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/eco_${round}_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/eco_${round}_hold.rpt

# ============================================================================
# Repair round
# ============================================================================
# The round runs only when the extracted design misses, or when its clk
# arrivals spread wider than the target. Cells that are added, resized or
# moved lose the wires of all their nets, which the incremental global route
# and the detailed router then lay again.
lassign [clock_spread [clock_leaves]] earliest mean latest
set skew [expr {$latest - $earliest}]
puts [format "eco: before clk arrivals %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $earliest $latest $mean $skew]
set skewed [expr {$skew > $::env(CLOCK_SKEW_TARGET)}]
if {[misses before] == 0 && !$skewed} {
    puts "eco: the routed design meets its limits, so it is kept as it is"
    set changed 0
} else {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental
    set rewired {}
    set balanced 0
    if {$skewed} {
        set rewired [balance_clock [clock_leaves] $::env(CLOCK_SKEW_TARGET) $::env(CLOCK_BALANCE_WINDOW)]
        set balanced [expr {$::clock_balance_changes > 0 && $round eq "round1"}]
    }
    # The first round, if it balances the tree, repairs no hold: the next
    # round repairs it on the extraction of the balanced tree. Repaired
    # together with the balance on estimated wires, hold took about 1,000
    # buffers. Setup is repaired on the paths under the margin alone.
    repair_limits
    repair_setup_paths -setup_margin $::env(ECO_SETUP_MARGIN)
    if {!$balanced} {
        repair_hold_ends $::env(HOLD_MARGIN)
    } else {
        puts "eco: hold is repaired in the next round, on the balanced tree's extraction"
    }
    set_placement_padding -masters $::env(NPC_PADDED) -left 1 -right 1
    detailed_placement

    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach name $rewired {
        dict set touched $name [$block findNet $name]
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $touched] nets of changed cells are routed again"
    global_route -end_incremental

    # The same antenna margin as at the first global route, since the nets
    # laid again are often long
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30

    route_in_detail $reports/eco_${round}_drc.rpt
    filler_placement $fill_cells
    global_connect
    require_connected_supplies
    check_placement -verbose
    check_antennas -report_file $reports/eco_${round}_antenna.rpt
    misses after
    set changed 1
}

write_db  $eco_out.odb
write_def $eco_out.def
write_verilog -remove_cells $fill_cells $eco_out.v
set marker [open $eco_out.changed w]
puts $marker $changed
close $marker
