# ============================================================================
# picture.tcl : layout picture of a placed or routed design
# ============================================================================

source $::env(TECH_TCL)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and signal wires, without the power grid
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
