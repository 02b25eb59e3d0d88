# ============================================================================
# picture.tcl : layout picture of the placed design
# ============================================================================

source $::env(TECH_TCL)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(FLOW_DIR)/placed.def

# Cells and macros only, without the power grid
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(FLOW_DIR)/placed.png
