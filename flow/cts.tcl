# ============================================================================
# cts.tcl : clock trees, timing repair at both corners
# ============================================================================

source flow/corners.tcl
source flow/checks.tcl
source flow/repair.tcl
source $::env(LAYOUT_HOOKS)

set flow_dir $::env(FLOW_DIR)
set reports  $flow_dir/reports
read_db $flow_dir/spares.odb
read_constraints $::env(SDC_FUNC)

source flow/wire_rc.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use $::env(DONT_USE)

# ============================================================================
# Clock gates
# ============================================================================
source flow/clock_gates.tcl

# ============================================================================
# Clock trees
# ============================================================================
# clk reaches the gates, the free flops and both clock pins of every macro,
# hclk the bridge and chain 7. A stage of the tree costs about 0.25 ns at
# ss_100C_1v60 whatever it drives, so the tree is built of inverters, which
# take half that, and of large buffers only. Leaves aim at 0.18 ns, which
# extraction takes to about 0.12 ns at the typical corner where sign-off
# allows 0.15 ns. Skew is bounded, or the tree builder would spend it on data
# paths and move the port registers off the mean arrival.
source flow/clock_pads.tcl
set_placement_padding -masters $::env(NPC_PADDED) -left 1 -right 1
set cts_cells [list \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16} \
    -max_slew $::env(CTS_MAX_SLEW) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE)]

# Gated branches, each on its own. Their skew counts inside the whole
# tree's, which the ECO rounds balance on the extracted layout.
set gates [clock_gate_cells]
set gated_nets [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}]
clock_tree_synthesis -clk_nets $gated_nets {*}$cts_cells -max_skew $::env(CTS_GATED_SKEW)
report_cts -out_file $reports/cts_gated.rpt
set pad_stages [pad_branches $gates $reports/cts_pads.rpt]
detailed_placement

# The free-running part from the pins. The builder would size the branches
# behind the gates again for their new loads, so they are held.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk* [$inst getName]] || [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend held [$inst getName]
    }
}
set_dont_touch [get_cells $held]
set macro_pins [detach_macro_clocks clk]
set root_nets [lmap port {clk hclk} {[[[ord::get_db_block] findBTerm $port] getNet] getName}]
clock_tree_synthesis -clk_nets $root_nets {*}$cts_cells -max_skew $::env(CTS_MAX_SKEW)
unset_dont_touch [get_cells $held]
hang_macro_clocks clk $macro_pins $gates
detailed_placement
report_cts -out_file $reports/cts.rpt

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
lead_late_gates $gates $pad_stages
detailed_placement

# ============================================================================
# Timing repair
# ============================================================================
# Limits keep a margin for what extraction adds to the estimates
estimate_parasitics -placement
repair_limits
# Setup is repaired on the failing paths alone, since a repair of the whole
# netlist sizes up thousands of cells on paths that meet
repair_setup_paths
# Hold is padded only where it misses the margin. By default the repair also
# pads ends that already meet it, which took 936 buffers for eight failing
# ends in one ECO round.
repair_hold_ends $::env(HOLD_MARGIN)
repair_limits
global_connect
detailed_placement
check_placement -verbose

write_db  $flow_dir/cts.odb
write_def $flow_dir/cts.def

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/cts_hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
