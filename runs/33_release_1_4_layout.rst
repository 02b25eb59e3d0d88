=========================================
Run 33: the layout of release 1.4
=========================================

Commit a936f67 holds the RTL of release 1.4 (revision 0x14, the unread kept
prefix terms no longer formed), the placement without the placer's own
repair buffers, and the clock tree of section 3.4 of the specification. It
was laid out in the working tree and on a clean clone beside the lock with
an empty build folder, at 8 threads; the two final DEFs are equal (MD5
3197ba51...). On the clone, ``signoff run signoff/plcrx_lane.toml --record
-j 10`` ran alone (24 minutes) and renewed ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 128 s
   PASS  electrical   19 of 19 items passed, 125 s
   PASS  power        4 of 4 items passed, 260 s
   PASS  drc          3 of 3 items passed, 1371 s
   PASS  lvs          11 of 11 items passed, 717 s
   PASS  mutants      2 of 2 items passed, 517 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail pending/logic_power_mw: nothing fails under the pending row plcrx_lane:goals:logic_power_mw: remove the row
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=37956 ... cell_area_um2=5.8246e+05 wire_length_um=2.6996e+06 power_mw=123.59
            setup_slack_ns=0.15996 hold_slack_ns=0.050571 ... logic_power_mw=13.618
   SIGNOFF FAIL plcrx_lane (not signed off): 29 passed; failed: frozen, rebuilt, goals

Every goal passed. The goals item failed only on the pending row of the
logic power goal, which no longer fails and has left ``tb/pending``.
``frozen`` and ``rebuilt`` had no inputs in this bare run: release 1.0's
layout and the views are built by ``make signoff``, which the release run
(run 34) uses. The mutants check passed with a new survivor, 4, in the
ACS compare that the RTL of release 1.4 rewrote; ``make survivor-tests``
now catches it with a bench of its own (``tests/benches``).

1 Against release 1.2 and the base layout
=========================================

Release 1.2 is run 16, the base layout run 30. Utilization counts the
standard cells and the macros in the core.

.. table:: Release 1.4 against release 1.2 and the base layout

   ==================================  ================  ================  ================
   Figure                              Release 1.2       Base layout       Release 1.4
   ==================================  ================  ================  ================
   Logic power on the workload         14.72 mW          16.51 mW          13.62 mW
   Setup slack, ss                     +0.613 ns         +0.172 ns         +0.160 ns
   Hold slack, worst corner            +0.063 ns         +0.096 ns         +0.051 ns
   Cell area (sign-off)                603,440 um2       633,972 um2       582,456 um2
   Utilization with macros             49.7%             50.3%             49.3%
   Synthesized cells (sign-off)        37,984            37,740            37,956
   Spare cells                         0                 3,094 (221)       2,814 (201)
   Hold buffers                        1,130             2,168             169
   Layout buffers (cells / mW)         13,565 / 2.646    16,797 / 2.703    9,101 / 2.126
   Wire length                         not recorded      2.803 m           2.700 m
   ==================================  ================  ================  ================

The setup slack sits 10 ps over its goal of 0.15 ns. Its worst path is
``scan_in[1]`` into a scan input of the RS decoder's stack, whose input
delay leaves 2.8 ns and whose hold delay cell takes 1.16 ns of it; the next
path has +0.302 ns. The other figures are the layout's own.

Power by class, from the power breakdown of the sign-off table (mW, cells):

.. table:: Power by class

   ==============  ================  ================  ================
   Class           Release 1.2       Base layout       Release 1.4
   ==============  ================  ================  ================
   Clock buffers   4.786 (1,213)     6.569 (1,448)     4.367 (2,196)
   Clock gates     0.388 (165)       0.401 (165)       0.373 (165)
   Flops           4.058             4.007             3.992
   Hold buffers    0.043 (1,130)     0.105 (2,168)     0.031 (169)
   Repair buffers  2.603 (12,435)    2.599 (14,629)    2.095 (9,736)
   Combinational   2.839             2.832             2.759
   Logic in all    14.718            16.513            13.618
   ==============  ================  ================  ================

