# ============================================================================
# drivers.tcl : port buffers, port registers and SRAM pin drivers
# ============================================================================

source flow/libraries.tcl
source flow/checks.tcl

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/placed.odb
read_constraints $::env(SDC_FUNC)

source flow/wire_rc.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc is_buffer {inst} {
    regexp {^sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv|bufinv)_[0-9]+$} [[$inst getMaster] getName]
}
proc is_register {inst} {
    string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]
}

# ============================================================================
# Port buffers
# ============================================================================
# Every switching port meets a buffer first, so that the block's ports see
# one known cell. Clock ports get theirs from the clock tree.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# test_mode is under case analysis, which buffer_ports skips. scan_en has the
# root of its own tree beside the pin.
set test_mode [[$block findBTerm test_mode] getNet]
set test_loads [lmap iterm [$test_mode getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $test_loads \
    -buffer_name test_mode_buffer -net_name test_mode_buffered

# ============================================================================
# Tie cells
# ============================================================================
# Every constant input gets a tie cell of its own beside it. The timer holds
# a tie net constant and never repairs its slew, so a shared tie with long
# wires would keep a slew that sign-off still judges.
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO

# ============================================================================
# Port registers
# ============================================================================
# The first register of every input and the last register of every output
# are moved beside the pin, with the buffers between them. Registers are
# found through buffers and inverters only. The handshake responses, whose
# registers decode several pins, stay where placement put them.
set skipped_ports {clk hclk rst_n hresetn scan_en test_mode}

proc port_cells {bterm} {
    set cells {}
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$bterm getIoType] eq "INPUT" && ![$iterm isInputSignal]} continue
            if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
            if {[is_register $inst]} {
                lappend cells $inst
            } elseif {[is_buffer $inst]} {
                lappend cells $inst
                foreach other [$inst getITerms] {
                    if {[$other getSigType] in {POWER GROUND}} continue
                    if {[$other isOutputSignal] == [$iterm isOutputSignal]} continue
                    if {[$other getNet] ne "NULL"} { lappend nets [$other getNet] }
                }
            }
        }
    }
    return $cells
}

set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $skipped_ports || [$bterm getSigType] in {POWER GROUND}} continue
    set cells [port_cells $bterm]
    set registers [llength [lsearch -all [lmap inst $cells {is_register $inst}] 1]]
    if {$registers == 0 || $registers > $::env(PORT_REGISTERS_MAX)} {
        puts "drivers: [$bterm getName] keeps its $registers registers in place"
        set cells [lmap inst $cells {expr {[is_register $inst] ? [continue] : $inst}}]
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[$core yMin] + round(3.0 * $dbu)}]
    foreach inst $cells {
        if {[$inst isFixed]} continue
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
}
puts "drivers: $moved port registers and buffers moved beside their pins"

# ============================================================================
# SRAM pin drivers
# ============================================================================
# The address, mask and select pins of the macros switch at their own slew
# limit only if driven from close by, so each gets a driver of its own just
# outside the macro halo, on the side of its pin. Pins tied to a constant
# need none.
set driver_cell $::env(SRAM_DRIVER)
set driver_gap  [expr {round(12.5 * $dbu)}]
set driven 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(addr0|addr1|wmask0|csb0|csb1|web0)} $pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match *conb* [[[$other getInst] getMaster] getName]]} { set tied 1 }
        }
        if {$tied} continue

        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {$x - [$box xMin] < $dbu} {
            set x [expr {[$box xMin] - $driver_gap}]
        } elseif {[$box xMax] - $x < $dbu} {
            set x [expr {[$box xMax] + $driver_gap}]
        } elseif {$y - [$box yMin] < $dbu} {
            set y [expr {[$box yMin] - $driver_gap}]
        } else {
            set y [expr {[$box yMax] + $driver_gap}]
        }
        set driver [insert_buffer -buffer_cell $driver_cell -load_pins [list "[$inst getName]/$pin"] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name sram_driver -net_name sram_pin]
        set_dont_touch $driver
        incr driven
    }
}
puts "drivers: $driven SRAM pins driven by $driver_cell"

# ============================================================================
# Legal placement
# ============================================================================
global_connect
set_placement_padding -masters $::env(NPC_PADDED) -left 1 -right 1
detailed_placement
check_placement -verbose
require_connected_supplies

write_db  $flow_dir/drivers.odb
write_def $flow_dir/drivers.def
