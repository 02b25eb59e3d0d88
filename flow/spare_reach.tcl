# ============================================================================
# spare_reach.tcl : spare gate legs and endpoint slack at ss
# ============================================================================

source $::env(TECH_TCL)
source flow/checks.tcl

set reach_dir $::env(REACH_DIR)
set part      $::env(REACH_PART)
set spares    spare_group_

# A session holds one design: the final layout, or the test circuit
if {$part eq "layout"} {

# ============================================================================
# Final layout at ss_100C_1v60
# ============================================================================
read_liberty $lib_slow
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $::env(REACH_ODB)
set ::clock_tree_built 1

# The parasitics go in before the constraints, because the port delays take
# their reference register from the clock arrivals at the time they are read
set spef $::env(REACH_SPEF)
if {![file exists $spef] || [file size $spef] == 0} {
    error "reach: no parasitics in $spef"
}
with_output_to_variable messages { read_spef $spef }
puts $messages
if {[regexp -all -line {^\[(WARNING|ERROR) [A-Z]+-} $messages] > 0} {
    error "reach: warnings while reading $spef"
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "reach: no annotation report"
}
# The spare cells' outputs are open by design, so they are not counted
set spare_outputs [regexp -all -line {^\s+spare_group_\S+$} $annotation]
set unannotated [expr {$unannotated - $spare_outputs}]
set nets [llength [get_nets *]]
if {$unannotated > 0.02 * $nets} {
    error "reach: $unannotated of $nets nets have no parasitics"
}
puts "reach: $unannotated of $nets drivers without parasitics"

read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3

# ============================================================================
# Drivers of the register D pins
# ============================================================================
set block [ord::get_db_block]
set drivers [dict create]
set registers [dict create]
set out [open $reach_dir/registers.tsv w]
puts $out "register\tmaster\tdriver\tdriver_pin"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__s?df} $master] || [string match $spares* [$inst getName]]} continue
    dict incr registers $master
    set driver {port port}
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
        }
    }
    dict incr drivers $driver
    puts $out "[$inst getName]\t$master\t[join $driver \t]"
}
close $out
set out [open $reach_dir/drivers.tsv w]
puts $out "role\tmaster\tpin\tcount"
dict for {master count} $registers {
    puts $out "register\t$master\tQ\t$count"
}
dict for {driver count} $drivers {
    puts $out "d_driver\t[join $driver \t]\t$count"
}
close $out