By unit, from the same breakdown (mW, logic only; a flat-named cell takes
the unit of the sinks, readers or drivers named in the breakdown, and the tree
above the gates is ``shared``):

.. table:: Logic power by unit

   ========================================  ===========  ===========
   Unit                                      Base layout  Release 1.4
   ========================================  ===========  ===========
   ``u_fft_engine``                                7.312        6.554
   ``u_demapper``                                  2.077        1.918
   ``u_viterbi_decoder``                           1.168        0.998
   ``u_channel_estimator``                         0.591        0.547
   ``u_input_stage``                               0.519        0.455
   ``u_deinterleaver``                             0.360        0.316
   ``u_ahb_bridge``                                0.309        0.194
   ``u_rs_decoder``                                0.142        0.120
   ``u_register_file``                             0.208        0.088
   ``u_robo_combiner``                             0.064        0.057
   ``u_reset_sync``                                0.007        0.031
   ``u_byte_output``                               0.013        0.013
   ``u_header_parser``                             0.013        0.013
   ``shared``                                      3.079        1.246
   macro units, own clock and pin cells            0.653        1.064
   Logic in all                                   16.513       13.617
   ========================================  ===========  ===========

The macro units rise because their clock pins' chains of delay cells and
buffers (0.69 mW) now count with them, where the builder's chains of the base
layout counted with ``shared``. Release 1.2's split by unit is in run 16.

2 The clock tree
================

The tree's parts are split below by the walk from the pins (names with
``_leaf_`` are leaves; ``clk`` and ``hclk`` together). Release 1.2's row is
run 29's split, which counted ``clk`` alone.

.. table:: Clock tree power by part on the workload (mW, cells)

   ===================================  ============  ============  ============
   Part                                 Release 1.2   Base layout   Release 1.4
   ===================================  ============  ============  ============
   Upper levels on the free clock       1.00 (23)     2.35 (125)    0.57 (23)
   Leaves on the free clock             1.78 (70)     1.74 (91)     0.84 (22)
   Macro pin chains on the free clock   in the above  in the above  0.69 (98)
   Stages ahead of late gates           none          none          0.02 (5)
   Upper levels behind gates            0.54 (222)    0.53 (181)    0.77 (359)
   Leaves behind gates                  1.23 (679)    0.90 (606)    1.33 (779)
   Pads behind gates                    none          none          0.13 (908)
   ECO balance buffers                  0.23 (219)    1.06 (445)    0.03 (2)
   Clock gates                          0.39 (165)    0.40 (165)    0.37 (165)
   ===================================  ============  ============  ============

The parts on the free clock draw 2.12 mW in all against 2.78 mW in release
1.2 and 4.09 mW on the base layout, and the balance 0.03 mW against 0.23 and
1.06 mW. The branches behind the gates draw more than before (2.22 mW with
their pads, against 1.42 mW on the base layout), since each is built alone,
but they switch only while their gates are enabled.

.. table:: Tree figures, project timing summary on sign-off's parasitics and tree builder's log

   ===========================================  ===============  ===============  ===============
   Figure                                       Release 1.2      Base layout      Release 1.4
   ===========================================  ===============  ===============  ===============
   Clock cells (tree, pads, balance) [2]_       971              967 + 445        1,281 + 908 + 2
   ``clk`` levels of the tree, pin to flop      12               14               9 to 13 [1]_
   ``clk`` wire, builder's estimate             230 mm           228 mm           225 mm
   ``clk`` insertion at ss, mean                3.853 ns         4.608 ns         4.312 ns
   ``clk`` skew over the flops at ss            0.281 ns         0.282 ns         0.279 ns
   ``clk`` insertion at ff, mean                1.481 ns         1.738 ns         1.610 ns
   ``clk`` skew over the flops at ff            0.111 ns         0.148 ns         0.160 ns
   ``hclk`` insertion at ss, mean               1.632 ns         2.196 ns         1.664 ns
   ``hclk`` skew over the flops at ss           0.205 ns         0.130 ns         0.116 ns
   ``hclk`` insertion at ff, mean               not recorded     0.828 ns         0.618 ns
   Macro clock pins at ss                       not recorded     4.137 to 4.575   4.112 to 4.390
   ===========================================  ===============  ===============  ===============

