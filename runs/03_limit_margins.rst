=====================================
Run 03: limit margins and ECO rounds
=====================================

Slew and load repair now kept 20% of each limit in hand and buffered the
ports under case analysis, and the ECO stage was added: it extracts the routed
layout at both RC corners, repairs timing and limits where the extraction shows
a miss, and routes the changed nets again, for up to three rounds.

The extraction showed how far the estimates had been off. The global route
estimate gave a setup slack of +0.27 ns, the extracted layout -1.28 ns, on a
path of about 45 cell levels in one stage of the demapper
(``u_demapper.sym_mod[1]`` to ``u_demapper.proj_x0[31]``). After the ECO round
the flow's own extraction gave -0.003 ns, and sign-off gave:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 108 s
         fail slew/func/ss_100C_1v60: 1410 pins over; worst rebuffer10495/A 1.219 ns (at most 0.5)
   FAIL  slack        47 of 48 items passed, 108 s
         fail setup/func/ss_100C_1v60: -0.01852 ns (at least 0), scan_in[6] to u_viterbi_decoder.g_metric_group[7].g_upper.g_upper_slot[19].metric_q[6]$_DFF_P_/SCD; 2 of 16292 endpoints miss, by 0.03163 ns in all
   figures: period_ns=12.82 setup_slack_ns=-0.01852 hold_slack_ns=0.062951

The slew misses had moved from the port nets to the inner nets of the
``scan_en`` tree, which stay constant under case analysis, and to tie nets of
far constants, such as the D input of ``u_reset_sync.stage1``. Buffering the
ports alone does not reach these. The setup miss is a scan input whose port
buffer hold repair had turned into a delay cell (1.16 ns at the slow corner),
into a first flop clocked 0.55 ns before the mean arrival.

Fix (run 04): case analysis is lifted while limits are repaired and counted,
each constant input gets a tie cell of its own, and the extraction sets the
kit's via resistances, which the technology LEF lacks.

.. table:: Before and after the ECO round, at ss_100C_1v60

   ==============================  ============  ============
   Figure                          Before ECO    After ECO
   ==============================  ============  ============
   Setup slack, own extraction     -1.283 ns     -0.003 ns
   Setup slack, sign-off           not run       -0.019 ns
   Setup TNS, sign-off             not run       -0.032 ns
   Hold slack, sign-off            not run       +0.063 ns
   Slew misses, sign-off           not run       1410 pins
   Router violations               0             0
   Design area (cells and macros)  2.446 mm2     not recorded
   ==============================  ============  ============

Not run: every other sign-off check.
