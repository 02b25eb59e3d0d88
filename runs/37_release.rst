====================================================
Run 37: release bars of release 1.4, checks renewed
====================================================

A clean clone of commit e5ebc91 beside the lock, with an empty build folder,
was taken through ``make signoff SIGNOFF_OPTIONS="--release -j 10"``
(64 minutes). Its final DEF equals that of runs 33 to 36 (MD5 3197ba51...),
so the layout of release 1.4 is unchanged.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 162 s
           note: 201 listed macro pins are held to the SDC's limits in place of their own
   PASS  ir           2 of 2 items passed, 471 s
   PASS  drc          3 of 3 items passed, 1509 s
   PASS  faults       3 of 3 items passed, 77 s
   PASS  record       23 of 23 items passed, 0 s
   figures: ... cell_area_um2=5.8246e+05 ... setup_slack_ns=0.15996 hold_slack_ns=0.050571 ... logic_power_mw=13.618
   SIGNOFF PASS plcrx_lane: 33 passed; not applicable: levels

Every check of the sign-off command passed with the release bars, the
fault patches applied again, and the record found all 23 figures equal to
``runs/signoff.csv`` (run 33). The static drop, with every SRAM counted at
8 mW:

.. code-block:: text

   drop/VGND 0.47194 % (at most 3), 8.5 mV at u_deint_mem0.u_macro (1391.73, 1589.35)
   drop/VPWR 0.45861 % (at most 3), 8.26 mV at u_deint_mem2.u_macro (1391.73, 947.65)

Every project part of the target passed: the views and their 17 faulty
copies, the power breakdown, ``make check``, the unit benches, the idle and
revision bad cases, the four-state reset check, the latencies, 19 of 19
mutant patches caught, the survivor bench, the gating, the spare checks,
``check_no_512x32``, ``check_floorplan`` and ``check_revision`` on the final
DEF, release 1.3 rebuilt with both SHA-256 equal, and its proof (EQUIVALENT,
1,094 of 1,094 compare points). The two new parts:

.. code-block:: text

   scan shift  build/scan/netlist.v  BENCH PASS as it must, in 0 s
   scan shift  build/scan/cases/cut/netlist.v  BENCH FAIL as it must, in 0 s
   scan shift  build/scan/cases/bypass/netlist.v  BENCH FAIL as it must, in 1 s
   SCAN PASS
   scan shift  build/scan/cases/inverted/netlist.v  BENCH FAIL as it must, in 1 s

   Corner        Pins  Tied  Least driven  Worst  Worst pin                      Over the limit
   ss_100C_1v60   201    29         0.062  0.074  u_deint_mem2.u_macro/addr1[4]               0
   ff_n40C_1v95   201    29         0.028  0.033  u_deint_mem2.u_macro/addr1[4]               0
   timing-summary: a limit of 0.05 ns on the SRAM pins fails as it must

The shift simulation ran on ``build/flow/final.odb``, the database that is
handed off. The clock insertion targets of ``clk`` and ``hclk`` stay pending
as in run 33, and the SRAM pins stay in ``tb/pending`` as a ``tool:`` row,
since sign-off can hold them only to the SDC's design-wide 0.5 ns.
