# ============================================================================
# scan_swap.tcl : replace every flop with its scan twin
# ============================================================================

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    error "scan: no scan_en net"
}

# Synthesis uses only these three flops, so each has one scan twin
set twins {
    sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp
    sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp
    sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(sky130_fd_sc_hd__d[a-z]+)_([0-9]+)$} [$master getName] -> kind size]} continue
    if {![dict exists $twins $kind]} {
        if {[regexp {^sky130_fd_sc_hd__(df|edf|dl[rx])} [$master getName]]} {
            error "scan: [$inst getName] is a [$master getName], which has no scan twin"
        }
        continue
    }
    set twin [$db findMaster "[dict get $twins $kind]_$size"]

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }

    # Each flop shifts its own output until the chains are stitched
    [$scan_flop findITerm SCE] connect $scan_en
    if {![dict exists $pins Q]} {
        dict set pins Q [odb::dbNet_create $block "${name}_scan_q"]
        [$scan_flop findITerm Q] connect [dict get $pins Q]
    }
    [$scan_flop findITerm SCD] connect [dict get $pins Q]
    incr swapped
}
puts "scan: $swapped flops replaced by scan flops"
