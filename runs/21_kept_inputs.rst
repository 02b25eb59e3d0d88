==================================================
Run 21: the revision ECO with kept register inputs
==================================================

Run 19 left the ECO layout's ``clk`` tree later than release 1.2's: mean
insertion 3.857 ns against 3.853 ns and skew 0.306 ns against 0.281 ns, missing
the 0.30 ns target. This run found the cause in the size of the changed cone,
made the cone minimal, and ran the whole ECO configuration again with
``--record``. It also made two more attempts at the open ``equiv`` item and
mended the timing summary's port paths.

1 Cause
=======

Each layout was extracted with the flow's own rules (``make timing-summary
SUMMARY_EXTRACTION=flow``), and the capacitance of every clock net compared
with release 1.2's. The wiring of each clock net was compared shape by shape
with release 1.2's database (a net counts as moved if any shape differs).

.. table:: Clock nets against release 1.2, flow's extraction at ss

   ==============================  ==========  ==========  ===========  ============
   Layout                          clk mean    clk skew    clock nets   capacitance
                                                           moved        added
   ==============================  ==========  ==========  ===========  ============
   release 1.2 (run 16)            3.743 ns    0.297 ns    --           --
   first cone (run 19)             3.748 ns    0.327 ns    39           +465 fF
   first cone, obstructions        3.780 ns    0.343 ns    69           +538 fF
   beside the clock wires [1]_
   kept inputs (this run)          3.743 ns    0.297 ns    5            +26 fF
   ==============================  ==========  ==========  ===========  ============

.. [1] The route alone, run again on the database saved before it

In the first cone's layout the clock nets with the most added capacitance
(up to 12.6 fF on ``clknet_0__00646_``) gained it as coupling to the cone's
new nets and to the buffers that its repair put on them (``net30231``,
``eco_revision_net_70`` and others), which run across the register file. The
cause is thus the 329 cells of the cone and its 513 repair buffers, which the
router lays between the clock wires of the register file.

2 Attempts
==========

Obstructions beside the clock wires. Before the detailed route, a routing
obstruction was put on each free track next to a clock wire on met3 and
met4 (12,849 obstructions, 292 mm of track), and taken away after it. In the
ECO stage the router then moved 88 clock nets instead of 39 to make way (69
when the route alone ran again on the database saved before it), and on sign-off's
parasitics the ``clk`` mean rose to 3.916 ns and the skew to 0.432 ns, with
setup at +0.519 ns. Marking the clock wiring FIXED as well stopped the router
before it routed (DRT-0073: 14 pins, among them cells of the cone and spares,
had no access point). Routing the clock nets first (``-first_nets`` of the
router, with and without timing) changed nothing. The obstructions were
committed (0a9b338) and taken out again in the next commit.

Kept inputs. ``scripts/eco_cone.py`` now keeps the old logic of a changed
register input whose new values only add ones to its old ones, and ORs onto
the layout's net at the input the smallest new term that makes up the
difference (section 18.1 of the specification). For each REVISION bit the
term is the product of the bit and the PARAMS read select, which one a21o
cell lays. The cone is also cut at old nets of equal function on the random
patterns.

.. table:: The cone of the revision ECO

   ============================  ================  ===============
   Figure                        first cone        kept inputs
                                 (run 19)          (this run)
   ============================  ================  ===============
   cone cells                    329               18
   anchors in the layout         283               11
   repair buffers                513               3
   cells added (``frozen``)      1,471             651
   nets rerouted (``frozen``)    1,817             254
   old gates that lose their     266               0
   last load
   clock nets moved              39                5
   ============================  ================  ===============

The 18 cells are 8 a21o_2 (A1 the PARAMS read select, A2 the bit's tie cell,
B1 the kept input), the select in a nor2_1 and an and2_2, and the 8 revision
tie cells. ``make eco-proof`` proves the final netlist equal to the patched
RTL (EQUIVALENT). Counted in the final netlists, the cells whose outputs
nothing reads are 41 in release 1.2 (gates of the input stage's prefix adder
that its RTL keeps by attribute, though its last stage reads only some of
them), 49 with the first cone (the eight old drivers of the changed inputs
besides) and 41 with the kept inputs.

