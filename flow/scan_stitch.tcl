# ============================================================================
# scan_stitch.tcl : eight scan chains by location, scan_en tree
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

set clk_flops  [scan_flops clk]
set hclk_flops [scan_flops hclk]
set total [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] sky130_fd_sc_hd__sdf*]]
if {[llength $clk_flops] + [llength $hclk_flops] != $total} {
    error "scan: [llength $clk_flops] clk and [llength $hclk_flops] hclk flops, but $total scan flops"
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list $x $y $inst
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port
proc first_stage {inst} {
    regexp {(sync[^.]*)\.stage1\$} [$inst getName]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# clk flops are cut by height into seven bands of equal count. Each chain runs
# west through the lower half of its band and back east through the upper
# half, so that both its ends lie near the test pins in the south-east.
proc band_order {flops} {
    set places [lsort -integer -index 1 [lmap inst $flops {location $inst}]]
    set half   [expr {[llength $places] / 2}]
    set lower  [lsort -integer -decreasing -index 0 [lrange $places 0 [expr {$half - 1}]]]
    set upper  [lsort -integer -index 0 [lrange $places $half end]]
    set chain  [lmap place [concat $lower $upper] {lindex $place 2}]
    if {[first_stage [lindex $chain end]]} {
        set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
    }
    return $chain
}

set clk_chains 7
set by_height [lmap place [lsort -integer -index 1 [lmap inst $clk_flops {location $inst}]] {lindex $place 2}]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$chain * [llength $by_height] / $clk_chains}]
    set last  [expr {($chain + 1) * [llength $by_height] / $clk_chains - 1}]
    lappend chains [band_order [lrange $by_height $first $last]]
}
lappend chains [band_order $hclk_flops]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# The scan outputs are tied low by the RTL, through a port buffer
proc drive_port {port net} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set tie_net [[$driver findITerm A] getNet]
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $net
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
        return
    }
    error "scan: $port has no port buffer to drive"
}

set index 0
foreach chain $chains {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $chain {
        [$flop findITerm SCD] disconnect
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop]
    }
    drive_port "scan_out\[$index\]" $previous
    puts [format "scan: chain %d holds %d flops, from %s to %s" $index [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}

set lengths [lmap chain [lrange $chains 0 end-1] {llength $chain}]
set spread [expr {double([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 0.05} {
    error "scan: clk chains differ by [format %.1f [expr {100 * $spread}]]%"
}

# ----------------------------------------------------------------------------
# scan_en buffer tree
# ----------------------------------------------------------------------------
# scan_en reaches every scan flop and clock gate. The loads are grouped by
# tiles into leaf buffers, the leaves into branch buffers, and a root buffer
# beside the pin drives the branches.
proc buffer_by_tiles {net tile master prefix} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set size  [expr {round($tile * $dbu)}]
    set groups [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        dict lappend groups "[expr {$x / $size}],[expr {$y / $size}]" $iterm
    }
    set count 0
    dict for {tile_key loads} $groups {
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}_$count"]
        set branch [odb::dbNet_create $block "${prefix}_${count}_net"]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $buffer setPlacementStatus PLACED
        incr count
    }
    return $count
}

set scan_en [$block findNet scan_en]
set leaves   [buffer_by_tiles $scan_en 120.0 sky130_fd_sc_hd__buf_4  scan_en_leaf]
set branches [buffer_by_tiles $scan_en 600.0 sky130_fd_sc_hd__buf_8  scan_en_branch]
set roots    [buffer_by_tiles $scan_en 5000.0 sky130_fd_sc_hd__buf_16 scan_en_root]

set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set core    [$block getCoreArea]
[$block findInst scan_en_root_0] setLocation [$pin_box xMin] [expr {[$core yMin] + 2 * $dbu}]
puts "scan: scan_en tree of $roots root, $branches branch and $leaves leaf buffers"
