# ============================================================================
# droute.tcl : detailed route, fill cells, routed database
# ============================================================================

source flow/corners.tcl
source flow/checks.tcl
source flow/repair.tcl

set flow_dir $::env(FLOW_DIR)
set reports  $flow_dir/reports
read_db $flow_dir/groute.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use $::env(DONT_USE)

# ============================================================================
# Detailed route
# ============================================================================
route_in_detail $reports/droute_drc.rpt

# ============================================================================
# Fill cells
# ============================================================================
# Plain fill only: it has no metal above the rails, so it is safe beside the
# routed wires
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
require_connected_supplies
check_placement -verbose

write_db  $flow_dir/routed.odb
write_def $flow_dir/routed.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1} \
    $flow_dir/routed.v

# ============================================================================
# Checks and reports
# ============================================================================
check_antennas -report_file $reports/droute_antenna.rpt
drt::check_drc -output_file $reports/droute_check.rpt
