# ============================================================================
# tools.mk : synthesis, layout and proof tools of the flow
# ============================================================================

# Synthesis script, with its settings in the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN    := gatesyn $(SYNTH_SCRIPT)

# Layout scripts in a batch session, and the repairs that the layout tool
# gives by options of its own
LAYOUT_RUN   := laypnr -exit -no_init -threads $(THREADS)
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

# Equivalence of the placed netlist and the RTL, also as make eqcheck
PROOF_FILES   := tools/eqcheck.sh tools/proof_netlist.tcl
PROOF_RUN     := sh tools/eqcheck.sh
# Passes a proof only when every compare point is decided
PROOF_VERDICT := python3 tools/proof_verdict.py

.PHONY: eqcheck
eqcheck: equivalence
