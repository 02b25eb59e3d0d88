==================================================
Run 28: the revision field in the RTL, release 1.3
==================================================

Release 1.3 had added ``PARAMS[15:8]`` by an ECO on release 1.2's routed
layout, with the RTL and testbench changes held as patches. This run takes
the change into ``rtl/`` and ``tb/``, rebuilds release 1.3 from its commit,
proves the RTL equal to its final netlist, and tries the spare plans and the
spare flops' hook-up for the new base layout. The base layout itself and its
sign-off are run 29.

1 RTL and testbench
===================

``rtl/revision_tie.sv`` holds one conb_1 a bit, as in release 1.3, and the
register file takes ``REVISION`` from the top level, whose value is the
define ``PLCRX_REVISION`` of ``design.json`` (8'h13). Synthesis, the
reference of the proofs and every simulation take the defines from the same
file. The synthesized netlist has 37,750 cells, the same count as release
1.3's resynthesis, and the eight cells as ``u_register_file.u_revision.g_bit[i].u_cell``.
The floorplan marks them don't-touch, and they come through tie fan-out,
which inserts 93 other tie cells, with their names and pins.

.. code-block:: text

   PASS  build/flow/synth/plcrx_lane.v: 8 revision cells give 0x13 (release 1.3)
   PASS  build/flow/drivers.def: 8 revision cells give 0x13 (release 1.3)
   FAIL  build/eco/final.def: revision cells give 0x13, expected 0x14

The testbenches check the field against ``PLCRX_EXPECTED_REVISION``, the
bench's own define. ``make revision-tests`` builds ``ahb_bridge_tb`` and the
top-level run ``+test=reset_sweep +seed=9`` four ways.

.. table:: make revision-tests

   ===========================  ====================  =====================
   Defines (design, bench)      ahb_bridge_tb         Top-level run
   ===========================  ====================  =====================
   1.3, 1.3                     PASS                  PASS
   1.4, 1.4                     PASS                  PASS
   1.3, 1.4                     FAIL, 14 errors       FAIL, 3 errors
   1.4, 1.3                     FAIL, 14 errors       FAIL, 3 errors
   ===========================  ====================  =====================

The sign-off fault ``tests/faults/revision_value.patch`` sets the design's
define to 8'h14, and every bench run fails on its first PARAMS read::

   ERROR at 533.0 ns: PARAMS read 0x00001408: revision 1.4 in [15:8], expected 1.3

The read after power-up adds 14 ``clk`` cycles to the workload run (115,159 to
115,173). It also moved the timing of the run under which ``make
mutant-tests`` listed ``m103_queue_channel``, which that run had caught only
by its timing (at seeds 15 and 18 of 15 to 22 before, 17 and 18 after). The
mutant is now listed under the ``queue_order`` run, which caught it at every
seed tried (7, 8, 21). ``make unit``, ``xprop``, ``latencies``,
``gate-idle-tests`` and ``mutant-tests`` (19 of 19 caught) passed. The bench's
twelve runs took 53 and 56 s on a loaded machine, against 40 s, with no
measurable difference from the added read (45.1 against 42.9 s and 47.9
against 52.1 s in pairs).

2 Release 1.3 rebuilt
=====================

``make release-1.3`` takes commit b2675e0 into ``build/release-1.3``, gives
it a git index, since its ``eco-source`` copies the files that git tracks,
and runs its ``make eco-revision``. At 8 threads the whole rebuild took about
8 minutes, and a second call, with every stage up to date, 57 s.

.. code-block:: text

   build/release-1.3/src/build/eco/final.def: OK     (3104ae93..., run 23)
   build/release-1.3/src/build/flow/final.def: OK    (dd193625..., run 17)

A copy of the ECO DEF with one byte changed failed the check.

3 The RTL against release 1.3
=============================

``make release-1.3-proof`` proves the RTL of the checkout with
``PLCRX_REVISION`` at 8'h13 against the netlist of release 1.3's final ECO
database, with ``scan_en`` at 0 and the scan outputs off both sides. The 630
spare cells and the 40 gates that the RTL keeps by attribute though they
drive nothing in that layout are set aside by name.

.. code-block:: text

   release-1.3-proof: set aside by name: spare_group_*, 16 gates of the input stage, 24 of the Viterbi decoder
   proof_netlist: set aside  630 cells named spare_group_*
   proof_netlist: set aside   40 cells named in full
   proof: verdict EQUIVALENT (exit 0), 1094 of 1094 compare points compared (52 outputs, 547 macro pins, the rest register inputs), SAT UNSAT
   proof: registers 9149 in the RTL, 9119 in the netlist; 18.7 s wall, 51.2 s CPU, 1615 MB
   proof: PASS, every compare point proved by a checked certificate

The target took 89 s in all. With the define at 8'h14 the same proof found
``hrdata[10]`` different (NOT-EQUIVALENT, 394 s), and a copy of the report
with 1,090 of 1,094 points compared failed the verdict check.

Setting the cells aside showed that the README and section 18 had counted
them wrongly. The gates kept by attribute that drive nothing are 16 of the
input stage's prefix adders and 24 of the Viterbi decoder's ACS adders, not 41
of the input stage. The 41st unloaded cell of release 1.2 is a clock leaf
buffer without sinks (``clkbuf_leaf_61_clk``).

4 Spare plans and the spare flops
=================================

The plans below were made on the new placement (``spares`` stage, 4
threads, in a scratch folder) and taken through the tree and, at 75 um,
global routing. Area and leakage are the spare cells' own, from the cell
library.

.. table:: Spare plans

   ======  ======  =====  ==========  ============  ============  ====================
   Radius  Groups  Cells  Area (um2)  Leakage tt    Within 100    Within 100 um after
   (um)                               (nW)          um, placed    the tree (farthest)
   ======  ======  =====  ==========  ============  ============  ====================
   100     137     1,918  16,800      7.4           99.84%        not run
   90      166     2,324  20,355      9.0           100%          99.99% (122.0 um)
   85      192     2,688  23,543      10.4          100%          99.99% (110.6 um)
   80      218     3,052  26,731      11.8          100%          100% (86.5 um)
   75      221     3,094  27,099      12.0          100%          100% (79.1 um)
   ======  ======  =====  ==========  ============  ============  ====================

At 85 and 90 um, repair in the tree stage moved and resized
``u_input_stage.fe_ready`` 114 um, beyond 100 um of its group, so the flow
plans at 75 um. The count does not fall steadily with the radius, since the
plan is greedy. On release 1.2's layout the plan at 100 um now takes 153
groups, where section 18.4 had 156, because redundant groups are dropped.

A tree trial with the 221 spare flops' clock pins on ``clk`` gave the figures
below. A spare flop's use is unknown, so it could sit behind no clock gate.

.. table:: Spare flops on the clock tree (tree stage, placement estimate)

   ============================  ============  ============
   Figure                        Off the tree  On ``clk``
   ============================  ============  ============
   ``clk`` sinks                 8,887         9,108
   Clock buffers                 967           1,292
   Leaf buffers                  722           931
   Clock wire (um)               227,752       261,281
   Clock power, typical corner   18.0 mW       20.5 mW
   ============================  ============  ============

The flops' own clock pins draw 3.16 uW each at 78 MHz. The flops stay off the
tree and the scan chains, as section 18.3 of the specification explains. The
don't-touch flops did not stop the tree builder in either trial.

Without spare groups, the new RTL laid out with the unchanged flow gave
+0.238 ns of setup and +0.075 ns of hold at sign-off (``--only
slack,electrical``).

Not run here: the whole sign-off of the base layout (run 29). The tree
trial's power is the placement estimate of the tree stage, not sign-off's.
