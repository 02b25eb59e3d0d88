# ============================================================================
# settings.mk : flow settings by stage
# ============================================================================

DESIGN_TOP := plcrx_lane
THREADS    := 8
BUILD      := build/flow

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------
PDK_ROOT ?= /opt/pdk
TECH_DIR := $(BUILD)/tech
TECH_TCL := $(TECH_DIR)/tech.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SDC_FUNC  := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/lane.sdc
SYNTH_DIR := $(BUILD)/synth
NETLIST   := $(SYNTH_DIR)/$(DESIGN_TOP).v

# Flops other than dfxtp, dfrtp and dfstp have no scan twin that the scan
# swap uses, and the clock gates come only from the clock_gate wrapper
DONT_USE := sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* \
            sky130_fd_sc_hd__macro_sparecell \
            sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dfrbp_* \
            sky130_fd_sc_hd__dfrtn_* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfxbp_* \
            sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__edfxtp_* \
            sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlclkp_* \
            sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einvn_* sky130_fd_sc_hd__einvp_*

# A stage deeper than this many cells fails synthesis: at about 0.3 ns a level
# at ss_100C_1v60, 30 levels leave the wires and clock skew of a placed path
# inside the 10.8 ns that section 15 of the specification derives
MAX_LOGIC_LEVELS := 30

# Scan flops come from the scan swap and delay cells from hold repair, so
# synthesis uses neither
DONT_USE_SYNTH := $(DONT_USE) sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* \
                  sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline was sized so that 45% of the core held the synthesized cells and
# macros, at 1.5:1 with the long edge south, and is fixed since the RTL freeze.
# The die and core corners are in um, the core on the unithd row and site grid.
CORE_UTILIZATION := 45
CORE_ASPECT      := 0.6667
DIE_AREA         := 0 0 2783.005 1862.095
CORE_AREA        := 10.12 10.88 2772.88 1849.60

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Cells take about 12% of the room beside the macros. At 0.45 the clusters
# spread along the middle channel and the south region with no overflow.
PLACE_DENSITY := 0.45
PLACE_SEED    := 1
# conb_1 and and2_0 beside some cells break the npc.2 spacing rule, so every
# legalization keeps a free site on each side of them
NPC_PADDED    := sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0

# ----------------------------------------------------------------------------
# Port registers and SRAM pin drivers
# ----------------------------------------------------------------------------
# A port whose cone holds more registers than this is an enable or a decode,
# and its registers stay where placement put them
PORT_REGISTERS_MAX := 4
SRAM_DRIVER        := sky130_fd_sc_hd__buf_8

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# A fix that taps an x1 register output needs its spare group within 100 um,
# and a tap of x2 or stronger within 250 um (section 18.4 of the
# specification). The final layout must keep these shares of the registers,
# in percent, within each distance of a group's centre. The x1 share allows
# for the few registers that timing repair moves far after the groups are
# placed.
SPARE_X1_RADIUS    := 100
SPARE_X1_SHARE     := 99.9
SPARE_X2_RADIUS    := 250
SPARE_X2_SHARE     := 100.0
# The groups are planned at a smaller radius, from candidate centres on a
# grid, in um. The margin covers their legalization, which moves a group's
# centre by up to 5 um, and the moves of the registers in the tree and repair
# stages.
SPARE_GROUP_RADIUS := 75
SPARE_GROUP_GRID   := 25

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------
CTS_MAX_SKEW        := 0.2
CTS_BUFFER_DISTANCE := 1000
# Leaf slew at the slow corner, in ns
CTS_MAX_SLEW        := 0.18
# A clock gate serves at most this many registers within this span, in um.
# Above the largest group (2,228 flops) and the die, so that every gate stays
# one cell at the centre of its registers: a copy for each local group puts
# the tree between the copies on the free-running clock, which cost 1.5 mW of
# logic power on the workload against 0.2 ns of mean insertion.
CLOCK_GATE_MAX_REGISTERS := 3000
CLOCK_GATE_MAX_SPAN      := 3000
# The gated branches are built first with this skew bound, and each is
# padded right behind its gate to the deepest branch of its clock, in stages
# of this cell, which take about this long at ss_100C_1v60 on a short wire.
# A branch is corrected by a stage where it misses by more than the
# tolerance, in ns.
CTS_GATED_SKEW      := 0.35
CLOCK_PAD_CELL      := sky130_fd_sc_hd__clkbuf_2
CLOCK_PAD_STEP      := 0.17
CLOCK_PAD_TOLERANCE := 0.12
# A pad or macro chain stage whose output slew passes this, in ns at
# ss_100C_1v60, becomes this cell
CLOCK_PAD_FAR_CELL  := sky130_fd_sc_hd__clkbuf_8
CLOCK_PAD_SLEW      := 0.3
# The macros' clock pins hang on the nearest gate's clock net through delay
# cells of about this delay at ss_100C_1v60, in ns, between two buffers
CLOCK_MACRO_CELL       := sky130_fd_sc_hd__clkbuf_4
CLOCK_MACRO_DELAY_CELL := sky130_fd_sc_hd__clkdlybuf4s50_1
CLOCK_MACRO_DELAY_STEP := 1.0
# A chain that arrives late takes the next of these in place of its last
# delay cell, and drops it after the last
CLOCK_MACRO_SHORTER_CELLS := sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s18_1
# A gate whose enable has less setup slack than this, in ns, once the tree
# stands takes pad stages ahead of its clock pin
CLOCK_GATE_ENABLE_MARGIN := 0.3
HOLD_MARGIN         := 0.05
# Percent of the slew and load limits kept for what extraction adds to the
# placement and global route estimates
SLEW_MARGIN         := 20
CAP_MARGIN          := 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
GRT_ADJUST_MET1  := 0.1
GRT_ADJUST_UPPER := 0.0
# Detailed routing starts only within this setup miss, in ns
GRT_MAX_MISS     := 0.15

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Repair rounds on the extracted layout, and the setup slack that a round aims
# for above 0, in ns. The margin covers the wires that a round lays again and
# leaves sign-off's setup goal of 0.15 ns, since the repair changes only the
# cells of paths under it.
ECO_ROUNDS       := 3
ECO_SETUP_MARGIN := 0.30
# Spread of the clk arrivals at ss_100C_1v60 above which a round balances the
# leaves, and how far after the mean a gate's flops count as late, in ns
CLOCK_SKEW_TARGET    := 0.28
CLOCK_BALANCE_WINDOW := 0.15

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Rounds of the antenna check, and the diodes that each round puts beside a
# gate on a violating net
ANTENNA_ROUNDS := 5
ANTENNA_DIODES := 2

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The Python that carries the klayout module
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
