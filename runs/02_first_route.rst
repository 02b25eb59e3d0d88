=====================================
Run 02: first route to GDS
=====================================

The netlist with ``ACS_UNITS`` = 8 (36,094 cells after synthesis) was taken for
the first time through every stage after placement: port buffers, port
registers and SRAM drivers, clock trees, global and detailed routing, fill and
the GDS merge. The outer macro columns were moved 30 um in from the core edge
before this run. Flush with the edge, the address pins on the west edge of
``u_fft_mem0`` and ``u_est_mem0`` and on the east edge of ``u_rs_mem`` and
``u_surv_mem`` had no row within 100 um, so no driver could stand beside them.

The router finished with no violation and the global route had no overflow.
Between layouts the sign-off's slack and electrical checks were run on the
routed design. Slack passed at every corner, the limits did not:

.. code-block:: text

   FAIL  electrical   7 of 19 items passed, 92 s
         fail slew/func/ss_100C_1v60: 1617 pins over; worst u_viterbi_decoder.u_counter_gate.u_cell/SCE 1.434 ns (at most 0.5)
         fail capacitance/func/ss_100C_1v60: 14 pins over; worst u_est_mem1.u_macro/dout1[24] 35.21 fF (at most 27.56)
   PASS  slack        48 of 48 items passed, 93 s
   figures: period_ns=12.82 setup_slack_ns=0.63296 hold_slack_ns=0.028975

Most slew misses lie on the ``scan_en`` tree. Case analysis holds ``scan_en``
at a constant in both modes, so the timer computes no slew there and neither
repair saw these nets, while timing repair had rebuilt the tree's buffers as
small inverters. The load misses are SRAM read data pins whose routed wires
came out longer than the estimates.

Fix: repair of slew and load keeps a margin of 20% of each limit, and the nets
under case analysis are included (run 03).

.. table:: Figures of the run

   ==============================  =============
   Figure                          Value
   ==============================  =============
   Setup slack, sign-off           +0.633 ns
   Hold slack, sign-off            +0.029 ns
   Slew misses at ss_100C_1v60     1617 pins
   Load misses at ss_100C_1v60     14 pins
   Router violations               0
   Global route overflow           0
   Design area (cells and macros)  2.451 mm2
   ==============================  =============

Not run: every other sign-off check.
