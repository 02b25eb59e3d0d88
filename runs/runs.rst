===========
Layout runs
===========

Each run of the layout flow that decided something is listed below, with its
record in this folder. Slack and DRC figures are those of the sign-off command
wherever it was run (setup at ss_100C_1v60 with extracted parasitics and 5%
OCV, hold at the worst of all corners), otherwise those of the flow at the
stage named. Figures that involve the SRAM macros rest on their typical-only
timing views and are estimates.

.. table:: Runs of the layout flow

   ===  ==========================  =============  ========  ========  =========  ========  ==========  ==============
   Run  Record                      Stage reached  WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC         Area
   ===  ==========================  =============  ========  ========  =========  ========  ==========  ==============
   01   ``01_trial_placement``      placement      +0.81     0         -0.54      0         not run     48% placed
   02   ``02_first_route``          GDS            +0.633    0         +0.029     0         0 (router)  2.451 mm2 [1]_
   03   ``03_limit_margins``        GDS, ECO       -0.019    -0.032    +0.063     0         0 (router)  2.446 mm2 [1]_
   04   ``04_held_nets_trunk``      GDS, ECO       +0.348    0         +0.046     0         0 (router)  0.485 mm2 [2]_
   05   ``05_clock_slew_antennas``  GDS, antennas  +0.584    0         +0.089     0         0 (router)  0.498 mm2 [2]_
   06   ``06_full_signoff``         full sign-off  +0.584    0         +0.089     0         16 (npc.2)  0.498 mm2 [2]_
   07   ``07_npc_padding``          full sign-off  +0.264    0         +0.102     0         0           0.494 mm2 [2]_
   08   ``08_estimates``            routed [3]_    +0.122    0         +0.052     0         0 (router)  2.522 mm2 [1]_
   09   ``09_repipelined``          routed [3]_    +0.062    0         +0.064     0         0 (router)  2.571 mm2 [1]_
   10   ``10_clean_signoff``        full sign-off  +0.080    0         +0.064     0         0           0.602 mm2 [2]_
   11   ``11_release_bars``         release bars   +0.080    0         +0.064     0         0           0.602 mm2 [2]_
   12   ``12_release``              release 1.0    +0.080    0         +0.064     0         0           0.602 mm2 [2]_
   13   ``13_clock_tree``           full sign-off  +0.363    0         +0.060     0         0           0.611 mm2 [2]_
   14   ``14_balance_extraction``   full sign-off  +0.403    0         +0.060     0         0           0.616 mm2 [2]_
   15   ``15_release``              release 1.1    +0.403    0         +0.060     0         0           0.616 mm2 [2]_
   16   ``16_gated_rtl``            full sign-off  +0.613    0         +0.063     0         0           0.603 mm2 [2]_
   17   ``17_release``              release 1.2    +0.613    0         +0.063     0         0           0.603 mm2 [2]_
   18   ``18_revision_eco``         ECO, partial   +0.608    0         +0.064     0         0 (router)  not measured
   19   ``19_revision_signoff``     ECO sign-off   +0.608    0         +0.064     0         0           0.614 mm2 [2]_
   20   ``20_release``              release 1.3    +0.608    0         +0.064     0         0           0.614 mm2 [2]_
   21   ``21_kept_inputs``          ECO sign-off   +0.612    0         +0.064     0         0           0.609 mm2 [2]_
   22   ``22_release``              release 1.3    +0.612    0         +0.064     0         0           0.609 mm2 [2]_
   23   ``23_carried_register``     ECO sign-off   +0.612    0         +0.064     0         0           0.611 mm2 [2]_
   24   ``24_release``              release 1.3    +0.612    0         +0.064     0         0           0.611 mm2 [2]_
   25   ``25_stronger_tests``       tests only     not run   not run   not run    not run   not run     unchanged
   26   ``26_release``              release 1.3    +0.612    0         +0.064     0         0           0.611 mm2 [2]_
   27   ``27_release``              release 1.3    +0.612    0         +0.064     0         0           0.611 mm2 [2]_
   28   ``28_revision_in_rtl``      RTL and proof  not run   not run   not run    not run   not run     not run
   29   ``29_base_layout``          full sign-off  +0.172    0         +0.096     0         0           0.634 mm2 [2]_
   30   ``30_base_record``          full sign-off  +0.172    0         +0.096     0         0           0.634 mm2 [2]_
   31   ``31_release``              release bars   +0.172    0         +0.096     0         0           0.634 mm2 [2]_
   32   ``32_clock_tree_trials``    trials, part   +0.160    0         +0.051     0         not run     not measured
   33   ``33_release_1_4_layout``   full sign-off  +0.160    0         +0.051     0         0           0.582 mm2 [2]_
   34   ``34_release``              release bars   +0.160    0         +0.051     0         0           0.582 mm2 [2]_
   35   ``35_scan_sram_pins``       checks, part   +0.160    0         +0.051     0         not run     unchanged
   36   ``36_release``              release bars   +0.160    0         +0.051     0         0           0.582 mm2 [2]_
   37   ``37_release``              release bars   +0.160    0         +0.051     0         0           0.582 mm2 [2]_
   ===  ==========================  =============  ========  ========  =========  ========  ==========  ==============

