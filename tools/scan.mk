# ============================================================================
# scan.mk : netlist writer and simulator of the scan shift check
# ============================================================================

# Layout session that writes the netlist, on two threads
SCAN_LAYOUT_RUN := laypnr -exit -no_init -threads 2

# Four-state gate-level run from X, with the cell models' timing off
# Arguments: top, sources, library files, defines, plusargs
SCAN_SIM = poppy sim --top $(1) --seed 1 --threads 1 --build-threads 2 --timescale 1ns/1ps \
           -nospecify $(addprefix -D,$(4)) $(addprefix -v ,$(3)) $(2) $(5)
