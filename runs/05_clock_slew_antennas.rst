=======================================
Run 05: clock pin slew and antennas
=======================================

The clock tree's leaves now aim at 120 ps at the slow corner. The tree took
880 buffers in place of 549 and its latency stayed at about 3.0 ns. The
clock pin slew at the typical corner fell to 110 ps, against the 150 ps limit,
and the registers at ports lie within 0.20 ns of the mean arrival:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 170 s
   PASS  slack        48 of 48 items passed, 104 s
   figures: period_ns=12.82 setup_slack_ns=0.5842 hold_slack_ns=0.089137

The antenna misses took three attempts. They lie on met4, over the side area
rule by 1 to 3%, on nets that the ECO rounds had routed again:

.. code-block:: text

   fail nets: 5 nets break an antenna rule: net10094 on met4 at rebuffer1369/A (ratio 3400.65, at most 3308.48), net10101 on met4 at rebuffer1378/A (ratio 3181.89, at most 3130.28), ...

1. Antenna repair with a 30% margin on the ECO's global routes, as at the first
   global route, left 5 nets.
2. A second antenna repair with the same margin after each detailed route left
   6 nets. The layout tool's own check found no violation on these nets at all.
3. The routed DEF is now checked in OpenROAD with the views that sign-off
   reads, the flow platform's cell LEF, whose diffusion areas differ from the
   kit's. That check found the same 6 nets. Each gate pin that it names gets two
   diodes beside it (about 170 more allowed ratio each on the met4 side area
   rule), and the net is routed again. The rounds went from 6 violating nets to
   2, 1 and 0.

After the third attempt these checks passed on the layout that went to the full
sign-off: structure, placement, antenna, slack, electrical, clocks and routing.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 75 s
   PASS  routing      6 of 6 items passed, 209 s
   figures: die_area_um2=5.1822e+06 core_area_um2=5.0799e+06 cell_area_um2=4.9826e+05 wire_length_um=2.5142e+06 period_ns=12.82 setup_slack_ns=0.58364 hold_slack_ns=0.089226

.. table:: Before and after, sign-off figures

   ==============================  ============  ============
   Figure                          Run 04        Run 05
   ==============================  ============  ============
   Setup slack                     +0.348 ns     +0.584 ns
   Hold slack                      +0.046 ns     +0.089 ns
   Clock pin slew, tt_025C_1v80    198 ps        110 ps
   Antenna violations              6 nets        0
   Router violations               0             0
   Global route overflow           0             0
   Cell area (no fill or taps)     0.485 mm2     0.498 mm2
   ==============================  ============  ============

Not run here: bench, coverage, mutants, gatesim, equiv, rtl, power, ir, drc,
lvs, which the full sign-off of run 06 covers.
