=====================================================
Run 16: gated RTL and one gate per enable, FAIL (row)
=====================================================

Run 16 is ``make signoff SIGNOFF_OPTIONS="--record -j 14"`` on the build folder
of commit b7d26a4: the RTL with every register but the synchronizers behind a
clock gate, the placer's idle buffers removed, and each clock gate kept as one
cell at the centre of its registers. It took 40 minutes and renewed
``runs/signoff.csv``. Every check passed except ``goals``, which failed only
because the pending list of that commit still held the logic power row, and
sign-off rejects a row under which nothing fails:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 165 s
   PASS  clocks       16 of 16 items passed, 288 s
   PASS  frozen       4 of 4 items passed, 332 s
   PASS  power        4 of 4 items passed, 521 s
   PASS  mutants      2 of 2 items passed, 572 s
   PASS  rtl          7 of 7 items passed, 656 s
         note: not a full proof: 224 of 27461 compare points rest on 20000 random cycles
   PASS  lvs          11 of 11 items passed, 989 s
   PASS  drc          3 of 3 items passed, 1850 s
   FAIL  goals        4 of 5 items passed, 0 s
         fail pending/logic_power_mw: nothing fails under the pending row plcrx_lane:goals:logic_power_mw: remove the row
   SIGNOFF FAIL plcrx_lane (not signed off): 31 passed; failed: goals; not applicable: levels, record

The row was dropped in the next commit. The goal itself reads
``logic_power_mw=14.718`` against at most 16.0. Every project check of the
``signoff`` target passed (check, unit benches with ``gate_idle_tb``, the
four-state reset check, scan, latencies, gating and its cases, the timing
summary, the floorplan and the 512x32 checks).

Cause
=====

The power breakdown of release 1.1 (run 14's layout) gave 19.93 mW of logic
power. The 502 flops that ran free drew 1.8 mW (3.6 uW each, against 0.47 uW
for a gated flop), and the part of the ``clk`` tree that switches on every
edge drew 5.6 mW: the leaves of the free flops, the leaves of the 232 gate
copies, and the levels above them. The copies themselves were a cause: a
copy for each local group of a gate's registers moves the tree between the
copies from behind the gate onto the free-running clock. The demapper's
pipeline gate, open in 9% of the cycles, had 19 copies, and its
distribution tree ran in every cycle.

Fix
===

- RTL: every register group except the six synchronizer flops of the bridge
  and the reset synchronizer got a gate whose enable is high only while its
  value can change (165 gates from 132, 8,946 of 8,954 flops gated). The input
  stage's pipeline gate, open in 43% of the cycles for 14% of work, now opens
  only while a beat waits or moves, and the Viterbi decoder's counter gate was
  split by the registers' own activity (section 3.3 and 17 of the
  specification).
- Placement: after timing-driven placement, the placer's buffers whose pins
  all have more than 1 ns of setup slack are removed, and design repair puts
  back what the limits need (8,240 removed, 3,372 put back), with the
  placement unchanged.
- Clock tree: every gate stays one cell at the centre of its registers. The
  ECO balance now measures against the latest arrival and can move a late
  gate to a nearby earlier net. It made no change in this layout, since the
  arrivals spread 0.281 ns, within a stage of the 0.28 ns aim.

Power by class
==============

The power on the workload by class (``make power-breakdown``) is given below,
in mW.

.. table:: Power by class, mW

   ==============  =====================  =====================  =====================
   Class           Run 12 (1.0)           Run 14 (1.1)           Run 16
   ==============  =====================  =====================  =====================
   Clock buffers   8.199 (1,848 cells)    7.761 (1,365 cells)    4.786 (1,213 cells)
   Clock gates     0.304 (132)            0.551 (232)            0.388 (165)
   Flops           5.761                  5.761                  4.058
   Hold buffers    0.074 (1,572)          0.055 (683)            0.043 (1,130)
   Repair buffers  2.809 (16,009)         3.100 (17,297)         2.603 (12,435)
   Combinational   2.608                  2.700                  2.839
   Logic in all    19.755                 19.928                 14.718
   ==============  =====================  =====================  =====================

The tree above the gates (``shared``) fell from 3.738 to 2.213 mW, and the
gated flops draw 4.036 mW against 3.966 mW for fewer flops in 1.1.

Power by unit
=============

The logic power of each unit, all classes but the macros, is given below in
mW. Run 12's split was taken afterwards with the same script from a power run
of release 1.0's layout rebuilt from its commit (``make release-1.0``).

.. table:: Logic power by unit, mW

   =======================  ============  ============  ============
   Unit                     Run 12 (1.0)  Run 14 (1.1)        Run 16
   =======================  ============  ============  ============
   ``u_fft_engine``                7.486         7.317         6.996
   tree above the gates            3.931         3.738         2.213
   ``u_demapper``                  2.340         2.478         1.953
   ``u_viterbi_decoder``           1.476         1.548         1.098
   ``u_input_stage``               1.200         1.293         0.459
   ``u_rs_decoder``                0.724         0.851         0.197
   ``u_deinterleaver``             0.769         0.791         0.301
   ``u_channel_estimator``         0.679         0.776         0.509
   ``u_ahb_bridge``                0.264         0.286         0.180
   ``u_header_parser``             0.084         0.116         0.013
   ``u_byte_output``               0.079         0.096         0.012
   ``u_register_file``             0.215         0.092         0.164
   ``u_robo_combiner``             0.064         0.042         0.054
   ``u_reset_sync``                0.007         0.007         0.020
   cells at the SRAM pins          0.434         0.495         0.544
   total                          19.754        19.926        14.719
   =======================  ============  ============  ============

