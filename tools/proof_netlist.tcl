# ============================================================================
# proof_netlist.tcl : placed netlist without scan outputs, for eqcheck
# ============================================================================

source flow/libraries.tcl
read_db $::env(FLOW_DIR)/placed.odb

# The scan outputs exist only in the layout, so the proof leaves them out
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_3} $::env(PROOF_NETLIST)
