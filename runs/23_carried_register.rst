=========================================================
Run 23: the undecided register carried, equiv passes
=========================================================

Commit 82eb568 and its working tree, with an empty build folder: ``make
eco-revision`` rebuilt release 1.2's routed layout (its final DEF has the
SHA-256 of ``runs/release_1_2_final_def.sha256``) and made the ECO in 6
minutes, and each later change of the cone took 2 minutes. ``signoff run signoff/plcrx_lane_eco.toml --only equiv`` was run
on each ECO layout below, then ``make eco-signoff SIGNOFF_OPTIONS="--record
-j 10"`` (27 minutes) and ``make eco-checks`` on the last one.

1 The cause
===========

Runs 18 to 22 left one register, ``u_rs_decoder.stage2_omega1[3]``, undecided
in ``equiv``: release 1.2's gates of its D input and those of the resynthesis,
which draws the RS decoder's logic anew, differ in structure (184 cells
against 199 in the fan-in), and the check's SAT conflict limit of 50,000 is
below the 487,131 conflicts that their leftover miter needed (run 19). The
attempts of runs 19 and 21 changed the check's patience and the
resynthesis. This run changes the ECO instead: the D input of that register
is carried, that is rewired to the resynthesis's own gates, although its
values are unchanged (``--carry`` of ``scripts/eco_cone.py``, ``ECO_CARRY``
in ``flow/revision.mk``; section 18.1 of the specification).

2 A fault of the cone script
============================

The first carried cone (142 cells) made ``equiv`` report the register as
different, not undecided. A random simulation of the ECO's final netlist
against the resynthesis showed 61 of 4,096 patterns apart at that D input.
The cone stood on 13 old nets that were inverters of register outputs, and
in release 1.2's layout the repair had turned those inverters' inputs round
(an inverter pair: ``rebuffer6486``, an inv_4 from the register's buffer,
now drives ``_32913_``), so that their output pins carry the complement of
the synthesized net. The script took an old net wherever its driver's name
was still in the layout. It now takes one only where the layout's net on that
pin has the old net's values on the patterns (424 pins of the layout fail
that), and it lays the finished cone on the layout's nets and fails unless
each moved input takes the new netlist's values. ``make eco-cone-cases``
shows that check failing on a cone built by names alone. Run 21's cone of the
eight changed inputs used none of the turned pins, and the script writes the
same cone for them as before.

3 The ECO
=========

.. table:: Cone and route (``build/eco/cone.txt``, ``build/eco/layout/change.log``)

   ==========================  ==============  ==============
   Figure                      Run 21          Run 23
   ==========================  ==============  ==============
   changed inputs, kept        8               8
   carried inputs              none            1 (154 cells)
   cells of the cone           18              172
   anchors in the layout       11              104
   first repair                1 buffer        35 buffers, 1 resized
   second repair               2 buffers,      128 buffers,
                               3 resized       27 resized
   cells added                 651             959
   nets rerouted               254             735
   clock nets moved            5               5
   old gates left unloaded     none            1
   ==========================  ==============  ==============

Of the 959 cells added, 630 are spares, 168 are cells of the cone after its
repair (which removed or remapped some of its inverters) and 161 are repair
buffers. The carried cells lie in the RS decoder, between x = 1,569 and 2,222 um and
y = 166 and 419 um, where the 96 registers that they read sit. Clock nets
moved were counted by comparing each net's routing in release 1.2's final DEF
with the ECO's.

4 Sign-off
==========

``--only equiv`` on the ECO with the first carried cone::

   OPEN  equiv        5 of 6 items passed, 60 s
           fail registers: 1 of 8954 registers' next states differ from the
           synthesised netlist: u_rs_decoder.stage2_omega1[3]

and on the ECO with the corrected cone::

   PASS  equiv        6 of 6 items passed, 52 s
           note: nothing fails under the pending row
           plcrx_lane_eco:equiv:registers in signoff 1.6d: remove the row if
           its fault is mended

The row was removed from ``tb/pending``. The whole configuration with
``--record`` then gave::

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.built: there is no file build/eco/views/plcrx_lane.lef
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  frozen       7 of 7 items passed, 271 s
   PASS  slack        48 of 48 items passed, 134 s
   PASS  ir           2 of 2 items passed, 561 s
   PASS  rtl          7 of 7 items passed, 617 s
   PASS  mutants      2 of 2 items passed, 660 s
   PASS  lvs          11 of 11 items passed, 858 s
   PASS  drc          3 of 3 items passed, 1464 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL plcrx_lane_eco (not signed off): 31 passed; failed: rebuilt;
                not applicable: levels, record

The views had not been built before that run (``make eco-signoff`` does not
build them; ``make signoff`` does). ``make eco-views-commit`` then renewed
the committed models, whose figures moved by up to 3.6 ps and whose area
grew by 1,866 um2 (the LEF is unchanged), and ``--only rebuilt`` passed
(5 of 5 items). The release run that follows runs every check together.

.. table:: Release 1.3 against release 1.2

   ==========================  ==============  ==============  ==============
   Figure                      1.2 (run 16)    Run 21          Run 23
   ==========================  ==============  ==============  ==============
   setup slack                 +0.613 ns       +0.612 ns       +0.612 ns
   hold slack                  +0.063 ns       +0.064 ns       +0.064 ns
   logic power                 14.72 mW        14.72 mW        14.717 mW
   IR drop, each rail          0.47%           0.47%           0.47%
   cell area                   0.603 mm2       0.609 mm2       0.611 mm2
   DRC                         0               0               0
   clk mean insertion at ss    3.853 ns        3.853 ns        3.853 ns
   clk skew at ss              0.281 ns        0.281 ns        0.281 ns
   ==========================  ==============  ==============  ==============

The clock figures are those of ``make timing-summary`` on the ECO layout with
sign-off's parasitics (worst setup +0.612 ns, worst hold +0.064 ns, equal to
sign-off's).

5 Project checks
================

``make eco-checks`` passed on this layout in 11 minutes, and its log was read:
the proof of the final netlist against the patched RTL (EQUIVALENT), the
cone's bad case (the cone by names alone failed its check), the patched
copy's unit testbenches (13 of 13), four-state reset check (6 runs) and
latencies (every figure as specified, the G3 frame 9,033 cycles), scan (eight
chains over all 8,954 scan flops), clock gating, the timing summary, the
power breakdown, the spare check (farthest register 225.4 um from its group,
mean 110.3 um), the 512x32 check and the floorplan check. ``gate_idle_tb``
took 83 s of the 120 s time-out beside the other testbenches (listed in
``tb/pending``).

6 Checked and not checked
=========================

Density
rules were not run by the DRC check, and the macros are black boxes to DRC
and LVS, as in every run. The 4,096 random patterns of the cone script show
a change but prove nothing; ``equiv`` and ``make eco-proof`` settle it.