.. [1] The builder's path depth after the second pass, pads counted. The
   free-running part has two to four levels from the pin to a gate.
.. [2] Releases 1.2 and the base layout: the builder's ``clk`` cells and the
   balance. Release 1.4: every tree, chain and lead cell of both clocks.

The skew of ``clk`` (at most 0.30 ns) and of ``hclk`` (at most 0.21 ns) are
met. Two insertion targets are missed and stay in ``tb/pending``:

- ``clk`` mean insertion 4.312 ns against at most 3.5 ns. Every gated branch
  is padded to the deepest, which the demapper's pipeline gate (2,228 flops
  over 1.8 by 0.7 mm) sets at about 1.6 ns behind its gate, and the free
  part needs about 1.8 ns to reach the gates from the south pin. Three
  attempts at this cause were measured (run 32): the pads behind the gates,
  which took the mean from 4.608 to 4.312 ns; copies of the five widest
  gates, which lowered the deepest branch only from 1.62 to 1.50 ns and put
  eight more gates on the free clock; and a single pass without the
  builder's balance, which put the deepest branch 4.4 ns from the pin.
- ``hclk`` mean insertion 1.664 ns against at most 1.65 ns. The bridge's
  port registers stand at their pins along the south edge, so its two
  deepest branches need two levels behind their gates (0.71 to 0.75 ns).
  Three attempts: the pads (2.196 to 1.664 ns), larger leaf clusters for the
  ``hclk`` branches (unchanged, the builder kept two levels), and padding
  the other ``hclk`` branches 0.12 ns short of the deepest, after which the
  builder put the difference in front of the gates (1.66 to 1.69 ns at the
  tree stage against 1.48 to 1.54 ns).

3 Layout and hold buffers
=========================

.. table:: Layout buffers by reason (cells / mW)

   ===========  ==============  ==============  ==============
   Reason       Release 1.2     Base layout     Release 1.4
   ===========  ==============  ==============  ==============
   port            151 / 0.049     147 / 0.054     121 / 0.043
   capacitance      99 / 0.035      88 / 0.014     284 / 0.413
   slew          3,867 / 0.889   4,002 / 0.948   4,631 / 1.156
   wire length     500 / 0.317     600 / 0.329     626 / 0.162
   hold          1,087 / 0.015   2,116 / 0.067     128 / 0.003
   setup            51 / 0.001     268 / 0.127     185 / 0.046
   untimed         631 / 0.000   1,671 / 0.002     395 / 0.000
   none          7,179 / 1.341   7,905 / 1.164   2,731 / 0.304
   Total        13,565 / 2.646  16,797 / 2.703   9,101 / 2.126
   ===========  ==============  ==============  ==============

.. table:: Release 1.4's layout buffers by step (cells / mW)

   =================================  =====  =====
   Step                               Cells     mW
   =================================  =====  =====
   placement, repair_design            5552  1.696
   global route, repair_design          978  0.187
   clock tree, repair_design           1726  0.131
   drivers, port buffers                121  0.043
   drivers, SRAM pin drivers            192  0.035
   ECO round1, repair_design            156  0.026
   global route, repair_antennas         26  0.004
   global route, repair_timing, hold     49  0.002
   detailed route, repair_antennas       26  0.001
   clock tree, repair_timing, hold       26  0.000
   ECO round2, repair_timing, hold       46  0.000
   ECO round2, repair_design              8  0.000
   scan stitch, scan_en tree            194  0.000
   ECO round1, repair_antennas            1  0.000
   Total                               9101  2.126
   =================================  =====  =====

The script now judges drivers of the macros' read data by the macros' own
load limit (27.6 fF), which moves about 100 buffers from none to capacitance,
and counts the spare groups' cells apart (884 of the base layout's untimed
cells were spares). By step, release 1.4 keeps 5,552 buffers of placement's
``repair_design`` (1.70 mW, 2,054 of them judged unneeded there on the base
layout), 1,726 of the tree stage's ``repair_design`` and 978 of global
route's. The timing repair of the tree stage, which inserted 3,528 buffers
and sized up 12,534 cells on the base layout, now changes the cells of the
failing paths alone; with the placer's repair buffers gone it inserts none.

