=====================================
Run 12: release 1.0, SIGNOFF PASS
=====================================

``make signoff SIGNOFF_OPTIONS="--release -j 14"`` ran on a clean clone of
commit de8f75d, the release commit of 1.0, with an empty build folder. It
rebuilt synthesis, the layout, the hand-off views and the whole sign-off with
the release bars (nothing may be open, and the figures are compared with
``runs/signoff.csv``), then the project's own checks, in 37 minutes. Since
run 11 the top-level bench gained the margins case after the oversize run and
a check of the ``fe_ready`` low time in the workload run; the RTL, constraints
and flow are unchanged.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  bench        16 of 16 items passed, 38 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 100 s
   PASS  slack        48 of 48 items passed, 137 s
   PASS  gatesim      24 of 24 items passed, 323 s
   PASS  ir           2 of 2 items passed, 460 s
   PASS  mutants      2 of 2 items passed, 466 s
   PASS  lvs          11 of 11 items passed, 855 s
   PASS  drc          3 of 3 items passed, 1581 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 78 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS plcrx_lane: 32 passed; not applicable: frozen, levels

All 20 recorded figures equal those of runs 10 and 11: setup +0.080 ns
(``scan_in[6]`` into a Viterbi metric's scan input, func, ss_100C_1v60), hold
+0.064 ns (``hwdata[31]``, ff_n40C_1v95), shift setup +20.73 ns, static IR drop
0.47% (8.53 mV), power 129.73 mW on the workload, 38,150 synthesized cells, die
5.1822 mm2, 3,686 excepted endpoints. The final DEF, the five committed views
and the layout picture are byte for byte those of run 10.

.. table:: Function figures, run 11 and run 12

   ==============================  ===============  ===============
   Figure                          Run 11           Run 12
   ==============================  ===============  ===============
   Mutants, all                    86.7% (26/30)    96.7% (29/30)
   Mutants, control logic          85% (17/20)      90% (18/20)
   Line coverage                   99.16%           99.24%
   Branch coverage                 95.89%           96.08%
   ==============================  ===============  ===============

The survivors are 28 (an ``fe_ready`` timing that the interface leaves free),
91 (``check_pending`` without a reset, whose input is 0 through every reset of
at least 8 edges) and 108 (the RS decoder releases its held syndromes early,
which the unit bench catches and which is argued, not proved, to be unable to
reach an output of the lane). ``tb/mutants.mk`` gives the reasoning.

The project's checks passed: floorplan and scan targets with their bad cases,
the unit benches (UNIT PASS), the four-state check, the scan shift through all
eight chains (SCAN PASS), the latency table (LATENCIES PASS), the gating share
and its bad cases, the views check and its 17 bad cases, the 512x32 check and
the timing summary, which gave:

.. code-block:: text

   Clock  Corner        Flops    Min   Mean    Max   Skew  Port regs  Port skew
   clk    ss_100C_1v60   8867  5.347  5.632  5.907  0.560         75      0.224
   clk    ff_n40C_1v95   8867  2.004  2.091  2.186  0.182         75      0.101
   hclk   ss_100C_1v60     87  1.892  1.942  1.980  0.088         79      0.083
   hclk   ff_n40C_1v95     87  0.701  0.730  0.750  0.049         79      0.049

Notes and weaknesses of this run:

- The bench's twelve runs took 43 s together while the run's other checks
  loaded the machine, over the 40 s that the sign-off command asks for (a note,
  not a failure). Run alone with ``--only bench -j 4`` on the same commit they
  took 32 s.
- The ``rtl`` check passed, but its proof left 503 of 27,461 compare points to
  20,000 random cycles (503 in run 11 too, 231 in run 10, on the same netlist
  and RTL).
- Figures through the SRAM macros rest on their typical-only views and are
  estimates; the DRC deck's density rules were not run, and the macros are
  black boxes to DRC and LVS.
