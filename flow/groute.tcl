# ============================================================================
# groute.tcl : global route, repair on routed estimates, antennas
# ============================================================================

source flow/corners.tcl
source flow/checks.tcl
source flow/repair.tcl
source $::env(LAYOUT_HOOKS)

set flow_dir $::env(FLOW_DIR)
set reports  $flow_dir/reports
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

source flow/wire_rc.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use $::env(DONT_USE)

# ============================================================================
# Global route
# ============================================================================
# met1 carries the cell rails and most pin access, so it keeps a share of its
# tracks for the detailed router. The pin edge and the macro channels are
# judged on met2 to met4 at their full capacity.
set_global_routing_layer_adjustment met1 $::env(GRT_ADJUST_MET1)
set_global_routing_layer_adjustment met2-met4 $::env(GRT_ADJUST_UPPER)
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

# ============================================================================
# Repair on routed estimates
# ============================================================================
estimate_parasitics -global_routing
global_route -start_incremental
repair_limits
repair_setup_paths
repair_hold_ends $::env(HOLD_MARGIN)
repair_limits
set_placement_padding -masters $::env(NPC_PADDED) -left 1 -right 1
detailed_placement
global_route -end_incremental

# ============================================================================
# Antennas
# ============================================================================
# The macro LEFs of the run-time set give each input a gate area, so nets
# into the macros are judged as well
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_antennas -report_file $reports/groute_antenna.rpt
global_connect
require_connected_supplies

write_db  $flow_dir/groute.odb
write_def $flow_dir/groute.def

# ============================================================================
# Judgement
# ============================================================================
# Detailed routing starts only from a route without overflow, which
# global_route enforces, and with setup close to met
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/groute_hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < -$::env(GRT_MAX_MISS)} {
    error "groute: setup slack [format %.3f $setup_slack] ns is too far from met for detailed routing"
}
