=========================================================
Run 14: clock balance on sign-off's extraction, OPEN
=========================================================

Run 14 is ``make signoff SIGNOFF_OPTIONS="--record -j 14"`` on the build folder
of commit 8c19f3a (the views and the pending list of that commit; synthesis
and placement unchanged since release 1.0). It took 25 minutes, gave SIGNOFF
OPEN with the logic power goal as the only open item, renewed
``runs/signoff.csv`` and passed every project check.

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  frozen       4 of 4 items passed
   PASS  rtl          7 of 7 items passed, 467 s
         note: not a full proof: 228 of 27461 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1318 s
   OPEN  goals        3 of 4 items passed, 0 s
         fail logic_power_mw: 19.929 (at most 16) [open: ...]
   SIGNOFF OPEN plcrx_lane (not signed off): 31 passed; open: goals; not applicable: levels, record

Cause and fix
=============

Run 13's clock balance judged the arrivals on the layout tool's extraction,
which put the ``clk`` flops 0.09 to 0.26 ns (0.14 ns on the mean) earlier than
sign-off's extraction of the same layout with the same rules, and the late
tail most of all. The ECO rounds now extract each round's DEF in OpenROAD with
the platform's cell views (``flow/extract_def.tcl``), which gave the same
arrival at every flop as sign-off's parasitics of run 13. The three ECO rounds
then read:

.. code-block:: text

   eco: before clk arrivals 3.360 to 3.810 ns, mean 3.542 ns, skew 0.450 ns
   clock balance: 85 leaf nets before 3.462 ns delayed
   eco: before clk arrivals 3.462 to 3.810 ns, mean 3.561 ns, skew 0.348 ns
   clock balance: 46 leaf nets before 3.481 ns delayed
   eco: before clk arrivals 3.482 to 3.810 ns, mean 3.576 ns, skew 0.329 ns
   clock balance: 49 leaf nets before 3.496 ns delayed

The latest flops, at 3.810 ns, are behind gate copies of 10 to 22 registers
spread over up to 500 um (the FFT's FIFO entries and a copy of the estimator's
pipeline gate), behind which the tree builder put two levels. The balance can
only delay the early leaves, so the skew stops at 0.315 ns and the mean rises
to 3.587 ns. Tree variants on the same placement, balanced in the same way,
were all later (gate groups of 200 to 800 registers within 200 to 700 um,
3.70 to 4.65 ns; a 0.20 ns leaf slew, 4.10 ns; 600 um between tree cells,
4.97 ns). Upsizing the drivers of late leaves in the balance made the tail
later (3.839 ns). Both targets stay pending.

Timing summary
==============

``make timing-summary`` on sign-off's parasitics gave, in mode func:

.. code-block:: text

   Worst setup paths at ss_100C_1v60
   scan_in[1]  u_rs_decoder.g_stack[0].entry_value[39]$_DFF_P_/SCD  u_rs_decoder  4  +0.428
   scan_in[3]  u_rs_decoder.mem_wr_data[3]$_DFFE_PP_/SCD            u_rs_decoder  7  +0.444
   Worst hold path at ff_n40C_1v95
   haddr[9]    u_ahb_bridge.address_held[9]$_DFF_P_/D               u_ahb_bridge  2  +0.058
   Clock  Corner        Flops    Min   Mean    Max   Skew  Port regs  Port skew
   clk    ss_100C_1v60   8867  3.495  3.587  3.810  0.315         75      0.201
   clk    ff_n40C_1v95   8867  1.307  1.358  1.423  0.117         75      0.097
   hclk   ss_100C_1v60     87  1.590  1.602  1.692  0.102         79      0.102
   hclk   ff_n40C_1v95     87  0.586  0.599  0.636  0.051         79      0.051

Before and after
================

.. table:: Release 1.0 (run 12) against run 14

   ==================================  =================  =================
   Figure                              Run 12 (1.0)       Run 14
   ==================================  =================  =================
   Verdict                             PASS (release)     OPEN (goals)
   Setup slack, func at ss             +0.080 ns          +0.403 ns
   Setup slack, shift at ss            +20.73 ns          +20.79 ns
   Hold slack, worst (ff)              +0.064 ns          +0.060 ns
   ``clk`` clock cells                 1,814              1,347
   ``clk`` clock gates                 132                232
   ``clk`` levels                      16                 11
   ``clk`` wire, builder's estimate    263 mm             240 mm
   ``clk`` insertion at ss, mean       5.632 ns           3.587 ns
   ``clk`` skew at ss                  0.560 ns           0.315 ns
   ``clk`` insertion at ff, mean       2.091 ns           1.358 ns
   ``clk`` skew at ff                  0.182 ns           0.117 ns
   ``hclk`` insertion at ss, mean      1.942 ns           1.602 ns
   Hold buffers                        1,572              683
   Clock power (sign-off)              8.50 mW            8.31 mW
   Logic power (goal 16.0 mW)          19.75 mW           19.93 mW
   Static IR drop, worst rail          0.47% (8.5 mV)     0.48% (8.6 mV)
   Synthesized cells                   38,150             38,150
   Standard-cell area                  0.602 mm2          0.616 mm2
   Mutants, all and control            96.7%, 90%         96.7%, 90%
   Coverage, lines and branches        99.2%, 96.1%       99.2%, 96.1%
   ==================================  =================  =================

The power on the workload by class (``make power-breakdown``) is given below.
The 180 balance buffers cost about 0.7 mW of clock power against the tree
without them (run 13's first layout, 7.61 mW).

.. table:: Power on the workload by class, mW

   ==============  =====================  =====================
   Class           Run 12 (1.0)           Run 14
   ==============  =====================  =====================
   Clock buffers   8.199 (1,848 cells)    7.761 (1,365 cells)
   Clock gates     0.304 (132)            0.551 (232)
   Flops           5.761                  5.761
   Hold buffers    0.074 (1,572)          0.055 (683)
   Repair buffers  2.809 (16,009)         3.100 (17,297)
   Combinational   2.608                  2.700
   Logic in all    19.755                 19.928
   Macros          29.977                 29.981
   ==============  =====================  =====================

The clock buffers include ``hclk``'s. Sign-off adds the 80 mW that the
specification gives the macros for IR to the macros' own 29.98 mW.

Not run
=======

The release bars were not run. The ECO rounds stopped at their limit of three
with the spread above its 0.28 ns aim.
