# ============================================================================
# libraries.tcl : slow corner views of the cells and macros
# ============================================================================

source $::env(TECH_TCL)

read_liberty $lib_slow
foreach lib $macro_libs {
    read_liberty $lib
}
