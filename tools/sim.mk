# ============================================================================
# sim.mk : command line of the four-state simulator
# ============================================================================

# Arguments: top, seed, sources, library files, defines, plusargs
FOUR_STATE_SIM = poppy sim --top $(1) --seed $(2) --threads 1 --build-threads 2 \
                 --timescale 1ns/1ps $(addprefix -D,$(5)) $(addprefix -v ,$(4)) $(3) $(6)
