====================================================
Run 32: clock tree trials for release 1.4
====================================================

The base layout (runs 29 to 31) drew 16.51 mW of logic power on the
workload, 2.5 mW over the goal of release 1.4 (at most 14.0 mW), and almost
all of the rise over release 1.2 was in the ``clk`` tree. This run measured
the tree's causes on the base placement, tried remedies at the tree stage and
on four trial layouts, and wrote the plan of section 3.4 of the
specification from what they showed, after those trials and before the
candidate of run 33 was laid out. None of
the trial layouts is kept; the figures below come from their logs and from
sign-off runs limited to ``size,slack,electrical,power,goals``. The candidate
that run 33 lays out is the last trial's flow.

1 The base tree by part
=======================

The clock power of each part of the tree was first estimated at the tree
stage, with the typical corner's cells, placement wire estimates, the clock
on every free-running pin and, on each gated branch, the gate's enable share
of the base layout's workload (the median gate is enabled in 7% of the
cycles). The estimate of the base tree is close to sign-off's split of run 29.

.. table:: Base tree by part, tree-stage estimate against sign-off (mW, cells)

   ============================  ===============  ===============
   Part                          Estimate         Sign-off
   ============================  ===============  ===============
   Free-running, upper levels    2.05 (111)       2.19 (111)
   Free-running, leaves          1.60 (83)        1.69 (83)
   Gated, upper levels           0.45 (134)       0.69 (195)
   Gated, leaves                 1.47 (639)       0.96 (614)
   ============================  ===============  ===============

Three causes stood out: the free-running delay in front of every gate that
balanced it to the demapper's pipeline branch (1.6 to 1.8 ns deep behind
its gate, against 0.3 to 1.0 ns for most others), 40 large buffers that
delayed the macro clock pins on the free clock, and the ECO balance, which
put a clkbuf_16 on 426 leaf nets in its first round. The timing repair also
padded hold well past the ends that failed: in one ECO round eight failing
ends took 936 hold buffers.

2 Tree-stage trials
===================

Each trial rebuilt the tree stage from the base layout's spare stage.

.. table:: Tree-stage trials (estimated clock power on the workload)

   ===================================================  =========  ==================  ====================
   Trial                                                Power      clk latency (est.)  Note
   ===================================================  =========  ==================  ====================
   Base, one pass                                       6.37 mW    3.79 to 4.08 ns     run 29's tree
   Branches first, padded to the deepest, bound 0.2 ns  6.13 mW    3.71 to 4.00 ns     902 gated leaves
   Same, 8 copies of the 5 widest gates                 6.15 mW    3.77 to 4.12 ns     deepest 1.50 ns
   Branches bound 0.35 ns, clusters of 64 and 300 um    5.29 mW    3.55 to 3.79 ns     leaves resized [1]_
   Same, branches held while the free part is built     5.92 mW    4.50 to 4.70 ns     160 free cells
   Branches bound 0.35 ns, default clusters, held       5.13 mW    3.83 to 4.13 ns     adopted
   Same, no inverters on the free part                  5.18 mW    4.15 to 4.36 ns     5.00 mW with [2]_
   One pass without balance, pads after                 not run    2.14 to 4.37 ns     1,250 pads
   ===================================================  =========  ==================  ====================

.. [1] The second pass of the tree builder resized the leaf buffers of the
   branches to buf_16, 0.52 ns of slew after extraction, so the branches are
   now held (don't-touch) while the free-running part is built.
.. [2] A rerun of the adopted settings beside it, after the macro chains had
   been added to the flow.

Splitting the five widest register groups into eight gates lowered the
deepest branch only from 1.62 to 1.50 ns, and the free-running part had to
reach eight more gates, so it gained nothing. A single pass without the
builder's balance put the deepest branch 4.4 ns from the pin, to which every
other branch would have to be padded. The adopted trial lowered the
estimated clock power by 1.24 mW, nearly all of it in the free-running
part (from 3.65 to 2.29 mW).

3 Trial layouts
===============

Each trial was laid out to GDS and signed off in part.

.. table:: Trial layouts, sign-off's figures

   =====  =============================================  ========  ======  ======  ==========  =======
   Trial  Change against the row above                   Logic     Setup   Hold    Electrical  Hold
                                                         power     ns      ns                  buffers
   =====  =============================================  ========  ======  ======  ==========  =======
   Base   run 30                                         16.51 mW  +0.172  +0.096  pass        2,168
   A      branches first and padded, setup on failing    14.85 mW  +0.029  +0.107  2 pins      2,132
          paths alone at the tree and global route
   B      macro pins on delay cells, hold where it       15.48 mW  +0.111  +0.051  11 pins     152
          misses, pads beside the branch root
   C      pads at the gate, slow stages sized up, ECO    14.31 mW  +0.346  +0.052  pass        69
          balance by pads, ECO setup aim 0.22 ns
   D      RTL of release 1.4, the placer keeps no        13.62 mW  +0.160  +0.051  pass        169
          repair buffers
   =====  =============================================  ========  ======  ======  ==========  =======

The failures and their fixes:

- Trial A: a clkbuf_2 pad drove the wire to a branch root 1,700 um away
  (the gate of four registers spread over the die), 0.503 ns of slew. Pads
  whose output slew passes 0.3 ns at the tree stage are now clkbuf_8.
- Trial B: the macro chains' first buffer, a clkbuf_4 at the gate, drove the
  wire to the macro (0.67 ns of slew), and placing the pads beside the
  branch root instead of the gate made the gates drive the long wires, which
  changed their delay after the branches were measured, so the free part
  came out 0.75 ns later. Pads stand at the gate again, and the chain
  stages are sized up by the same slew rule. Its power rose because the ECO
  balance put 544 clkbuf_16 on early leaves (1.36 mW).
- Trial C: the ECO balance pads a gate whose leaves all arrive early right
  behind it, 51 stages for 51 gates in its first round, and only one leaf
  took a clkbuf_16 (0.018 mW against 0.47 to 1.36 mW).
- Trial D: with the placer's repair buffers gone, setup came out at +0.160 ns
  against the goal of 0.15 ns. The worst path is ``scan_in[1]`` into a scan
  input of the RS decoder through a hold delay cell. The ECO now aims at
  0.30 ns.

Hold buffers fell from 2,168 to 169 because the repair now pads only
the ends that miss the margin (``-hold_missed_only``) and the tree's branches
are balanced before routing. The first ECO round that balances the tree
leaves hold to the next round.

Not run here: every check but those named. The trial layouts were not kept.