The FFT engine keeps most of its power, since its transform gate is open in
60% of the workload's cycles, exactly the 64 transforms of 1,033 cycles.

Clock tree
==========

.. table:: Clock tree figures

   ===========================================  ===============  ===============  ===============
   Figure                                       Run 12 (1.0)     Run 14 (1.1)     Run 16
   ===========================================  ===============  ===============  ===============
   ``clk`` tree cells (builder, balance)        1,814            1,167 + 180      971 + 0
   ``clk`` clock gates                          132              232              165
   ``clk`` levels of the tree                   16               11               12
   ``clk`` wire, builder's estimate             263 mm           240 mm           230 mm
   ``clk`` insertion at ss, min to max          5.347 to 5.907   3.495 to 3.810   3.740 to 4.021
   ``clk`` insertion at ss, mean                5.632 ns         3.587 ns         3.853 ns
   ``clk`` skew over the flops at ss            0.560 ns         0.315 ns         0.281 ns
   ``clk`` insertion at ff, mean                2.091 ns         1.358 ns         1.481 ns
   ``clk`` skew over the flops at ff            0.182 ns         0.117 ns         0.111 ns
   ``hclk`` insertion at ss, min to max         1.892 to 1.980   1.590 to 1.692   1.493 to 1.698
   ``hclk`` insertion at ss, mean               1.942 ns         1.602 ns         1.632 ns
   Hold buffers                                 1,572            683              1,130
   ``clock_power_mw`` (sign-off)                8.50             8.31             5.17
   ===========================================  ===============  ===============  ===============

The timing summary of run 16 on sign-off's parasitics reads:

.. code-block:: text

   Clock  Corner        Flops    Min   Mean    Max   Skew  Port regs  Port skew       SRAM pins
   clk    ss_100C_1v60   8867  3.740  3.853  4.021  0.281         84      0.230  3.518 to 3.904
   clk    ff_n40C_1v95   8867  1.413  1.481  1.523  0.111         84      0.081  1.353 to 1.487
   hclk   ss_100C_1v60     87  1.493  1.632  1.698  0.205         79      0.099            none
   hclk   ff_n40C_1v95     87  0.559  0.604  0.622  0.063         79      0.027            none

The skew target (at most 0.30 ns) is met, and the mean insertion target (at
most 3.5 ns) is missed. The demapper's pipeline gate, at the centre of its
2,228 flops, is reached 1.81 ns after the pin and has 2.0 ns of tree behind
it, and the builder delays the other gates to that branch (their clock pins
arrive at 1.8 to 3.3 ns). The attempts on this netlist, all on the same
placement and balanced in the same way, are listed below (logic power and
slack from sign-off's power and slack checks of each variant's own build, arrivals from the first ECO
round's extraction, which equals sign-off's, before any balance).

.. table:: Tree variants on the gated RTL

   ========================================  ======  ==============  =====  ========  ========
   Variant                                   Copies  clk at ss, ns    Skew  Logic mW  Setup
   ========================================  ======  ==============  =====  ========  ========
   copies as in 1.1, 1.1's placement repair      86  4.037 to 4.345  0.308     16.59  not run
   compact groups, 1.1's placement repair       191  3.521 to 3.795  0.274     16.42  +0.34 ns
   compact groups, idle buffers removed         191  3.600 to 3.976  0.376     16.21  +0.42 ns
   at most 1,000 flops within 900 um             43  3.923 to 4.189  0.266     16.07  +0.34 ns
   one gate per enable (run 16)                   0  3.740 to 4.021  0.281     14.72  +0.61 ns
   one gate per enable, all gates sdlclkp_4       0  4.026 to 4.308  0.282   not run  not run
   largest group split (at most 1,200)            1  4.760 to 5.043  0.283     16.40  +0.16 ns
   largest groups split (at most 600)             4  4.314 to 4.592  0.278     17.02  +0.14 ns
   ========================================  ======  ==============  =====  ========  ========

The compact groups give the earliest tree but cost 1.5 mW. The tree builder's
result moves by up to 1 ns between variants that change one or four gates,
so the mean insertion target stays pending with run 16's figure.

The ``hclk`` flops arrive 0.03 ns later on the mean than in 1.1: the bridge's
write data gate (32 flops) is no longer copied, and its four synchronizer
flops arrive 0.1 ns before the gated ones. Hold buffers rose from 683 to
1,130 (0.043 mW). Their nets were not analysed; the gate enables that now
start at the front-end and AHB inputs are one candidate.

Layout buffers
==============

