# ============================================================================
# timing_summary.tcl : paths and clock arrivals at one corner
# ============================================================================

# One corner a session, because a session with several corners mixes their
# clock latencies
source $::env(TECH_TCL)
source flow/checks.tcl

set corner $::env(SUMMARY_CORNER)
set corner_libs [dict create ss_100C_1v60 $lib_slow ff_n40C_1v95 $lib_fast]
read_liberty [dict get $corner_libs $corner]
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $::env(SUMMARY_ODB)

# ============================================================================
# Parasitics
# ============================================================================
# Read ahead of the constraints, whose port delays follow the clock tree's
# arrival at their reference registers, so that they take the extracted one
set spef $::env(SUMMARY_SPEF)
if {![file exists $spef] || [file size $spef] == 0} {
    error "summary: no parasitics in $spef"
}
with_output_to_variable messages { read_spef $spef }
puts $messages
if {[regexp -all -line {^\[(WARNING|ERROR) [A-Z]+-} $messages] > 0} {
    error "summary: warnings while reading $spef"
}
# Drivers without a wire, such as tie cells that abut their load and unread
# ports, have no parasitics of their own
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "summary: no annotation report"
}
# The spare cells' outputs are open by design, so they are not counted
set spare_outputs [regexp -all -line {^\s+spare_group_\S+$} $annotation]
set unannotated [expr {$unannotated - $spare_outputs}]
set nets [llength [get_nets *]]
if {$unannotated > 0.02 * $nets} {
    error "summary: $unannotated of $nets nets have no parasitics"
}

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set out [open $::env(SUMMARY_OUT) w]
puts $out "corner $corner"
puts $out "parasitics $spef $unannotated $nets"

# ============================================================================
# Worst paths
# ============================================================================
set kind  $::env(SUMMARY_PATHS)
set count $::env(SUMMARY_PATH_COUNT)
set delay [dict get {setup max hold min} $kind]
set ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
              -unique_paths_to_endpoint -sort_by_slack]
set shown 0
foreach end $ends {
    if {[$end check_role] ne $kind || $shown == $count} continue
    set pin [[$end vertex] pin]
    with_output_to_variable path {
        report_checks -path_delay $delay -to $pin -format full_clock_expanded -fields {input_pins} -digits 3
    }
    puts $out "path $kind [get_full_name $pin]"
    puts $out $path
    incr shown
}
if {$shown == 0} {
    error "summary: no $kind paths"
}

# ============================================================================
# Clock arrivals
# ============================================================================
# Late arrivals at the clock pins of the flip-flops, derates included. The
# SRAM clock pins are given apart, since the tree balances them on their own.
foreach clock $::env(SUMMARY_CLOCKS) {
    set flops {}
    set macros {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set arrival [get_property $pin arrival_max_rise]
        if {[string match sky130_sram_* $cell]} {
            lappend macros $arrival
        } else {
            dict set flops [get_full_name [get_cells -of_objects $pin]] $arrival
        }
    }
    if {[dict size $flops] == 0} {
        error "summary: clock $clock reaches no flip-flop"
    }
    puts $out "clock $clock flops [dict values $flops]"
    puts $out "clock $clock macros $macros"

    # Registers that a port path of this clock starts or ends at
    set ports {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in {clk hclk rst_n hresetn scan_en test_mode}} continue
        foreach end [get_fanout -from $port -endpoints_only -flat] {
            set cell [get_cells -quiet -of_objects $end]
            if {$cell eq ""} continue
            set name [get_full_name $cell]
            if {[dict exists $flops $name]} { dict set ports $name [dict get $flops $name] }
        }
    }
    foreach port [all_outputs] {
        foreach start [get_fanin -to $port -startpoints_only -flat] {
            set cell [get_cells -quiet -of_objects $start]
            if {$cell eq ""} continue
            set name [get_full_name $cell]
            if {[dict exists $flops $name]} { dict set ports $name [dict get $flops $name] }
        }
    }
    puts $out "clock $clock ports [dict values $ports]"
}

# ============================================================================
# SRAM address and mask pins
# ============================================================================
# The run-time view has no slew limit on these pins, and the SDC cannot hold
# a pin to one, so their slews are listed here for the summary to judge
set macro_pins 0
foreach cell [get_cells -filter "ref_name =~ sky130_sram_*" *] {
    foreach pin [get_pins -of_objects $cell] {
        if {![regexp {^(addr0|addr1|wmask0)\[} [get_property $pin lib_pin_name]]} continue
        set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set source driven
        if {[llength $drivers] == 1 && [string match *__conb_* [get_property [get_cells -of_objects $drivers] ref_name]]} {
            set source tied
        }
        puts $out "macro_pin [get_full_name $pin] [get_property $pin slew_max] $source"
        incr macro_pins
    }
}
if {$macro_pins == 0} {
    error "summary: no SRAM address or mask pins"
}
close $out
