# ============================================================================
# pdn.tcl : met1 rails, met4 and met5 straps, SRAM supply joins
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# ----------------------------------------------------------------------------
# Strap geometry
# ----------------------------------------------------------------------------
# met4 straps alternate VPWR and VGND every 27.2 um, which leaves the met4
# tracks between them to the SRAM pins and the pin edge
set met4_width   1.6
set met4_pitch   54.4
set met4_spacing [expr {27.2 - $met4_width}]
set met4_offset  13.6

# met5 follows the chip grid: a VPWR and VGND pair every 27.2 um, the first
# VPWR centre 13.6 um above the south die edge
set met5_width   1.6
set met5_pitch   27.2
set met5_spacing [expr {13.6 - $met5_width}]
set met5_offset  [expr {13.6 - $core_y0}]
while {$met5_offset < 0.0} {
    set met5_offset [expr {$met5_offset + $met5_pitch}]
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Stripe offsets count from the core edge to the centre of the first strap
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch \
    -spacing $met4_spacing -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch \
    -spacing $met5_spacing -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The met5 straps pass over the macros and drop onto their met4 supply rings
define_pdn_grid -name sram -macro -voltage_domains CORE -starts_with POWER \
    -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} \
    -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
