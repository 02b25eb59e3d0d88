# ============================================================================
# proof_netlist.tcl : placed netlist without scan outputs, for eqcheck
# ============================================================================

source flow/libraries.tcl
read_db $::env(PROOF_ODB)

set block [ord::get_db_block]

# The scan outputs exist only in the layout, so the proof leaves them out
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# ----------------------------------------------------------------------------
# Cells set aside by name
# ----------------------------------------------------------------------------
proc output_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Cells and ports that read an output of the cell
proc readers {inst} {
    set found {}
    foreach iterm [output_pins $inst] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {$other ne $iterm && [$other getSigType] ni {POWER GROUND}} {
                lappend found [[$other getInst] getName]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found "port [$bterm getName]"
        }
    }
    return $found
}

set patterns {}
if {[info exists ::env(PROOF_SET_ASIDE)]} {
    set patterns $::env(PROOF_SET_ASIDE)
}
set named [dict create]
foreach pattern $patterns {
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            dict set named [$inst getName] $pattern
            incr count
        }
    }
    if {$count == 0} {
        error "proof_netlist: no cell is named $pattern"
    }
}

# A named cell stays while anything outside the set reads it, so that a spare
# taken into a fix is proved with the logic around it
set aside $named
set changed 1
while {$changed} {
    set changed 0
    dict for {name pattern} $aside {
        foreach reader [readers [$block findInst $name]] {
            if {![dict exists $aside $reader]} {
                puts "proof_netlist: kept $name, which $reader reads"
                dict unset aside $name
                set changed 1
                break
            }
        }
    }
}

# Counted by pattern, and cells named in full together
set counts [dict create]
dict for {name pattern} $aside {
    if {![string match {*[*?[]*} $pattern]} {
        set pattern "in full"
    }
    dict incr counts $pattern
}
dict for {pattern count} $counts {
    puts "proof_netlist: set aside [format %4d $count] cells named $pattern"
}
dict for {name pattern} $aside {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
puts "proof_netlist: set aside [format %4d [dict size $aside]] cells in all"

# Cells that stay though nothing reads them
set unread 0
foreach inst [$block getInsts] {
    if {[llength [output_pins $inst]] > 0 && [llength [readers $inst]] == 0} {
        puts "proof_netlist: in the netlist, read by nothing: [$inst getName] ([[$inst getMaster] getName])"
        incr unread
    }
}
puts "proof_netlist: [format %4d $unread] cells in the netlist that nothing reads"

write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_3} $::env(PROOF_NETLIST)
