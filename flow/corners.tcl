# ============================================================================
# corners.tcl : slow and fast corner views of the cells and macros
# ============================================================================

source $::env(TECH_TCL)

# The macros have a typical view only, which serves both corners under the
# doubled derate of the constraints
define_corners ss_100C_1v60 ff_n40C_1v95
read_liberty -corner ss_100C_1v60 $lib_slow
read_liberty -corner ff_n40C_1v95 $lib_fast
foreach lib $macro_libs {
    read_liberty -corner ss_100C_1v60 $lib
    read_liberty -corner ff_n40C_1v95 $lib
}
