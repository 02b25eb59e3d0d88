# ============================================================================
# floorplan.tcl : outline, macros, pins, taps, grid and scan flops
# ============================================================================

source $::env(TECH_TCL)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
source flow/libraries.tcl
source flow/checks.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Revision cells are kept through tie fan-out and repair with their names and
# pins, so that a later release number is a change of metal alone
set revision_cells 0
foreach inst [$block getInsts] {
    if {[string match u_register_file.u_revision.* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr revision_cells
    }
}
if {$revision_cells != 8} {
    error "floorplan: $revision_cells revision cells in the netlist, not 8"
}

# ============================================================================
# Outline
# ============================================================================
# The outline is the one fixed at RTL freeze, whatever the netlist's size
initialize_floorplan -site unithd \
    -die_area  $::env(DIE_AREA) \
    -core_area $::env(CORE_AREA)
make_tracks

set core     [$block getCoreArea]
set core_x0  [expr {[$core xMin] / double($dbu)}]
set core_y0  [expr {[$core yMin] / double($dbu)}]
set core_x1  [expr {[$core xMax] / double($dbu)}]
set core_y1  [expr {[$core yMax] / double($dbu)}]
set core_w   [expr {$core_x1 - $core_x0}]
puts [format "floorplan: core %.2f x %.2f um at (%.2f, %.2f)" $core_w [expr {$core_y1 - $core_y0}] $core_x0 $core_y0]

# ============================================================================
# Macros
# ============================================================================
# Each memory wrapper holds one macro, found by its master and wrapper name
set macros [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[string match *32x512* [$master getName]]} {
        error "floorplan: [$inst getName] is a withdrawn 512x32 macro"
    }
    if {![regexp {^(u_[a-z]+_mem[0-9]?)\.} [$inst getName] -> wrapper]} {
        error "floorplan: macro [$inst getName] sits in no known wrapper"
    }
    dict set macros $wrapper $inst
}

# Columns west to east, upper row in MX and lower row in R0, so that the read
# port of every macro faces the middle channel
set upper_row {u_est_mem0 u_est_mem1 u_deint_mem0 u_deint_mem1 u_surv_mem}
set lower_row {u_fft_mem0 u_fft_mem1 u_deint_mem2 u_deint_mem3 u_rs_mem}
if {[lsort [dict keys $macros]] ne [lsort [concat $upper_row $lower_row]]} {
    error "floorplan: macros found: [lsort [dict keys $macros]]"
}

