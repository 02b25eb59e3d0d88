# ============================================================================
# netlist_def.tcl : synthesized netlist written as an unplaced DEF
# ============================================================================

source $::env(TECH_TCL)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)

write_def $::env(FAULT_DEF)
