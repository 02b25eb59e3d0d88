============================================
Run 22: release bars of release 1.3, FAIL
============================================

``make signoff SIGNOFF_OPTIONS="--release -j 10"`` ran on a clean clone of
commit ed56426 with an empty build folder, in 79 minutes. It rebuilt release
1.0 for the frozen comparison, release 1.2's layout, whose final DEF has the
SHA-256 of ``runs/release_1_2_final_def.sha256``, the views of both layouts
and the revision ECO with kept register inputs, whose final DEF is byte for
byte that of run 21. Every part of the target passed but the ECO's sign-off.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 106 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS plcrx_lane: 33 passed; not applicable: levels
   ERROR equiv        5 of 6 items passed, 188 s
           error registers: 1 of 8954 registers' next states are undecided:
           u_rs_decoder.stage2_omega1[3] [open: tool: ...]
   PASS  frozen       7 of 7 items passed, 258 s
   PASS  drc          3 of 3 items passed, 1538 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL plcrx_lane_eco (not signed off): 32 passed; failed: equiv;
                not applicable: levels
   signoff: failed parts:
   eco-signoff

Under the release bars nothing may be open, so the pending ``equiv`` item of
the ECO fails the verdict, as in run 20. The log was read before this record
was written. The project's checks of both layouts passed: the views and their
17 faulty copies, the power breakdown, unit testbenches, the four-state reset
check, scan, latencies, gating and its bad cases, the timing summary, the
512x32 and floorplan checks with their bad cases, and for the ECO the proof
of its final netlist against the patched RTL (EQUIVALENT), the patched copy's
unit, four-state and latency runs, scan, clock gating, the spare check
(farthest register 225.4 um) and the floorplan check. ``gate_idle_tb`` took
64 s in release 1.2's unit runs and 81 s in the patched copy's, of the 120 s
time-out (listed in ``tb/pending``).

.. table:: Release 1.3 against release 1.2 in this run

   ==========================  ==============  ==============
   Figure                      1.2             1.3 (ECO)
   ==========================  ==============  ==============
   verdict, release bars       SIGNOFF PASS    SIGNOFF FAIL
   checks passed               33              32
   setup slack                 +0.613 ns       +0.612 ns
   hold slack                  +0.063 ns       +0.064 ns
   logic power                 14.72 mW        14.72 mW
   clk mean insertion at ss    3.853 ns        3.853 ns
   clk skew at ss              0.281 ns        0.281 ns
   cells added, nets rerouted  none            651, 254
   ==========================  ==============  ==============

Release 1.3 is therefore not signed off, and release 1.2 (e2082d5) stays the
signed-off release. The one open item is the tool row of ``equiv``, after
four attempts at its cause (runs 18, 19 and 21).
