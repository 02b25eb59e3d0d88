# ============================================================================
# repair.tcl : limit repair, detailed route with antenna repair
# ============================================================================

# Case analysis hides the nets of scan_en and test_mode from the timer, and
# their trees then keep slews far over the limit that sign-off still judges.
# The case is lifted while the limits are repaired and counted.
proc held_ports {} {
    get_ports {scan_en test_mode}
}

proc repair_limits {} {
    unset_case_analysis [held_ports]
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    set_case_analysis 0 [held_ports]
}

proc limit_violations {} {
    unset_case_analysis [held_ports]
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set_case_analysis 0 [held_ports]
    return $count
}

# The router cures antennas to the exact limit, where the sign-off checker
# can still find a few nets a little over. Those within the margin get a
# diode or a bridge, and a second route lays the change.
proc route_in_detail {drc_report} {
    foreach pass {1 2} {
        if {$pass == 2} {
            repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
        }
        detailed_route \
            -bottom_routing_layer met1 \
            -top_routing_layer    met4 \
            -output_drc           $drc_report \
            -droute_end_iter      64 \
            -verbose              1
    }
}
