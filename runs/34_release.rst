====================================
Run 34: release bars of release 1.4
====================================

A clean clone of commit 0dfdf20 beside the lock, with an empty build folder,
was taken through ``make signoff SIGNOFF_OPTIONS="--release -j 10"``
(52 minutes): the layout from RTL to GDS at 8 threads, the views,
release 1.0's layout for the frozen comparison, the whole sign-off with the
release bars, and every project part of the target. Its final DEF equals that
of run 33 (MD5 3197ba51...).

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  bench        16 of 16 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  slack        48 of 48 items passed, 131 s
   PASS  frozen       4 of 4 items passed, 219 s
   PASS  power        4 of 4 items passed, 270 s
   PASS  rtl          7 of 7 items passed, 434 s
   PASS  mutants      2 of 2 items passed, 453 s
   PASS  lvs          11 of 11 items passed, 662 s
   PASS  drc          3 of 3 items passed, 1196 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 58 s
   PASS  record       23 of 23 items passed, 0 s
   figures: ... synth_cells=37956 ... cell_area_um2=5.8246e+05 ... power_mw=123.59
            setup_slack_ns=0.15996 hold_slack_ns=0.050571 ... logic_power_mw=13.618
   SIGNOFF PASS plcrx_lane: 33 passed; not applicable: levels

Every check of the sign-off command passed with the release bars, and the
record item found all 23 figures equal to ``runs/signoff.csv`` (run 33). The
goals of release 1.4 hold: logic power 13.618 mW (at most 14.0), cell area
582,456 um2 (at most 615,000) and setup slack +0.160 ns (at least 0.15).

The project parts of the target:

.. code-block:: text

   views                   check_views: all checks pass
   power-breakdown         written, and every bad case failed
   check                   floorplan, 512x32, power sources, revision, unloaded cells: passed
   unit                    UNIT PASS
   gate-idle-tests         gate-idle-tests PASS (every bad case rejected)
   revision-tests          revision-tests PASS
   xprop                   seeds 1 to 3, rst_n 8 and 12 cycles: PASS
   scan                    SCAN PASS (chains of 1266 to 1267 and 87 flops; cut and bypass copies fail)
   latencies               LATENCIES PASS
   mutant-tests            MUTANTS CAUGHT (19 of 19)
   survivor-tests          SURVIVOR TESTS PASS
   gating, gating-tests    99.9% of the flops gated; every bad case failed
   timing-summary          clk ss mean 4.312 ns, skew 0.279 ns; hclk ss mean 1.664 ns, skew 0.116 ns
   spare-check             201 groups, every register within 100 um (farthest 77.1 um)
   spare-check-cases       every bad copy failed the check, as it must
   spare-reach             D driver 77.2%, own Q 100%, slack covers T 95.1%
   check_revision          8 revision cells give 0x14 (release 1.4)
   release-1.3             both SHA-256 OK (release 1.3's ECO DEF and release 1.2's DEF)
   release-1.3-proof       PLCRX_REVISION=8'h13: EQUIVALENT, 1094 of 1094 compare points, 19 s

No part failed, so the target wrote no list of failed parts. ``make
release-1.3-proof`` built the checkout's RTL with ``PLCRX_REVISION`` at 8'h13,
release 1.3's number, in place of the design file's 8'h14, and proved it
equal to release 1.3's final ECO netlist with the spare cells and the 40
unloaded kept gates of that netlist set aside by name. **Release 1.4 is
commit 0dfdf20.**

The two clock insertion targets that sign-off does not judge, ``clk`` at
4.312 ns against 3.5 ns and ``hclk`` at 1.664 ns against 1.65 ns, stay in
``tb/pending`` with their causes and attempts (runs 32 and 33).

The commits after 0dfdf20 hold records and documents, and one change of the
flow's form: the layout tool's own repair options moved into
``tools/layout_hooks.tcl`` (commits d1d90a4 and 06c358b). The working tree's
rebuild with that change gave the same final DEF (MD5 3197ba51), so the
release stands for them.
