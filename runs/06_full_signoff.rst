=====================================
Run 06: first full sign-off
=====================================

The layout of run 05 was rebuilt by ``make signoff`` from the stamps of the
checkout and the whole sign-off ran on it in both modes at every corner, in
21 minutes, followed by the project's own checks. Every check passed but the
kit's DRC deck:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1242 s
         fail rule/npc.2: 16 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (654.66, 572.69) in plcrx_lane, (711.70, 578.13) in plcrx_lane, (699.28, 572.80) in plcrx_lane and 13 more
   PASS  lvs          11 of 11 items passed, 690 s
   figures: bench_sample_rate_msps=11.614 bench_cycles=1.1004e+05 synth_cells=36084 die_area_um2=5.1822e+06 core_area_um2=5.0799e+06 cell_area_um2=4.9826e+05 wire_length_um=2.5142e+06 power_mw=129.38 period_ns=12.82 setup_slack_ns=0.58364 hold_slack_ns=0.089226
   SIGNOFF FAIL plcrx_lane (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

At each of the 16 markers an ``and2_0`` abuts another cell on its west side
(``o21ai_0``, ``o21ai_1``, ``clkbuf_1`` or ``buf_1``), and the nitride poly cut
shapes of the two cells come closer than 0.27 um. Synthesis used 25 of these
cells, timing repair brought their number to 488. Neither the router's checker
nor the placement check sees this layer.

Fix (run 07): ``and2_0`` joins ``conb_1`` in the cells that keep a free site
on each side in every legalization, from placement on.

The project's own checks after the sign-off passed: the floorplan and scan
targets on the placed and on the final layout, the negative cases of those
checks, the unit testbenches with ``fft256_cycles`` = 1032 and
``deint_acs_cycles`` = 5, the four-state reset check at three seeds and two
reset lengths, and the 512x32 check on the synthesized and final netlists and
the final DEF.

.. table:: Figures of the run

   ==============================  =============
   Figure                          Value
   ==============================  =============
   Setup slack                     +0.584 ns
   Hold slack                      +0.089 ns
   DRC markers                     16 (npc.2)
   Router violations               0
   Global route overflow           0
   Cell area (no fill or taps)     0.498 mm2
   Clock latency, clk at ss        3.52 ns
   Clock pin slew at tt            110 ps
   Port registers off the mean     0.20 ns
   Static IR drop, worst rail      0.47% (8.5 mV)
   Power on the workload           129.4 mW (110.0 mW macros)
   Sample rate on the workload     11.61 MS/s
   ==============================  =============

The record check wrote the run's figures to ``runs/signoff.csv`` and compared
nothing. The DRC deck's density rules were not run.
