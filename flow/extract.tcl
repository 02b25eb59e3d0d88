# ============================================================================
# extract.tcl : parasitics of the routed design at both RC corners
# ============================================================================

# Extraction drops the router's patches from the database, so it runs in a
# session of its own that writes nothing back
source $::env(TECH_TCL)
read_db $::env(EXTRACT_ODB)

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
