# ============================================================================
# clock_balance.tcl : clk arrival spread and leaf balance
# ============================================================================

# The tree builder balances the branches behind the clock gates against the
# free ones only coarsely, and routing widens what it leaves. Its estimate
# misses the extracted arrivals by 0.2 to 0.5 ns, more on long sparse nets,
# so the ECO rounds balance the leaves again on the extracted layout.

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

# The gate behind a leaf net, through the buffers and inverters below it
proc leaf_gate {net} {
    set db_net [[ord::get_db_block] findNet $net]
    for {set step 0} {$step < 32 && $db_net ne "NULL"} {incr step} {
        set driver [$db_net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
            return $inst
        }
        if {![string match sky130_fd_sc_hd__clk* $master]} break
        set db_net [[$inst findITerm A] getNet]
    }
    return NULL
}

# A clock gate whose flops arrive later than the mean by more than the window
# takes its clock from another net that feeds clock gates nearby, the one
# whose arrival brings its flops nearest the mean, if that is nearer than
# now. Every net gains at most one gate a round, since each gate slows the
# others on its net. Every leaf net that is then still earlier than the
# latest by more than the skew target gets one large buffer after its driver,
# which delays it by about one stage, unless that would make it the latest.
# Returns the nets whose wires must be laid again.
proc balance_clock {leaves target window} {
    lassign [clock_spread $leaves] earliest mean latest

    # Late gates and the leaves behind them
    set members [dict create]
    set late [dict create]
    dict for {net times} $leaves {
        set gate [leaf_gate $net]
        if {$gate eq "NULL"} continue
        dict lappend members $gate $net
        set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set offset [expr {$leaf_mean - $mean}]
        if {$offset > $window &&
            (![dict exists $late $gate] || [dict get $late $gate] < $offset)} {
            dict set late $gate $offset
        }
    }
    # Nets that feed clock gates, with their arrival and gate places
    set taps [dict create]
    foreach gate [dict keys $members] {
        set net [[$gate findITerm CLK] getNet]
        set arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
        dict lappend taps $net [list $arrival {*}[$gate getLocation]]
    }
    # A new tap within this many um of one of the net's gates
    set reach [expr {150 * [[ord::get_db_block] getDbUnitsPerMicron]}]

    set rewired {}
    set moved {}
    set used {}
    foreach gate [dict keys $late] {
        set clock_pin [$gate findITerm CLK]
        set feed [$clock_pin getNet]
        set now [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
        set want [expr {$now - [dict get $late $gate]}]
        lassign [$gate getLocation] x y
        set best $feed
        set best_error [expr {abs($now - $want)}]
        dict for {net places} $taps {
            if {$net eq $feed || $net in $used} continue
            set near 0
            set arrivals {}
            foreach place $places {
                lassign $place arrival tap_x tap_y
                lappend arrivals $arrival
                if {abs($tap_x - $x) + abs($tap_y - $y) <= $reach} { set near 1 }
            }
            if {!$near} continue
            set error [expr {abs([tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $want)}]
            if {$error < $best_error - 0.05} {
                set best $net
                set best_error $error
            }
        }
        if {$best eq $feed} continue
        $clock_pin disconnect
        $clock_pin connect $best
        lappend used $best
        lappend rewired [$feed getName] [$best getName]
        lappend moved {*}[dict get $members $gate]
    }
    # Early leaves against the latest that stays
    set kept [dict remove $leaves {*}$moved]
    set latest [lindex [clock_spread $kept] 2]
    set bound [expr {$latest - $target}]

    # A gate whose leaves are all early takes pad stages right behind it,
    # where they switch only while it is enabled, in place of a large buffer
    # on each leaf. The stages stop where the next would put its latest leaf
    # past the latest arrival.
    set branches [dict create]
    dict for {net times} $kept {
        set gate [leaf_gate $net]
        if {$gate ne "NULL"} { dict lappend branches $gate $net }
    }
    set padded 0
    set padded_gates 0
    set pad_nets {}
    dict for {gate nets} $branches {
        if {[llength [dict get $members $gate]] != [llength $nets]} continue
        set means [lmap net $nets {
            set times [dict get $kept $net]
            expr {[tcl::mathop::+ {*}$times] / [llength $times]}
        }]
        if {[tcl::mathfunc::min {*}$means] >= $bound} continue
        set count [expr {int(ceil(($bound - [tcl::mathfunc::min {*}$means]) / $::env(CLOCK_PAD_STEP)))}]
        set stages 0
        for {set index 0} {$index < $count} {incr index} {
            begin_trial
            insert_buffer -net [[[$gate findITerm GCLK] getNet] getName] -buffer_cell $::env(CLOCK_PAD_CELL) \
                -buffer_name clk_pad -net_name clk_pad
            set last 0.0
            foreach net $nets {
                foreach pin [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
                    set last [expr {max($last, [get_property $pin arrival_max_rise])}]
                }
            }
            if {$last > $latest} {
                end_trial -undo
                break
            }
            end_trial -keep
            incr stages
        }
        if {$stages > 0} {
            incr padded $stages
            incr padded_gates
            lappend pad_nets [[[$gate findITerm GCLK] getNet] getName]
            set kept [dict remove $kept {*}$nets]
        }
    }
    puts "clock balance: $padded pad stages behind $padded_gates gates whose leaves were all early"
    set delayed 0
    set kept_back 0
    dict for {net times} $kept {
        set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        if {$leaf_mean >= $bound} continue
        set pins [get_pins -of_objects [get_nets $net] -filter "direction==input"]
        begin_trial
        insert_buffer -net $net -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
            -buffer_name clk_balance -net_name clk_balance
        set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
        if {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] > $latest} {
            end_trial -undo
            incr kept_back
        } else {
            end_trial -keep
            incr delayed
        }
    }
    set ::clock_balance_changes [expr {$delayed + $padded + [llength $rewired] / 2}]
    puts [format "clock balance: %d late gates on new taps, %d leaf nets before %.3f ns delayed, %d left as a stage would pass %.3f ns (clk from %.3f ns, mean %.3f ns)" \
              [expr {[llength $rewired] / 2}] $delayed $bound $kept_back $latest $earliest $mean]
    return [lsort -unique [concat $rewired $pad_nets]]
}
