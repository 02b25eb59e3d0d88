# ============================================================================
# place.tcl : scan stitching, global and detailed placement
# ============================================================================

source flow/libraries.tcl
source flow/checks.tcl

set flow_dir $::env(FLOW_DIR)
set reports  $flow_dir/reports
file mkdir $reports

read_db $flow_dir/floorplan.odb
read_constraints $::env(SDC_FUNC)

source flow/wire_rc.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use $::env(DONT_USE)

proc save_stage {name} {
    write_db  $::env(FLOW_DIR)/$name.odb
    write_def $::env(FLOW_DIR)/$name.def
}

# ============================================================================
# First placement and scan chains
# ============================================================================
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
save_stage global_place

source flow/scan_stitch.tcl
global_connect
save_stage scan_stitch

# ============================================================================
# Timing-driven placement
# ============================================================================
# The placer keeps none of its own repair buffers. Of the 5,464 that reached
# sign-off in the base layout, 3,306 held no limit or path there. Without
# them the placement holds about 5,700 repair buffers in place of 10,200 to
# 12,300 (seeds 1 to 3), and repair_design below buffers for slew, load and
# wire length. Setup is repaired behind the clock tree.
global_placement -timing_driven -keep_resize_below_overflow 0 \
    -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
save_stage global_place_timing

estimate_parasitics -placement
repair_design
global_connect
save_stage repair_design

# Cells with their nitride poly cut at the edge break the npc.2 spacing rule
# beside some neighbours, so they keep a free site on each side
set_placement_padding -masters $::env(NPC_PADDED) -left 1 -right 1
detailed_placement
check_placement -verbose
save_stage placed

# ============================================================================
# Checks
# ============================================================================
require_legal_macros
require_connected_supplies
require_constrained_endpoints
check_power_grid -net VPWR
check_power_grid -net VGND

# ============================================================================
# Reports
# ============================================================================
# Timing at ss_100C_1v60 with the SDC's derates and ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

# Congestion by layer from a global route of the placed design
global_route -verbose -allow_congestion -congestion_report_file $reports/place_congestion.rpt
