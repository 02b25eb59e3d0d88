# ============================================================================
# timing_exceptions.tcl : endpoints that each timing exception covers
# ============================================================================

source flow/libraries.tcl
source flow/checks.tcl

read_db $::env(EXCEPTIONS_ODB)
set ::clock_tree_built 1
read_constraints $::env(EXCEPTIONS_SDC)
set_propagated_clock [all_clocks]

# Each exception is run again with its command standing in for a capture of
# its arguments, so that its objects are found as the SDC finds them. Values
# such as the bound of a set_max_delay do not change what it covers.
proc capture_exception {args} {
    set ::captured $args
}

set in [open $::env(EXCEPTIONS_LIST)]
set out [open $::env(EXCEPTIONS_OUT) w]
foreach line [split [string trim [read $in]] "\n"] {
    lassign [split $line "\t"] where command
    set name [lindex [split $command] 0]
    set ::captured {}
    eval [regsub -all {\$[A-Za-z_]+} [regsub {^\S+} $command capture_exception] 0]

    if {$name eq "set_case_analysis"} {
        set held [lindex $::captured end]
        set pins [get_fanout -from $held -endpoints_only -flat -trace_arcs all]
        puts $out "$where\tpins\t[llength $pins]"
        continue
    }

    set options {}
    foreach {option} {-from -to -through} {
        set index [lsearch -exact $::captured $option]
        if {$index >= 0} {
            lappend options $option [lindex $::captured [expr {$index + 1}]]
        }
    }
    # The paths of a hold-only false path still carry their setup checks, so
    # the endpoints are found from those
    set ends [find_timing_paths -path_delay max {*}$options \
                  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set endpoints [lsort -unique [lmap end $ends {get_full_name [[$end vertex] pin]}]]
    set kind [expr {[llength $endpoints] > 0 ? "endpoints" : "none"}]
    puts $out [join [list $where $kind [llength $endpoints] {*}$endpoints] "\t"]
}
close $in
close $out
