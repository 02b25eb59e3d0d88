==============================
Run 29: the base layout
==============================

The RTL of run 28 was laid out with release 1.2's flow and floorplan and the
new ``spares`` stage, which places 221 spare groups after the port and SRAM
drivers and before the clock tree. The whole sign-off ran in the working tree
(``make signoff SIGNOFF_OPTIONS="--release -j 10"``, 55 minutes) on that
layout. It failed on three items, one of them a fault of the flow, and the
project's parts showed two more failures, which the run itself caused.

1 Layout
========

Synthesis gave 37,750 cells (sign-off counts 37,740), and every stage to GDS
took about 6 minutes at 8 threads. The spare stage placed 3,094 cells, and
every register lies within 100 um of a group, the farthest 79.1 um away.

.. code-block:: text

   spares: groups placed 221, within 100 um 100.00% of the registers
   spares: groups placed 221, within 250 um 100.00% of the registers
   PASS  build/flow/final.def: 8 revision cells give 0x13 (release 1.3)

Without the spare groups (the same RTL and flow, a trial before the stage
existed) sign-off's slack and electrical checks gave +0.238 ns of setup and
+0.075 ns of hold, so the groups cost no timing that matters.

2 Sign-off
==========

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 167 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst u_fft_mem1.u_macro/din0[11] 0.6213 ns (at most 0.5)
   FAIL  goals        3 of 4 items passed, 0 s
           fail logic_power_mw: 16.513 (at most 16)
   FAIL  record       18 of 23 items passed, 0 s
   figures: ... setup_slack_ns=0.17241 hold_slack_ns=0.09626 ... logic_power_mw=16.513
   SIGNOFF FAIL plcrx_lane (not signed off): 30 passed; failed: electrical, goals, record

The record item compares with the figures of release 1.2 in
``runs/signoff.csv``, which the release run renews. Every other check passed,
DRC and LVS included.

Slew at an SRAM data pin
------------------------

The antenna stage put two diodes for ``u_fft_mem1.u_macro/din0[11]`` at the
macro's origin, its lower left corner, while the pin lies on the macro's edge
some 180 um away, so the net ran out to the diodes and back. Its buf_2 driver
then gave 0.621 ns of slew at ss against 0.5. The ECO rounds, which repair
slew on the extracted layout, come before the antenna stage and never saw it.
``flow/antenna_fix.tcl`` now places each diode at the centre of the pin that
the antenna check names. With that, one antenna round sufficed (two before),
and the electrical check passed on the rebuilt layout, with setup +0.172 ns
and hold +0.096 ns.

Logic power
-----------

The logic power on the workload rose from release 1.2's 14.72 mW to
16.51 mW, and all of the rise is in the ``clk`` tree. The power table of
sign-off, split by the tree's cell names, shows where.

.. table:: Clock tree power on the workload (mW, cells)

   ===================================  ============  =============
   Part                                 Release 1.2   Base layout
   ===================================  ============  =============
   Upper levels on the free clock       1.00 (23)     2.19 (111)
   Leaves on the free clock             1.78 (70)     1.69 (83)
   Upper levels behind gates            0.54 (222)    0.69 (195)
   Leaves behind gates                  1.23 (679)    0.96 (614)
   ECO balance buffers                  0.23 (219)    1.06 (445)
   Clock gates                          0.39 (165)    0.40 (165)
   ===================================  ============  =============

The tree builder delays every gate to the deepest gated branch, behind the
demapper's pipeline gate (2,228 flops). In the new placement the root stands
in the middle of the die, and the branch to that gate turns east to
x = 1,826 um and back to x = 1,282 um, so the gate's clock pin arrives at
2.41 ns (placement estimate) against 1.72 ns in release 1.2. Every other
gate is then delayed about 0.7 ns more, by 88 more buffers on the clock that
never stops. The tree's path depth went from 9 to 12 levels to 11 to 14, and
the mean insertion at extraction from about 3.8 ns to 4.6 ns. The wider skew
that the tree left (0.569 ns against 0.458 ns at the first ECO round) made
the balance delay 426 leaf nets with a clkbuf_16 in that round, against 219.

Two changes of the balance were tried in a scratch copy and measured with
sign-off's power check: the smallest buffer that keeps the leaf's slew target
(210 of the 426 took a clkbuf_8) saved 0.11 mW, and one clkbuf_2 at the clock
pin of a gate whose leaves are all early (116 gates) saved nothing, since
those buffers run on the free clock. A clkbuf_8 on every leaf left 949 clock
pins over sign-off's 150 ps slew at the typical corner. Neither change
reaches 16.0 mW, and the flow keeps release 1.2's balance. The miss is
listed in ``tb/pending``, and the cause lies in the tree's topology, which the
power and area release that follows must take in hand.

3 Project checks
================

Every project part of the target passed (check, unit benches,
``gate-idle-tests``, ``revision-tests``, four-state check, scan, latencies,
``mutant-tests`` with 19 of 19 caught, clock gating, spare check and its bad
cases, revision cells, 512x32 instances, floorplan, ``release-1.3`` and
``release-1.3-proof``) except ``timing-summary`` and ``spare-reach``. Those
two read the layout's database beside sign-off's parasitics, and the antenna
fix, committed while the run went on, had rebuilt the layout in between
(through ``make spare-check``), so the parasitics no longer matched it::

   Error: timing_summary.tcl, 41 summary: 3341 of 58539 nets have no parasitics
   Error: spare_reach.tcl, 394 reach: warnings while reading build/flow/signoff/parasitics/ss_100C_1v60.spef

Both failed as they must on a mismatched input. The release run (run 30)
ran them on one layout.

Not run here: the release bars on a clean checkout (run 30). The power of the
balance trials is sign-off's, on layouts that were not kept.