The base layout's buffers that no limit needs (7,811 cells, 1.029 mW, once
the macros' load limits are read) and those on untimed nets (787, once the
spare cells are counted apart) are split below by the step that added them
and the net they sit on, traced from its root driver through every layout
buffer to its sinks (cells / mW).

.. table:: Base layout's unneeded and untimed buffers by step and net

   ======================  ============  =============  =============  =============  ===================  ===========  ============
   Net                     Placer        Placement      Tree           Tree           Global               SRAM         Total
                           repair        repair_design  repair_timing  repair_design  route repair_timing  pin drivers  [3]_
   ======================  ============  =============  =============  =============  ===================  ===========  ============
   SRAM inputs             789 / 0.168   99 / 0.034     157 / 0.024    2 / 0.001      0                    192 / 0.035  1250 / 0.264
   SRAM read data          46 / 0.026    13 / 0.005     37 / 0.022     0              0                    0            96 / 0.053
   Fanout of 16 or more    584 / 0.146   196 / 0.030    483 / 0.107    15 / 0.004     42 / 0.017           0            1320 / 0.303
   Long data net           477 / 0.065   40 / 0.007     248 / 0.019    21 / 0.000     6 / 0.006            0            819 / 0.097
   Local data net          1258 / 0.099  659 / 0.061    1421 / 0.085   487 / 0.031    73 / 0.005           0            3905 / 0.283
   Ports, enables, resets  152 / 0.004   140 / 0.004    101 / 0.014    44 / 0.008     0                    0            444 / 0.030
   scan_en, test_mode      347 / 0       27 / 0         190 / 0        153 / 0        0                    0            764 / 0
   Total                   3653 / 0.508  1174 / 0.142   2637 / 0.270   722 / 0.045    121 / 0.028          192 / 0.035  8598 / 1.031
   ======================  ============  =============  =============  =============  ===================  ===========  ============

.. [3] With 99 antenna, ECO and scan cells (0.003 mW) in no column.

The placer's own repair was the largest source: 3,306 of its 5,464 cells
that reached sign-off held nothing there, 3,082 of them inverters, which the
removal of idle placer buffers (buffers only) could not take out, and 2,927
of those had more than 1 ns of slack already at placement. The placer now
keeps none of its repair cells, and the tree stage's timing repair, which
added 2,637 of the others, changes only the cells of failing paths. The
SRAM inputs' medians are 3 sinks over 1,168 um with 9.7 ns of slack, those of
the nets of fanout 16 or more 25 sinks over 576 um with 4.3 ns, and the
local nets' 2 sinks over 52 um. Placement's ``repair_design`` still leaves
cells that no limit needs on the final layout, and the 192 SRAM pin drivers
stay, since they set the macros' input slew (section 14 of the
specification); neither was removed here.

Before any ECO round, the routed layout on the flow's extraction met setup
(+0.219 ns at ss) and hold (+0.029 ns), and every stage before it met setup
(+0.230 ns after the tree, +0.141 ns at global route) with no slew or load
miss at the placement estimates. The extraction showed two pins over the
0.5 ns slew limit by under 5 ps (slack -0.00 ns) on a buffer pair of the
``scan_en`` tree, which the flow judges with the test ports' case lifted;
the first ECO round mended them.

Hold buffers fell from 2,168 to 169 delay cells (by step, 26 inserted at
the tree, 49 at global route and 46 in the ECO's second round). The repair pads only the
ends that miss the margin, and the ECO's first round, which balanced 67
gates by pads, leaves hold to the second.

4 Spares, cells and paths
=========================

The spare stage planned 201 groups of 14 cells (2,814 cells) on the new
placement. On the final layout every register lies within 77.1 um of a
group (mean 41.6 um). ``make spare-reach`` on sign-off's parasitics: of
8,900 timed register D pins, the D pin's driver reaches the nearest group
for 77.2%, the register's own output for 100%, and the slack covers the
detour for 95.1% (base layout 79.0%, 100% and 97.9%).

The five worst setup and hold endpoints of the ``func`` mode at ss and ff,
from sign-off's timing reports (``scripts/timing_excerpt.py``; launch is the
clock arrival at the start register, or the input delay's time for a port,
and capture the clock arrival at the end register, both in ns):