3 Sign-off
==========

On sign-off's parasitics the ``clk`` and ``hclk`` trees of the ECO layout have
release 1.2's figures again (``make eco-checks``, timing summary):

.. table:: Clock arrivals at the flip-flops, sign-off's parasitics

   =============  =============  =============  =============
   Figure         1.2 (run 16)   1.3, run 19    1.3, run 21
   =============  =============  =============  =============
   clk ss min     3.740 ns       3.740 ns       3.740 ns
   clk ss mean    3.853 ns       3.857 ns       3.853 ns
   clk ss max     4.021 ns       4.046 ns       4.021 ns
   clk ss skew    0.281 ns       0.306 ns       0.281 ns
   clk ff mean    1.481 ns       1.483 ns       1.481 ns
   hclk ss mean   1.632 ns       1.633 ns       1.633 ns
   hclk ss skew   0.205 ns       0.203 ns       0.204 ns
   =============  =============  =============  =============

The whole ECO configuration then ran on the new layout with ``--record``
(``make eco-signoff SIGNOFF_OPTIONS="--record -j 12"``, 33 minutes), which
renewed its row of ``runs/signoff.csv``:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 201 s
           error registers: 1 of 8954 registers' next states are undecided:
           u_rs_decoder.stage2_omega1[3] [open: tool: ...]
   PASS  frozen       7 of 7 items passed, 264 s
   PASS  mutants      2 of 2 items passed, 537 s
   PASS  lvs          11 of 11 items passed, 902 s
   PASS  drc          3 of 3 items passed, 1641 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 64 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN plcrx_lane_eco (not signed off): 31 passed; open: equiv;
                not applicable: levels, record

.. table:: Figures of the ECO layout

   ========================  ==============  ==============  ==============
   Figure                    1.2 (run 16)    1.3 (run 19)    1.3 (run 21)
   ========================  ==============  ==============  ==============
   setup slack, func ss      +0.613 ns       +0.608 ns       +0.612 ns
   hold slack                +0.063 ns       +0.064 ns       +0.064 ns
   logic power, workload     14.72 mW        14.73 mW        14.72 mW
   IR drop, each rail        0.47%           0.47%           0.47%
   cell area                 603,440 um2     614,285 um2     609,087 um2
   wire length               2,716 mm        2,769 mm        2,720 mm
   cells added               none            1,471           651
   cells moved, removed,     none            none            none
   resized
   nets rerouted             none            1,817           254
   ========================  ==============  ==============  ==============

The mutants check passed with the same four survivors as run 19 (6, 31, 91
and 109); 109 stays listed, since the testbench is held by the lock.

4 Equivalence
=============

``equiv`` was tried again on the new layout and leaves
``u_rs_decoder.stage2_omega1[3]`` undecided, as before; the eight changed
inputs are proved. As a further attempt at the cause, the resynthesis was
told to build its operators as release 1.2's synthesis did: a reference run
of the frozen RTL, whose netlist equals release 1.2's byte for byte, wrote
the synthesis's record of its operator choices, and the patched RTL was
synthesized against it (161 of 174 operators built alike). The fan-in of
the undecided register still differs in its gates (190 cells against release
1.2's 184), and the check left the same register undecided. That build was
not kept. The item stays a tool row in ``tb/pending``.

5 Timing summary
================

``flow/timing_summary.tcl`` read the constraints before the parasitics, so
the port delays, which follow the arrival at their reference registers, took
the unextracted tree's arrival, and the summary's worst port paths read about
0.1 ns short of sign-off's. The parasitics are now read first. On the ECO
layout the summary's worst setup is +0.612 ns and its worst hold +0.064 ns,
equal to sign-off's (+0.506 ns and +0.060 ns before); its clock arrivals are
unchanged, and both bad inputs of ``make timing-summary-cases`` still fail.
