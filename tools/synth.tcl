# ============================================================================
# synth.tcl : flat synthesis of the lane at the slow corner
# ============================================================================

set top     $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
source $::env(TECH_TCL)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The slow cell library comes first because it sets the units
read_liberty $lib_slow
foreach lib $macro_libs {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
set_dont_use $::env(DONT_USE)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set defines {}
foreach define $::env(RTL_DEFINES) {
    lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$::env(RTL_FILES)

# Registers keep the names and polarity of the text, so that the sign-off
# register check and the equivalence proof can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
file delete -force $out_dir/stages $out_dir/hints
synthesize -stages $out_dir/stages
write_netlist -flat $out_dir/$top.v

# Stages, merged and moved registers for eqcheck
write_hints $out_dir/hints

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results
report_cell_usage -flat
report_design_area
report_checks -path_count 5
report_wns
report_tns
write_register_record -flat $out_dir/registers.tsv
