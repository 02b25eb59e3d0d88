=====================================================
Run 30: the base layout on a clean clone, its record
=====================================================

A clean clone of commit 4a68180 beside the lock, with an empty build folder,
was taken through ``make signoff SIGNOFF_OPTIONS="--release --record -j 10"``.
The sign-off command refuses the two options together::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so that run was stopped after its layout and views, and ``signoff run
signoff/plcrx_lane.toml --record -j 10`` ran alone on the same build (26
minutes). Its figures renew ``runs/signoff.csv``. The layout equals that of
run 29 after the antenna fix, and the project's ``timing-summary``,
``spare-reach``, ``layout-buffers`` and ``power-breakdown`` ran on it
afterwards, the first two with the spare outputs left out of their count of
drivers without parasitics (commit f277b74).

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 279 s
   PASS  drc          3 of 3 items passed, 1480 s
   OPEN  goals        3 of 4 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=37740 ... cell_area_um2=6.3397e+05 wire_length_um=2.8027e+06 power_mw=126.49
            setup_slack_ns=0.17247 hold_slack_ns=0.09626 ... logic_power_mw=16.512
   SIGNOFF OPEN plcrx_lane (not signed off): 31 passed; open: goals; not applicable: levels, record

The one open item is the logic power goal, listed in ``tb/pending`` with its
cause (run 29).

1 Against releases 1.2 and 1.3
==============================

Release 1.2 is run 16 (the layout that run 17 rebuilt), release 1.3 runs 23
and 24. Utilization counts the standard cells and the macros in the core.

.. table:: Base layout against releases 1.2 and 1.3

   ==================================  ================  ================  ================
   Figure                              Release 1.2       Release 1.3       Base layout
   ==================================  ================  ================  ================
   Setup slack, ss                     +0.613 ns         +0.612 ns         +0.172 ns
   Hold slack, worst corner            +0.063 ns         +0.064 ns         +0.096 ns
   Logic power on the workload         14.72 mW          14.72 mW          16.51 mW
   Cell area (sign-off)                603,440 um2       610,952 um2       633,972 um2
   Utilization with macros             49.7%             49.8%             50.3%
   Synthesized cells (sign-off)        37,984            37,740 [1]_       37,740
   Spare cells                         0                 630               3,094
   ``clk`` insertion at ss, mean       3.853 ns          3.853 ns          4.608 ns
   ``clk`` skew at ss                  0.281 ns          0.281 ns          0.282 ns
   ``hclk`` insertion at ss, mean      1.632 ns          1.633 ns          2.196 ns
   ``hclk`` skew at ss                 0.205 ns          not measured      0.130 ns
   Hold buffers                        1,130             not measured      2,168
   Layout buffers (cells / mW)         13,565 / 2.646    not measured      16,797 / 2.703
   ==================================  ================  ================  ================

.. [1] The resynthesis that the ECO's equiv check compared with. The ECO's
   layout holds release 1.2's gates and its cone.

The layout buffers of the base layout are split by reason below, with those
of release 1.2, as ``make layout-buffers`` judges each one.

.. table:: Layout buffers by reason (cells / mW)

   ===========  ==============  ==============
   Reason       Release 1.2     Base layout
   ===========  ==============  ==============
   port            151 / 0.049     147 / 0.054
   capacitance      99 / 0.035      88 / 0.014
   slew          3,867 / 0.889   4,002 / 0.948
   wire length     500 / 0.317     600 / 0.329
   hold          1,087 / 0.015   2,116 / 0.067
   setup            51 / 0.001     268 / 0.127
   untimed         631 / 0.000   1,671 / 0.002
   none          7,179 / 1.341   7,905 / 1.164
   Total        13,565 / 2.646  16,797 / 2.703
   ===========  ==============  ==============

The spare groups add 3,094 cells and 0.5% of the core, and the layout keeps
every register within 79.1 um of a group. The setup slack is lower and the
hold buffers nearly twice as many, because the new placement's tree arrives
later and the ECO's first round inserted 983 hold buffers after its
balance (459 in release 1.2). The picture in ``doc/layout.png`` is of this layout.

2 Spare reach and timing summary
================================

.. code-block:: text

   Late clock arrival at the flip-flop clock pins, derates included, ns
   Clock  Corner        Flops    Min   Mean    Max   Skew  Port regs  Port skew       SRAM pins
   clk    ss_100C_1v60   8867  4.501  4.608  4.783  0.282         85      0.187  4.137 to 4.575
   clk    ff_n40C_1v95   8867  1.655  1.738  1.803  0.148         85      0.093  1.571 to 1.705
   hclk   ss_100C_1v60     87  2.108  2.196  2.237  0.130         79      0.130            none
   hclk   ff_n40C_1v95     87  0.790  0.828  0.842  0.052         79      0.051            none

   Registers that a fix through the nearest group can serve
   timed register D pins             8900
   D driver reaches the group        79.0%
   own Q reaches the group           100.0%
   slack covers T at the distance    97.9%

Section 18.4 of the specification compares these with release 1.3.

Not run here: the project's other parts of ``make signoff``, which run 31
ran on the next commit.
