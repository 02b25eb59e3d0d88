============================================
Run 24: release bars of release 1.3, PASS
============================================

``make signoff SIGNOFF_OPTIONS="--release -j 10"`` ran on a clean clone of
commit b2675e0 with an empty build folder, in 90 minutes. It rebuilt release
1.0 for the frozen comparison, release 1.2's layout, whose final DEF has the
SHA-256 of ``runs/release_1_2_final_def.sha256``, the views of both layouts
and the revision ECO with the carried register input, whose final DEF is byte
for byte that of run 23. The target ended with exit status 0: every part
passed. The log was read before this record was written.

.. code-block:: text

   build/flow/final.def: OK
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  drc          3 of 3 items passed, 1597 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS plcrx_lane: 33 passed; not applicable: levels
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  frozen       7 of 7 items passed, 328 s
   PASS  drc          3 of 3 items passed, 1775 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS plcrx_lane_eco: 33 passed; not applicable: levels

The project's checks of both layouts passed: the views and their 17 faulty
copies, the power breakdown, unit testbenches, the four-state reset check,
scan, latencies, gating and its bad cases, the timing summary, the 512x32 and
floorplan checks with their bad cases, and for the ECO the proof of its final
netlist against the patched RTL (EQUIVALENT), the cone's bad case, the
patched copy's unit, four-state and latency runs, scan, clock gating, the
spare check and the floorplan check. ``gate_idle_tb`` took 97 s in release
1.2's unit runs and 66 s in the patched copy's, of the 120 s time-out (listed
in ``tb/pending``).

.. table:: Release 1.3 against release 1.2 in this run

   ==========================  ==============  ==============
   Figure                      1.2             1.3 (ECO)
   ==========================  ==============  ==============
   verdict, release bars       SIGNOFF PASS    SIGNOFF PASS
   checks passed               33              33
   setup slack                 +0.613 ns       +0.612 ns
   hold slack                  +0.063 ns       +0.064 ns
   logic power                 14.72 mW        14.717 mW
   IR drop, each rail          0.47%           0.47%
   clk mean insertion at ss    3.853 ns        3.853 ns
   clk skew at ss              0.281 ns        0.281 ns
   cells added, nets rerouted  none            959, 735
   ==========================  ==============  ==============

Release 1.3 is commit b2675e0. Not checked, as in every run: the DRC deck's
density rules, the inside of the SRAM macros (black boxes to DRC and LVS),
and timing through the macros beyond their typical-only views.
