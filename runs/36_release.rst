=======================================================
Run 36: release bars of release 1.4 with the new checks
=======================================================

A clean clone of commit afe8fd2 beside the lock, with an empty build folder,
was taken through ``make signoff SIGNOFF_OPTIONS="--release -j 10"``
(67 minutes). The commit adds the scan shift simulation on the final database
and the timing summary's limit on the SRAM address and mask pins (run 35) to
release 1.4. Its final DEF equals that of runs 33 to 35 (MD5 3197ba51...).

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 211 s
           note: 201 listed macro pins are held to the SDC's limits in place of their own
   PASS  ir           2 of 2 items passed, 468 s
   PASS  drc          3 of 3 items passed, 1448 s
   ERROR faults       2 of 3 items passed, 72 s
           error sram_512x32_macro: patch exited with 1: 1 out of 1 hunk FAILED -- saving rejects to file signoff/plcrx_lane.toml.rej
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL plcrx_lane (not signed off): 32 passed; failed: faults; not applicable: levels

Every other check passed with the release bars, and the record equalled
``runs/signoff.csv``. The fault of the withdrawn 512x32 macro adds a macro
entry to the sign-off configuration by a patch whose context held the old
comment above the SRAM pin waiver, which commit afe8fd2 had rewritten, so the
patch no longer applied. Commit e5ebc91 renews the patch's context and line
number; the three fault patches then apply to a copy of the tree.

Every project part of the target passed, among them:

.. code-block:: text

   scan shift  build/scan/netlist.v  BENCH PASS as it must, in 1 s
   scan shift  build/scan/cases/cut/netlist.v  BENCH FAIL as it must, in 0 s
   scan shift  build/scan/cases/bypass/netlist.v  BENCH FAIL as it must, in 1 s
   SCAN PASS
   scan shift  build/scan/cases/inverted/netlist.v  BENCH FAIL as it must, in 1 s
   ss_100C_1v60   201    29         0.062  0.074  u_deint_mem2.u_macro/addr1[4]               0
   ff_n40C_1v95   201    29         0.028  0.033  u_deint_mem2.u_macro/addr1[4]               0
   timing-summary: a limit of 0.05 ns on the SRAM pins fails as it must
   proof: verdict EQUIVALENT (exit 0), 1094 of 1094 compare points compared

Run 37 repeats the release run on e5ebc91.
