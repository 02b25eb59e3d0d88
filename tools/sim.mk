# ============================================================================
# sim.mk : command line of the four-state simulator
# ============================================================================

# Arguments: top, seed, sources, library files, defines (NAME=VALUE, quoted
# one by one for values such as 8'h13), plusargs
FOUR_STATE_SIM = poppy sim --top $(1) --seed $(2) --threads 1 --build-threads 2 \
                 --timescale 1ns/1ps $(foreach define,$(5),"-D$(define)") $(addprefix -v ,$(4)) $(3) $(6)