.. [1] Cells and macros at global route, by the layout tool
.. [2] Standard cells without fill and taps, by the sign-off command
.. [3] Flow's own extraction of the routed layout, before any ECO round

Run 01 timed ideal clocks on placement estimates. Runs 02 to 05 ran only some
sign-off checks between layouts, which each record lists. Runs 06 and 07 ran
the whole sign-off, and run 07 gave SIGNOFF PASS. Run 08 fitted the wire
estimates to the extraction and stopped at the routed layout. Run 09 rebuilt
the layout from the re-pipelined and fully gated RTL, which met every limit
before the ECO stage. Run 10 signed that layout off from a clean checkout. Run 11 rebuilt it from a
clean checkout and passed the release bars with the same figures. Run 12
is the release run of 1.0 (commit de8f75d), with the bench's margins case; its
layout and figures equal those of run 10. Run 13 rebuilt the clock tree of
release 1.1 on 1.0's placement and failed only the logic power goal. Run 14
balanced the tree on sign-off's extraction and renewed ``runs/signoff.csv``.
Run 15 ran the release bars on a clean checkout of release 1.1 and failed on
the logic power goal alone. Run 16 signed off the RTL with every register but the
synchronizers behind a gate and each gate as one cell at the centre of its
registers, renewed ``runs/signoff.csv`` and met the logic power goal; its
verdict failed only on a pending row under which nothing failed any more. Run 17
ran the release bars on a clean checkout of release 1.2 and gave SIGNOFF
PASS. Run 18 made the revision ECO of release 1.3 on release
1.2's rebuilt layout and ran parts of its sign-off only. Run 19 ran the ECO's
whole sign-off, fixed the three faults of the ECO stage that it found, and
left only the equiv item open. Run 20 ran the release bars on a clean
checkout of release 1.3's candidate, 4805719: release 1.2 passed, and the ECO
failed on the equiv item alone. Run 21 made the ECO with kept register inputs,
an 18-cell cone that leaves the clock tree at release 1.2's figures, and ran
its whole sign-off with the equiv item alone open. Run 22 ran the release
bars on a clean checkout of the new candidate, ed56426: release 1.2 passed,
and the ECO failed on the equiv item alone. Run 23 carried the undecided
register's input into the ECO's cone, fixed a fault of the cone script that
this showed, and the equiv check passed; its whole sign-off failed only on
the views, which had not been built before it, and passed that check once
they were. Run 24 ran the release bars on a clean checkout of b2675e0 and
gave SIGNOFF PASS for release 1.2 and for the ECO: release 1.3. Run 25 added
the queue order case, answered the survivors of two more mutant draws and ran
the checks that need no layout, with release 1.3's layout unchanged. Run 26
ran the release bars on a clean checkout of ccc6ec0 with those tests and gave
SIGNOFF PASS for release 1.2 and for the ECO. Run 27 repeated them on
e20e632, whose target also runs the idle bench's bad cases, with the same
verdicts. Run 28 took release 1.3's change into the RTL and the testbench,
rebuilt release 1.3 from its commit and proved the RTL equal to its netlist.
Run 29 laid out the base layout of the next release from that RTL with spare
groups placed before the clock tree, and its sign-off failed on a slew that
the antenna stage caused, which the flow now avoids, and on the logic power
goal. Run 30 renewed ``runs/signoff.csv`` from the base layout on a clean
clone, with only the logic power goal open. Run 31 ran the release bars on a clean checkout
of 8436528, and failed on the pending logic power goal alone. Run 32
measured the base tree's causes at the tree stage, wrote the plan of section
3.4 of the specification after tree-stage trials and four trial layouts, the last at
13.62 mW. Run 33 laid out release 1.4 from commit a936f67 and renewed
``runs/signoff.csv`` on a clean clone; every goal passed, and the clock
insertion targets of ``clk`` and ``hclk`` stay pending. Run 34 ran the release
bars on a clean checkout of 0dfdf20: SIGNOFF PASS, and every project part of
the target passed, so release 1.4 is commit 0dfdf20. Run 35 rebuilt that
layout and ran the scan shift simulation on its final database and measured
its SRAM address and mask pins, which the timing summary now holds to
0.10 ns, since the SDC cannot hold a pin. Run 36 ran the release bars on
afe8fd2, which holds both, and failed on the faults check alone, because a
fault's patch no longer applied to the sign-off configuration. Run 37 ran
them on e5ebc91, with the patch renewed: SIGNOFF PASS with the same layout,
and every project part of the target passed.
