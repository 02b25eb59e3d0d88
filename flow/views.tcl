# ============================================================================
# views.tcl : hand-off views of the routed block
# ============================================================================

source $::env(TECH_TCL)

set top       $::env(DESIGN_TOP)
set views_dir $::env(VIEWS_DIR)
set work_dir  $views_dir/work

if {$::env(VIEWS_STEP) eq "layout"} {

# ============================================================================
# Abstract and netlist
# ============================================================================
# Every routing layer is closed over the whole block. The pins reach the
# south edge and the supply pins the west and east edges, where the chip's
# straps join them.
source flow/libraries.tcl
read_db $::env(VIEWS_ODB)
write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef

set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
write_verilog -remove_cells $fill_cells $views_dir/$top.v

# ============================================================================
# Constraints by mode
# ============================================================================
# Port delays refer to the mean clock arrival of this layout, so the written
# files name the reference register that the tree gave
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
write_sdc -mode func $views_dir/${top}_func.sdc

read_sdc -mode shift $::env(SDC_SHIFT)
write_sdc -mode shift $views_dir/${top}_shift.sdc

# ============================================================================
# Parasitics
# ============================================================================
# The technology LEF gives no via resistance, so the kit's figures in ohms
# per cut are set here
set tech [ord::get_db_tech]
foreach {cut ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $cut] setResistance $ohms
}

define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $rcx_max
write_spef $views_dir/${top}_ss_100C_1v60.spef

define_process_corner -ext_model_index 0 min
extract_parasitics -ext_model_file $rcx_min
write_spef $views_dir/${top}_ff_n40C_1v95.spef

} else {

# ============================================================================
# Timing model of one mode at one corner
# ============================================================================
# A session holds one corner only, since with both loaded the fast model
# would take the slow clock-to-output
set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set cell_libs [dict create ss_100C_1v60 $lib_slow ff_n40C_1v95 $lib_fast]

define_corners $corner
read_liberty -corner $corner [dict get $cell_libs $corner]
foreach lib $macro_libs {
    read_liberty -corner $corner $lib
}
read_db $::env(VIEWS_ODB)

# The driving cell of the clock ports would be counted into every arc of the
# model, so the model is written from the mode's SDC without them
file mkdir $work_dir
set model_sdc $work_dir/${mode}_model.sdc
set source [open $views_dir/${top}_$mode.sdc]
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" $line]} {
        puts $target $line
    }
}
close $source
close $target

read_sdc $model_sdc
read_spef $views_dir/${top}_$corner.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -corner $corner -library_name ${top}_${mode}_$corner -cell_name $top \
    $views_dir/${top}_${mode}_$corner.lib

}