``make layout-buffers`` gives the buffers and inverters that the layout added
on data nets by the step that inserted them and by the reason on their net,
cells and mW on the workload. Runs 12 and 14 were split afterwards with the
same script on their layouts rebuilt from their commits (identical final
DEFs), with power and parasitics from sign-off runs of those layouts.

.. table:: Layout buffers by step

   ==================================  ==============  ==============  ==============
   Step                                Run 12 (1.0)    Run 14 (1.1)    Run 16
   ==================================  ==============  ==============  ==============
   global placement, repair_timing     12,561 / 2.044  13,944 / 2.197  6,308 / 1.351
   placement, repair_design               585 / 0.280     949 / 0.681  3,321 / 1.060
   clock tree, repair_design              324 / 0.020     551 / 0.077  1,547 / 0.115
   clock tree, repair_timing            2,207 / 0.388   1,134 / 0.025    766 / 0.019
   global route, repair_timing          1,524 / 0.064     324 / 0.072    499 / 0.008
   global route, repair_design             27 / 0.000     230 / 0.000    184 / 0.001
   drivers, port buffers                  143 / 0.049     143 / 0.048    151 / 0.049
   drivers, SRAM pin drivers              192 / 0.035     192 / 0.035    192 / 0.035
   ECO rounds                               0 / 0.000     491 / 0.019    572 / 0.007
   antenna repair and scan_en tree         18 / 0.002      22 / 0.001     25 / 0.001
   Total                               17,581 / 2.883  17,980 / 3.155  13,565 / 2.646
   ==================================  ==============  ==============  ==============

Timing repair counts its hold buffers with its step. Release 1.0's ECO
rounds left no stage layout of their own, so its few ECO buffers count with
the last stage.

.. table:: Layout buffers by reason

   ===========  ==============  ==============  ==============
   Reason       Run 12 (1.0)    Run 14 (1.1)    Run 16
   ===========  ==============  ==============  ==============
   port            143 / 0.049     143 / 0.048     151 / 0.049
   capacitance      54 / 0.028      98 / 0.049      99 / 0.035
   slew          4,050 / 1.037   3,995 / 1.090   3,867 / 0.889
   wire length     507 / 0.263     614 / 0.384     500 / 0.317
   hold          1,527 / 0.038     616 / 0.024   1,087 / 0.015
   setup           329 / 0.130      60 / 0.006      51 / 0.001
   untimed         912 / 0.001     707 / 0.000     631 / 0.000
   none         10,059 / 1.336  11,747 / 1.555   7,179 / 1.341
   Total        17,581 / 2.883  17,980 / 3.155  13,565 / 2.646
   ===========  ==============  ==============  ==============

A buffer counts as "none" when its removal alone would leave no limit broken
and over 1 ns of setup slack. The 7,179 left are judged one at a time on the
final layout, where slack has grown since placement, and a chain of them
cannot all go. Turning the placer's repair off altogether removed more
buffers (13,264 left, 2.30 mW) but changed the placement, and the tree then
cost 1.5 mW more; the smaller slew and load margins of 10% gave 16.45 mW
against 16.41 mW with 20%. Neither was kept.

Before and after
================

.. table:: Release 1.0 (run 12), release 1.1 (run 14) and run 16

   ==================================  =================  =================  =================
   Figure                              Run 12 (1.0)       Run 14 (1.1)       Run 16
   ==================================  =================  =================  =================
   Setup slack, func at ss             +0.080 ns          +0.403 ns          +0.613 ns
   Setup before any ECO round          not recorded       +0.55 ns           +0.576 ns
   Setup slack, shift at ss            +20.73 ns          +20.79 ns          +21.44 ns
   Hold slack, worst (ff)              +0.064 ns          +0.060 ns          +0.063 ns
   Gated flops                         8,452 of 8,954     8,452 of 8,954     8,946 of 8,954
   Synthesized cells                   38,150             38,150             37,984
   Standard-cell area                  0.602 mm2          0.616 mm2          0.603 mm2
   Static IR drop, worst rail          0.47% (8.5 mV)     0.48% (8.6 mV)     0.47% (8.5 mV)
   Logic power (goal 16.0 mW)          19.75 mW           19.93 mW           14.72 mW
   Mutants, all and control            96.7%, 90%         96.7%, 90%         93.3%, 95%
   Coverage, lines and branches        99.2%, 96.1%       99.2%, 96.1%       99.2%, 92.6%
   ==================================  =================  =================  =================

Branch coverage fell because the false arm of a load condition inside a block
that its own gate clocks is reached only with the test enable. The mutants
that survive are 6 (an ``fe_ready`` timing of a dropped symbol's end, which
the interface leaves free), 31 (a constant bound of the FFT's saturation,
equal in effect at 32,767) and 91 (``hp_done`` without reset, loaded from a
flop that the reset clears while its gate is open during reset).

Not run
=======

The release bars were not run. ``goals`` was run again with the corrected
pending list and the power check (``--only lock,power,goals``): the logic
power goal passed (14.718 mW), and the two goals whose figures come from the
bench and size checks, which that run left out, stopped with an error, so
the whole verdict waits for the release run. The
``hclk`` tree was not balanced, and the balance's gate moves were not
exercised, since the spread was within the aim.
