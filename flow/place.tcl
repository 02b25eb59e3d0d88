# ============================================================================
# place.tcl : scan stitching, global and detailed placement
# ============================================================================

source flow/libraries.tcl
source flow/checks.tcl

set flow_dir $::env(FLOW_DIR)
set reports  $flow_dir/reports
file mkdir $reports

read_db $flow_dir/floorplan.odb
read_constraints $::env(SDC_FUNC)

source flow/wire_rc.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use $::env(DONT_USE)

proc save_stage {name} {
    write_db  $::env(FLOW_DIR)/$name.odb
    write_def $::env(FLOW_DIR)/$name.def
}

# ============================================================================
# First placement and scan chains
# ============================================================================
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
save_stage global_place

source flow/scan_stitch.tcl
global_connect
save_stage scan_stitch

# ============================================================================
# Timing-driven placement
# ============================================================================
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
save_stage global_place_timing

estimate_parasitics -placement

# ============================================================================
# Placer buffers off critical nets
# ============================================================================
# The placer's repair buffers heavy nets before their timing is known. Its
# buffers whose pins all have more than 1 ns of setup slack are taken out,
# and repair_design then puts back those that slew, load and wire length
# need. The placement itself stays. Inverters stay as well, because
# remove_buffers takes buffers only. An empty list would strip every buffer,
# the clock's included, so the call is guarded.
set idle_slack 1.0
set idle_buffers {}
foreach inst [get_cells rebuffer*] {
    if {![regexp {__(buf|clkbuf)_[0-9]+$} [get_property $inst ref_name]]} {
        continue
    }
    set slack INF
    foreach pin [get_pins -of_objects $inst] {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "INF" && ($slack eq "INF" || $pin_slack < $slack)} {
            set slack $pin_slack
        }
    }
    if {$slack eq "INF" || $slack > $idle_slack} {
        lappend idle_buffers [get_full_name $inst]
    }
}
puts "place: removing [llength $idle_buffers] placer buffers with over $idle_slack ns of setup slack"
if {[llength $idle_buffers] > 0} {
    remove_buffers {*}$idle_buffers
}

estimate_parasitics -placement
repair_design
global_connect
save_stage repair_design

# Cells with their nitride poly cut at the edge break the npc.2 spacing rule
# beside some neighbours, so they keep a free site on each side
set_placement_padding -masters $::env(NPC_PADDED) -left 1 -right 1
detailed_placement
check_placement -verbose
save_stage placed

# ============================================================================
# Checks
# ============================================================================
require_legal_macros
require_connected_supplies
require_constrained_endpoints
check_power_grid -net VPWR
check_power_grid -net VGND

# ============================================================================
# Reports
# ============================================================================
# Timing at ss_100C_1v60 with the SDC's derates and ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

# Congestion by layer from a global route of the placed design
global_route -verbose -allow_congestion -congestion_report_file $reports/place_congestion.rpt
