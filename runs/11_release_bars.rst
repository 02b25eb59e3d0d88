==================================================
Run 11: the release bars from a clean checkout
==================================================

``make signoff SIGNOFF_OPTIONS="--release -j 10"`` ran on a clean clone of
commit 2da760a with an empty build folder. It rebuilt synthesis, the layout,
the hand-off views and the whole sign-off with the release bars (nothing may be
open, and the figures are compared with ``runs/signoff.csv``), then the
project's own checks, in 30 minutes.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 498 s
   PASS  lvs          11 of 11 items passed, 632 s
   PASS  drc          3 of 3 items passed, 1258 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 72 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS plcrx_lane: 32 passed; not applicable: frozen, levels

All 20 recorded figures equal those of run 10 (setup +0.080 ns, hold +0.064
ns, power 129.73 mW, 38,150 cells, die 5.1822 mm2). The final DEF and the five
committed views (LEF and four Liberty models) are byte for byte those of run
10, so the figures of the integration notes, taken from run 10's layout, hold
for this one. The mutants check caught 26 of 30 (86.7%) and 17 of 20 in
control logic (85%): the full-stall run on seed 15 kills mutant 104, which
survived run 10. Coverage stayed at 99.16% of lines and 95.89% of branches.

The project's checks passed: floorplan and scan targets with their bad cases,
the unit benches, the four-state check, the scan shift through all eight
chains, the latency table (LATENCIES PASS), the gating share and its bad
cases, the views check with its 17 bad cases, the 512x32 check and the timing
summary.

Survivors in this run: 7 (input stage compare tree), 23 (a Viterbi propagate
bit, caught by the unit bench only), 24 (demapper carry), 28 and 106 (FFT load
handshake timing), 91 (header parser check_pending without reset) and 108 (RS
syndrome hold release). Figures through the SRAM macros rest on their
typical-only views and are estimates; the DRC deck's density rules were not
run, and the macros are black boxes to DRC and LVS.
