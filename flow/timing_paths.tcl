# ============================================================================
# timing_paths.tcl : worst clk setup paths of one flow stage
# ============================================================================

source flow/corners.tcl
source flow/checks.tcl

set stage    $::env(TIMING_STAGE)
set report   $::env(TIMING_REPORT)
set list     $::env(TIMING_ENDPOINTS)
set corner   ss_100C_1v60
read_db $::env(TIMING_ODB)

# Clocks stay ideal until the tree is built, as the placement stage times them
if {$stage ne "placed"} {
    set ::clock_tree_built 1
}
read_constraints $::env(SDC_FUNC)
if {$stage ne "placed"} {
    set_propagated_clock [all_clocks]
}
source flow/wire_rc.tcl

# ============================================================================
# Parasitics of the stage
# ============================================================================
switch $stage {
    placed - cts { estimate_parasitics -placement }
    groute       { estimate_parasitics -global_routing }
    routed {
        read_spef -corner ss_100C_1v60 $::env(TIMING_SPEF_MAX)
        read_spef -corner ff_n40C_1v95 $::env(TIMING_SPEF_MIN)
    }
    default { error "timing: unknown stage $stage" }
}

# ============================================================================
# Endpoints
# ============================================================================
# The stage that has no list yet chooses the endpoints of setup checks, and
# the others time exactly those
if {![file exists $list]} {
    set ends [find_timing_paths -path_delay max -corner $corner \
                  -from [get_clocks clk] -to [get_clocks clk] \
                  -group_path_count $::env(TIMING_PATHS) -endpoint_path_count 1 -unique_paths_to_endpoint]
    set out [open $list w]
    foreach end $ends {
        if {[$end check_role] eq "setup"} {
            puts $out [get_full_name [[$end vertex] pin]]
        }
    }
    close $out
}
set in [open $list]
set pins [split [string trim [read $in]] "\n"]
close $in
if {[llength $pins] == 0} {
    error "timing: no endpoints in $list"
}

# ============================================================================
# Paths
# ============================================================================
set out [open $report w]
puts $out "stage $stage"
foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        puts $out "missing $name"
        continue
    }
    with_output_to_variable path {
        report_checks -path_delay max -corner $corner -from [get_clocks clk] -to $pin \
            -format full_clock_expanded -fields {input_pins slew cap} -digits 4
    }
    puts $out "endpoint $name"
    puts $out $path
}
with_output_to_variable summary { report_worst_slack -max -digits 3 }
puts $out "summary $summary"
close $out
