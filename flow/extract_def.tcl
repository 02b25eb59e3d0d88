# ============================================================================
# extract_def.tcl : parasitics of a routed DEF as sign-off extracts them
# ============================================================================

# The layout tool's own extraction puts the clk arrivals 0.09 to 0.26 ns
# before those of sign-off's extraction of the same layout with the same
# rules, which left the clock balance 0.11 ns wide of its aim. This session
# reads the DEF with the platform's cell views and extracts it as sign-off does.
source $::env(TECH_TCL)
foreach lef [concat $check_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives no via resistance, so the kit's figures in ohms
# per cut are set here
set tech [ord::get_db_tech]
foreach {cut ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $cut] setResistance $ohms
}

define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $rcx_max
write_spef $::env(EXTRACT_DIR)/max.spef

define_process_corner -ext_model_index 0 min
extract_parasitics -ext_model_file $rcx_min
write_spef $::env(EXTRACT_DIR)/min.spef
