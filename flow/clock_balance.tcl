# ============================================================================
# clock_balance.tcl : clk arrival spread and delay of early leaves
# ============================================================================

# The tree builder balances the branches behind the clock gates against the
# free ones only coarsely, and routing widens what it leaves (0.23 ns placed,
# 0.45 ns extracted). On the extracted layout, a leaf net whose flops arrive
# well before the mean gets one large buffer after its driver, which delays
# it by about one stage.

# Late arrivals at the clk flops, by leaf net, at the slow corner
proc clock_leaves {} {
    set leaves [dict create]
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match sky130_sram_* [get_property $cell ref_name]]} continue
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [get_property $pin arrival_max_rise]
    }
    return $leaves
}

proc clock_spread {leaves} {
    set times [concat {*}[dict values $leaves]]
    list [tcl::mathfunc::min {*}$times] \
         [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
         [tcl::mathfunc::max {*}$times]
}

proc balance_clock {leaves window} {
    lassign [clock_spread $leaves] earliest mean latest
    set delayed 0
    dict for {net times} $leaves {
        set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        if {$leaf_mean >= $mean - $window} continue
        insert_buffer -net $net -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
            -buffer_name clk_balance -net_name clk_balance
        incr delayed
    }
    puts [format "clock balance: %d leaf nets before %.3f ns delayed (clk %.3f to %.3f ns, mean %.3f ns)" \
              $delayed [expr {$mean - $window}] $earliest $latest $mean]
    return $delayed
}