# ============================================================================
# Endpoint slack
# ============================================================================
set out [open $reach_dir/endpoints.tsv w]
puts $out "endpoint\tmaster\tpin\tslack"
foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set master port
        set pin_name $name
    } else {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set pin_name [get_property [get_property $pin liberty_port] name]
    }
    puts $out "$name\t$master\t$pin_name\t[get_property $pin slack_max]"
}
close $out
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3 > $reach_dir/worst_setup.rpt

} else {

# ============================================================================
# Test circuit of single legs and whole fixes
# ============================================================================
# Every case stands in its own row of a made-up block, and every cell takes
# its free inputs from a port of its own beside it, so that only the legs
# carry wire
read_lef $tech_lef
read_lef $cell_lef
read_liberty $lib_slow

set lib     sky130_fd_sc_hd__
set lengths {}
for {set length 10} {$length <= 600} {incr length 10} {
    lappend lengths $length
}
set fix_lengths {50 100 150 200 250}
set spare_outputs {inv_2 Y nand2_2 Y nor2_2 Y a21oi_2 Y o21ai_2 Y mux2_2 X xor2_2 X buf_4 X dfrtp_2 Q}
set fix_gates {inv_2 Y nand2_2 Y nor2_2 Y a21oi_2 Y o21ai_2 Y mux2_2 X xor2_2 X}

# A cell whose free inputs share one port at the cell, and whose clock pin
# takes the clock. The anchor pin lands at x in the case's row.
set cells {}
set ports {}
set row 0
set pitch 10.0
proc add_cell {name master connections anchor x} {
    global cells ports row pitch lib
    foreach pin [get_lib_pins $lib$master/*] {
        set pin_name [get_name $pin]
        if {[get_property $pin direction] ne "input" || [dict exists $connections $pin_name]} continue
        if {[get_property $pin is_clock]} {
            dict set connections $pin_name clk
        } else {
            dict set connections $pin_name ${name}_port
            dict set ports ${name}_port 1
        }
    }
    lappend cells [list $name $lib$master $connections $anchor $x [expr {$row * $pitch + 20.0}]]
}
proc inputs {master} {
    global lib
    lmap pin [get_lib_pins $lib$master/*] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
        get_name $pin
    }
}

# Register masters and the drivers of their D pins, most common first. The
# whole fixes take the registers and the commonest drivers only.
set drivers {}
set table [open $reach_dir/drivers.tsv]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] role master pin count
    if {![string match $lib* $master]} continue
    set master [string map [list $lib {}] $master]
    if {[llength [inputs $master]] == 0} continue
    lappend drivers [list $role $master $pin $count]
}
close $table
set out_drivers {}
set fix_drivers {}
set common 0
foreach entry [lsort -integer -decreasing -index 3 $drivers] {
    lassign $entry role master pin count
    if {[list $master $pin] in $out_drivers} continue
    lappend out_drivers [list $master $pin]
    if {$role eq "register" || [incr common] <= $::env(REACH_FIX_DRIVERS)} {
        lappend fix_drivers [list $master $pin]
    }
}

# Single legs of the spares: a driver, L um of wire and one D pin
set legs {}
foreach {master pin} $spare_outputs {
    foreach length $lengths {
        set case leg$row
        add_cell ${case}_drive $master [dict create $pin ${case}_leg] $pin 20.0
        add_cell ${case}_load sdfxtp_1 [dict create D ${case}_leg] D [expr {20.0 + $length}]
        lappend legs [list $case $master $pin $length]
        incr row
    }
}

# Out legs: the register side keeps its own D pin 10 um away and gains a leg
# of L um to the group. The leg ends at the xor2_2 A pin, the largest input
# of the spare gates.
set out_legs {}
foreach {master pin} [join $out_drivers] {
    foreach length [concat 0 $lengths] {
        set case out$row
        add_cell ${case}_drive $master [dict create $pin ${case}_net] $pin 20.0
        add_cell ${case}_own sdfxtp_1 [dict create D ${case}_net] D 30.0
        if {$length > 0} {
            add_cell ${case}_group xor2_2 [dict create A ${case}_net] A [expr {20.0 + $length}]
        }
        lappend out_legs [list $case $master $pin $length]
        incr row
    }
}

# Whole fixes: the register side drives L um to the group, where one input
# of the spare gate takes the leg directly or through a buf_4, and the gate
# drives L um back to the D pin directly or through a buf_4. The first case
# of each driver is the path before the fix, with the D pin 10 um away.
set fixes {}
foreach {driver driver_pin} [join $fix_drivers] {
    set case fix$row
    add_cell ${case}_drive $driver [dict create $driver_pin ${case}_back] $driver_pin 20.0
    add_cell ${case}_end sdfxtp_1 [dict create D ${case}_back] D 30.0
    lappend fixes [list $case $driver $driver_pin none none none 0 none]
    incr row
    foreach {gate gate_pin} $fix_gates {
        foreach gate_input [inputs $gate] {
            foreach length $fix_lengths {
                foreach input {direct buffer} {
                    foreach return {direct buffer} {
                        set case fix$row
                        set x [expr {20.0 + $length}]
                        add_cell ${case}_drive $driver [dict create $driver_pin ${case}_out] $driver_pin 20.0
                        set gate_in ${case}_out
                        if {$input eq "buffer"} {
                            set gate_in ${case}_gate_in
                            add_cell ${case}_in_buffer buf_4 [dict create A ${case}_out X $gate_in] A $x
                            set x [expr {$x + 5.0}]
                        }
                        set gate_out ${case}_back
                        if {$return eq "buffer"} {
                            set gate_out ${case}_gate_out
                        }
                        add_cell ${case}_gate $gate [dict create $gate_input $gate_in $gate_pin $gate_out] $gate_pin $x
                        if {$return eq "buffer"} {
                            set x [expr {$x + 5.0}]
                            add_cell ${case}_out_buffer buf_4 [dict create A $gate_out X ${case}_back] X $x
                        }
                        add_cell ${case}_end sdfxtp_1 [dict create D ${case}_back] D [expr {$x - $length}]
                        lappend fixes [list $case $driver $driver_pin $gate $gate_input $input $length $return]
                        incr row
                    }
                }
            }
        }
    }
}

# ============================================================================
# Netlist, rows and placement
# ============================================================================
set netlist $reach_dir/cells.v
set nets {}
foreach cell $cells {
    foreach net [dict values [lindex $cell 2]] {
        dict set nets $net 1
    }
}
set port_names [concat clk [dict keys $ports]]
set out [open $netlist w]
puts $out "module spare_reach ([join $port_names {, }]);"
foreach port $port_names {
    puts $out "  input $port;"
    dict unset nets $port
}
foreach net [dict keys $nets] {
    puts $out "  wire $net;"
}
foreach cell $cells {
    lassign $cell name master connections
    set pins [lmap {pin net} $connections { format ".%s(%s)" $pin $net }]
    puts $out "  $master $name ([join $pins {, }]);"
}
puts $out "endmodule"
close $out
read_verilog $netlist
link_design spare_reach

set height [expr {$row * $pitch + 40.0}]
initialize_floorplan -die_area [list 0 0 700 $height] -core_area [list 10.12 10.88 690 [expr {$height - 10}]] -site unithd
make_tracks

# Each cell is placed so that its anchor pin lies at the given point, which
# makes the wire of a leg exactly L um long
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc pin_offset {master pin} {
    global units
    set box [[[[ord::get_db] findMaster $master] findMTerm $pin] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}
set port_points {}
foreach cell $cells {
    lassign $cell name master connections anchor x y
    lassign [pin_offset $master $anchor] dx dy
    set left [expr {$x - $dx}]
    set bottom [expr {$y - $dy}]
    place_inst -name $name -location [list [format %.3f $left] [format %.3f $bottom]]
    dict for {pin net} $connections {
        if {[dict exists $ports $net] && ![dict exists $port_points $net]} {
            lassign [pin_offset $master $pin] px py
            dict set port_points $net [list [expr {$left + $px}] [expr {$bottom + $py}]]
        }
    }
}

# The cells of a case may overlap, and the pin placer warns of every port on
# another cell's metal, which the estimates ignore
suppress_message PPL 217
dict for {port point} $port_points {
    place_pin -pin_name $port -layer met2 -location $point
}
place_pin -pin_name clk -layer met2 -location {5 5}

# ============================================================================
# Wires, clock and inputs
# ============================================================================
source flow/wire_rc.tcl
estimate_parasitics -placement -spef_file $reach_dir/cells.spef

set input_slew $::env(REACH_INPUT_SLEW)
create_clock -name clk -period 12.82 [get_ports clk]
set_clock_transition $input_slew [get_clocks clk]
set_input_delay 0.0 -clock clk [all_inputs -no_clocks]
set_input_transition $input_slew [all_inputs]
set_max_transition 0.5 [current_design]

# ============================================================================
# Legs
# ============================================================================
# Slew at the far pin and delay from the worst input to it, without derates
proc pin_figures {pin} {
    set pin [get_pins $pin]
    list [format %.4f [get_property $pin slew_max]] [format %.4f [get_property $pin arrival_max]]
}
with_output_to_variable limits { report_check_types -max_capacitance -violators }
set over_cap {}
foreach line [split $limits \n] {
    if {[regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> inst pin]} {
        lappend over_cap $inst
    }
}
set out [open $reach_dir/legs.tsv w]
puts $out "master\tpin\tlength\tslew_driver\tslew_far\tdelay\tcap_limit"
foreach leg $legs {
    lassign $leg case master pin length
    lassign [pin_figures ${case}_load/D] slew_far arrival
    lassign [pin_figures ${case}_drive/$pin] slew_driver
    set cap_limit [expr {"${case}_drive" in $over_cap ? "over" : "ok"}]
    puts $out "$master\t$pin\t$length\t$slew_driver\t$slew_far\t$arrival\t$cap_limit"
}
close $out

set out [open $reach_dir/out_legs.tsv w]
puts $out "master\tpin\tlength\tslew_far\tslew_own\tarrival_own\tcap_limit"
foreach leg $out_legs {
    lassign $leg case master pin length
    lassign [pin_figures ${case}_own/D] slew_own arrival_own
    set slew_far $slew_own
    if {$length > 0} {
        lassign [pin_figures ${case}_group/A] slew_far
    }
    set cap_limit [expr {"${case}_drive" in $over_cap ? "over" : "ok"}]
    puts $out "$master\t$pin\t$length\t$slew_far\t$slew_own\t$arrival_own\t$cap_limit"
}
close $out

# ============================================================================
# Whole fixes
# ============================================================================
# The fixes are timed with the constraints' 5% derates, as the endpoint
# slack of the layout is
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set out [open $reach_dir/fixes.tsv w]
puts $out "driver\tdriver_pin\tgate\tgate_input\tinput\tlength\treturn\tslack\tworst_slew\tcap_limit"
foreach fix $fixes {
    lassign $fix case driver driver_pin gate gate_input input length return
    set worst 0.0
    set cap_limit ok
    foreach inst [get_cells ${case}_*] {
        if {[get_full_name $inst] in $over_cap} { set cap_limit over }
    }
    foreach net [get_nets ${case}_*] {
        if {[string match *_port [get_full_name $net]]} continue
        foreach pin [get_pins -of_objects $net] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    set slack [format %.4f [get_property [get_pins ${case}_end/D] slack_max]]
    puts $out "$driver\t$driver_pin\t$gate\t$gate_input\t$input\t$length\t$return\t$slack\t[format %.4f $worst]\t$cap_limit"
}
close $out
}