proc macro_width {inst} {
    expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc macro_height {inst} {
    expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Top edges sit 1 um above a multiple of 6.9 um, where SRAM pins route cleanly
proc top_edge_below {limit} {
    expr {floor(($limit - 1.0) / 6.9) * 6.9 + 1.0}
}

# The outer columns stand 30 um inside the core edge. The strip left beside
# them holds rows of 20 um outside the halo, wide enough for taps, where the
# drivers of the macro pins on the outer edges are placed.
set edge_inset 30.0
set macro_w [macro_width [dict get $macros u_est_mem0]]
set gap     [expr {($core_w - 2 * $edge_inset - 5 * $macro_w) / 4.0}]
if {$gap < 60.0} {
    error "floorplan: macro gap [format %.1f $gap] um is below 60 um"
}
set column_x {}
for {set column 0} {$column < 5} {incr column} {
    set x [expr {$core_x0 + $edge_inset + $column * ($macro_w + $gap)}]
    lappend column_x [expr {$core_x0 + round(($x - $core_x0) / 0.46) * 0.46}]
}

set north_channel  60.0
set middle_channel 240.0

set upper_top    [top_edge_below [expr {$core_y1 - $north_channel}]]
set upper_bottom [expr {$upper_top - [macro_height [dict get $macros u_est_mem0]]}]
set lower_top    [top_edge_below [expr {$upper_bottom - $middle_channel}]]

foreach name $upper_row x $column_x {
    set inst [dict get $macros $name]
    set y [expr {$upper_top - [macro_height $inst]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX -exact
}
foreach name $lower_row x $column_x {
    set inst [dict get $macros $name]
    if {$name eq "u_rs_mem"} {
        set x [expr {$core_x0 + round(($core_x1 - $edge_inset - [macro_width $inst] - $core_x0) / 0.46) * 0.46}]
    }
    set y [expr {$lower_top - [macro_height $inst]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}
foreach inst [dict values $macros] {
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "floorplan: %-22s %-3s (%8.2f, %8.2f) - (%8.2f, %8.2f)" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
require_legal_macros

# ============================================================================
# Rows, taps and end caps
# ============================================================================
set macro_halo 10.0
tapcell -distance 14 \
    -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -endcap_master  sky130_fd_sc_hd__decap_3 \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ============================================================================
# Placement blockages
# ============================================================================
# The gaps between macros of one row are routing channels into the middle
# channel. Soft blockages keep the placer from filling their mouths with logic
# while repair buffers may still go there.
proc soft_blockage {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

foreach row [list $upper_row $lower_row] {
    for {set column 0} {$column < 4} {incr column} {
        set west [[dict get $macros [lindex $row $column]] getBBox]
        set east [[dict get $macros [lindex $row [expr {$column + 1}]]] getBBox]
        set y0 [expr {max([$west yMin], [$east yMin]) / double($dbu)}]
        set y1 [expr {min([$west yMax], [$east yMax]) / double($dbu)}]
        soft_blockage [expr {[$west xMax] / double($dbu)}] $y0 [expr {[$east xMin] / double($dbu)}] $y1
    }
}

# ============================================================================
# Power grid
# ============================================================================
source flow/pdn.tcl

# ============================================================================
# Pins
# ============================================================================
# All pins sit on the south edge, each group below its logic: the front end
# under the FFT and input stage, the byte stream under the decoder output,
# AHB under the register file and bridge, test at the east end. Bit 0 of every
# bus is westmost.
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set front_end [concat fe_valid [bus fe_i 16] [bus fe_q 16] [bus fe_chan 2] [bus fe_type 2] fe_first fe_last fe_ready]
set clock_reset {clk rst_n}
set byte_stream [concat dec_ready dec_valid [bus dec_data 8] [bus dec_chan 2] dec_first dec_last [bus dec_status 4]]
set ahb [concat hclk hresetn hsel [bus haddr 12] [bus htrans 2] hwrite [bus hsize 3] hready \
    [bus hwdata 32] [bus hrdata 32] hreadyout hresp]
set test [concat scan_en test_mode [bus scan_in 8] [bus scan_out 8]]

# Pins alternate between met2 and met4 tracks. A met4 pin that would land on
# a met4 strap of the grid takes met2 instead.
proc on_met4_strap {x} {
    set first [expr {$::core_x0 + $::met4_offset}]
    set step  [expr {$::met4_width + $::met4_spacing}]
    set phase [expr {fmod($x - $first + 100.0 * $step, $step)}]
    set clear [expr {$::met4_width / 2.0 + 1.5}]
    expr {$phase < $clear || $phase > $step - $clear}
}

proc place_group {pins from to} {
    set count [llength $pins]
    set step  [expr {($to - $from) / double($count)}]
    set index 0
    foreach pin $pins {
        set x [expr {$from + ($index + 0.5) * $step}]
        set layer met2
        set pitch 0.46
        if {$index % 2 == 1 && ![on_met4_strap $x]} {
            set layer met4
            set pitch 0.92
        }
        set x [expr {(floor($x / $pitch) + 0.5) * $pitch}]
        place_pin -pin_name $pin -layer $layer -location [list $x 0.0] -pin_size {0.3 2.0} -force_to_die_boundary
        incr index
    }
}

place_group $front_end   [expr {$core_x0 + 0.02 * $core_w}]  [expr {$core_x0 + 0.36 * $core_w}]
place_group $clock_reset [expr {$core_x0 + 0.37 * $core_w}]  [expr {$core_x0 + 0.40 * $core_w}]
place_group $byte_stream [expr {$core_x0 + 0.41 * $core_w}]  [expr {$core_x0 + 0.56 * $core_w}]
place_group $ahb         [expr {$core_x0 + 0.57 * $core_w}]  [expr {$core_x0 + 0.91 * $core_w}]
place_group $test        [expr {$core_x0 + 0.92 * $core_w}]  [expr {$core_x0 + 0.985 * $core_w}]

# ============================================================================
# Scan flops
# ============================================================================
source flow/scan_swap.tcl

# ============================================================================
# Checks and results
# ============================================================================
global_connect
require_connected_supplies
report_design_area

write_db  $::env(FLOW_DIR)/floorplan.odb
write_def $::env(FLOW_DIR)/floorplan.def
