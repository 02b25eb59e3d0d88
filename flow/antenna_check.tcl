# ============================================================================
# antenna_check.tcl : antenna check of a routed DEF
# ============================================================================

# The layout tool's own check passes some nets that break the side area rule
# of met4 by a few percent, so the DEF is checked here as sign-off checks it,
# with the platform's cell views
source $::env(TECH_TCL)
foreach lef [concat $check_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)
check_antennas -report_file $::env(ANTENNA_REPORT)
