# ============================================================================
# wire_rc.tcl : wire resistance and capacitance of the estimates
# ============================================================================

# The technology LEF gives each layer only its area and fringe capacitance
# to the substrate and its nominal sheet resistance, about half the
# capacitance and, at the slow corner, half the resistance that extraction
# finds. These values are fitted to the slow-corner extraction of a routed
# layout (scripts/timing_wire_rc.py), in kohm and pF per um. They serve the
# fast corner too, because per-corner values gave the global-route estimate
# several times the wire capacitance of the same values set for all corners.
set_layer_rc -layer met1 -resistance 1.66e-3 -capacitance 1.98e-4
set_layer_rc -layer met2 -resistance 1.66e-3 -capacitance 1.58e-4
set_layer_rc -layer met3 -resistance 2.33e-4 -capacitance 1.48e-4
set_layer_rc -layer met4 -resistance 2.33e-4 -capacitance 1.50e-4

# Placement has no layers or vias, so its wires take the mean of a whole
# routed net, vias included
set_wire_rc -signal -resistance 1.75e-3 -capacitance 1.77e-4
set_wire_rc -clock  -resistance 1.54e-3 -capacitance 1.69e-4
