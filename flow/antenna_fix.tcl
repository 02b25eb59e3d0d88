# ============================================================================
# antenna_fix.tcl : diodes on the gates that the antenna check names
# ============================================================================

source flow/corners.tcl
source flow/checks.tcl
source flow/repair.tcl

set flow_dir $::env(FLOW_DIR)
set reports  $flow_dir/reports
read_db $::env(ANTENNA_IN).odb
set_routing_layers -signal met1-met4 -clock met3-met4

set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------
# Each gate pin under a violated rule gets diodes beside it. Their diffusion
# raises the ratio that the rule allows, by about 170 on the side area rule of
# met4 for each diode.
set report [open $::env(ANTENNA_REPORT)]
set pins [dict create]
set net ""
set pin ""
while {[gets $report line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && $net ne "" && $pin ne ""} {
        dict set pins $pin $net
    }
}
close $report
puts "antenna: [dict size $pins] gate pins on violating nets"

# ----------------------------------------------------------------------------
# Diodes
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental
set count 0
dict for {pin net_name} $pins {
    set split [string last / $pin]
    set gate_name [string range $pin 0 [expr {$split - 1}]]
    set net  [$block findNet $net_name]
    set gate [$block findInst $gate_name]
    # The report may write names with or without the escapes of the database
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $net_name]] }
    if {$gate eq "NULL"} { set gate [$block findInst [string map {[ \\[ ] \\]} $gate_name]] }
    if {$net eq "NULL" || $gate eq "NULL"} { error "antenna: no net $net_name or cell $gate_name" }
    # Diodes start at the gate's pin, since a macro's origin can lie far from
    # its pins and the detour back to the diode would load the net
    set pin_name [string map {\\ {}} [string range $pin [expr {$split + 1}] end]]
    set iterm [$gate findITerm $pin_name]
    if {$iterm eq "NULL"} { error "antenna: no pin $pin_name on $gate_name" }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set copy 0} {$copy < $::env(ANTENNA_DIODES)} {incr copy} {
        set cell [odb::dbInst_create $block $diode "antenna_diode_$::env(ANTENNA_ROUND)_$count"]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm DIODE] connect $net
        incr count
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "antenna: $count diodes placed"
set_placement_padding -masters $::env(NPC_PADDED) -left 1 -right 1
detailed_placement
global_connect
global_route -end_incremental

route_in_detail $reports/antenna_$::env(ANTENNA_ROUND)_drc.rpt
filler_placement $fill_cells
global_connect
require_connected_supplies
check_placement -verbose

write_db  $::env(ANTENNA_OUT).odb
write_def $::env(ANTENNA_OUT).def
write_verilog -remove_cells $fill_cells $::env(ANTENNA_OUT).v
