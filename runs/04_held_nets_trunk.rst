======================================
Run 04: held nets and the clock trunk
======================================

Case analysis was lifted while slew and load were repaired and counted, so the
``scan_en`` and ``test_mode`` trees were repaired like any other net, and every
constant input got a tie cell beside it. The first branches of the ``clk``
tree had shown slews of 502 and 506 ps at the slow corner after extraction,
against the limit of 500 ps, so the trunk was given a bound on the distance
between its buffers.

With a bound of 400 um the tree's latency rose from about 3.3 ns to 5.3 ns and
the setup slack after the tree fell from +0.89 ns to +0.01 ns, so that bound was
dropped. With 1000 um the latency was 2.6 to 2.8 ns, and after the ECO rounds
slack and limits passed at every corner:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 100 s
   PASS  slack        48 of 48 items passed, 100 s
   figures: period_ns=12.82 setup_slack_ns=0.34771 hold_slack_ns=0.045792

The layout-side and timing-side checks that run without simulation were then
run on the same layout. Routing, placement, grid, macros, parasitics, corners,
crossings, sdc, constrained and exceptions passed. Three checks failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 26 s
         fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": haddr[0], haddr[1], htrans[0]
   FAIL  antenna      0 of 1 items passed, 80 s
         fail nets: 6 nets break an antenna rule: _27656_ on met4 at load_slew10204/A (ratio 3177.96, at most 3130.28), ...
   FAIL  clocks       14 of 16 items passed, 190 s
         fail slew/func/tt_025C_1v80: 198.06 ps (at most 150), u_deinterleaver.buf_busy[3]$_DFFE_PP0P_/CLK; 1494 of 7859 pins over

The unread inputs are those of the bridge's specification (word accesses
only, NONSEQ and SEQ served alike), and they are listed with that reason. The
tree's leaves had aimed at a slew of 163 ps at the slow corner from estimates,
which extraction raised to 198 ps even at the typical corner. The antenna
misses are treated in run 05.

.. table:: Before and after, sign-off figures

   ==============================  ============  ============
   Figure                          Run 03        Run 04
   ==============================  ============  ============
   Setup slack                     -0.019 ns     +0.348 ns
   Hold slack                      +0.063 ns     +0.046 ns
   Slew misses at ss_100C_1v60     1410 pins     0
   Clock pin slew, tt_025C_1v80    not run       198 ps
   Antenna violations              not run       6 nets
   Router violations               0             0
   Cell area (no fill or taps)     not run       0.485 mm2
   ==============================  ============  ============

Not run: bench, coverage, mutants, gatesim, equiv, rtl, power, ir, drc, lvs.