.. code-block:: text

   setup, func, ss_100C_1v60
      slack   launch  capture  start -> end
     0.1600   14.311    3.790  scan_in[1] -> u_rs_decoder.g_stack[0].entry_value[39]$_DFF_P_
     0.3019    4.401    3.954  u_demapper.rot_im_high[11]$_DFF_P_ -> u_demapper.proj_sin_im[65]$_DFF_P_
     0.3082    4.412    4.014  u_demapper.ref_r_q[11]$_DFF_P_ -> u_demapper.prod_iq[49]$_DFF_P_
     0.3083    4.412    4.014  u_demapper.ref_r_q[11]$_DFF_P_ -> u_demapper.prod_iq[50]$_DFF_P_
     0.3116    4.416    4.010  u_demapper.ref_y_i[8]$_DFF_P_ -> u_demapper.prod_iq[33]$_DFF_P_
   hold, func, ss_100C_1v60
     0.3060    1.505    1.666  haddr[8] -> u_ahb_bridge.address_held[8]$_DFF_P_
     0.3187    1.505    1.581  hresetn -> u_ahb_bridge.first_data$_DFFE_PN0P_
     0.3188    1.505    1.581  hresetn -> u_ahb_bridge.busy$_DFFE_PN0P_
     0.3206    1.505    1.579  hresetn -> u_ahb_bridge.req$_DFFE_PN0P_
     0.3304    1.505    1.667  haddr[6] -> u_ahb_bridge.address_held[6]$_DFF_P_
   setup, func, ff_n40C_1v95
     1.6979   11.610    1.419  scan_in[1] -> u_rs_decoder.g_stack[0].entry_value[39]$_DFF_P_
     1.7404   11.610    1.448  scan_in[5] -> u_viterbi_decoder.g_metric_group[7].g_upper.g_upper_slot[3].metric_q[7]$_DFF_P_
     1.7906   11.610    1.419  scan_in[2] -> u_rs_decoder.g_stack[0].entry_index[49]$_DFF_P_
     1.7985   11.610    1.448  scan_in[4] -> u_viterbi_decoder.g_metric_group[7].g_upper.g_upper_slot[18].metric_q[4]$_DFF_P_
     1.8036   11.610    1.434  scan_in[3] -> u_viterbi_decoder.decoded_bits[39]$_DFF_P_
   hold, func, ff_n40C_1v95
     0.0506    1.420    1.650  u_viterbi_decoder.g_metric_group[3].g_low_slot[0].metric_q[7]$_DFF_P_ -> ...g_metric_group[7].g_low_slot[0].metric_q[7]$_DFF_P_
     0.0508    1.448    1.686  u_channel_estimator.g_entry[2].entry[41]$_DFF_P_ -> u_demapper.in_h_i[4]$_DFF_P_
     0.0512    1.448    1.687  u_channel_estimator.g_entry[2].entry[28]$_DFF_P_ -> u_demapper.in_h_q[3]$_DFF_P_
     0.0518    1.422    1.653  ...g_metric_group[2].g_low_slot[3].g_stage.staged_q[1]$_DFF_P_ -> ...g_metric_group[7].g_upper.g_upper_slot[11].metric_q[1]$_DFF_P_
     0.0519    1.412    1.651  ...g_metric_group[5].g_low_slot[1].metric_q[2]$_DFF_P_ -> ...g_metric_group[7].g_upper.g_upper_slot[29].metric_q[2]$_DFF_P_

The hold margin at ff is the flow's 0.05 ns, where the repair now stops.
The picture of the layout is ``doc/layout.png``, and the sketch of the
tree's free part ``doc/clock_tree.svg``.

Not run here: the project's parts of ``make signoff``, which run 34 runs on
the release commit. The project checks ``check``, ``spare-check``,
``spare-check-cases``, ``gating``, ``gating-tests`` and ``scan`` passed on
the working tree's equal layout.
