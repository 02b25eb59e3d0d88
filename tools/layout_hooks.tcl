# ============================================================================
# layout_hooks.tcl : repairs that the layout tool offers by its own options
# ============================================================================

# Setup repair that changes only the cells of the paths under the margin
proc repair_setup_paths {args} {
    repair_timing -setup -few_cells {*}$args
}

# Hold repair that pads only the ends that miss the margin
proc repair_hold_ends {margin} {
    repair_timing -hold -hold_missed_only -hold_margin $margin
}
