==========================================
Run 17: release bars of release 1.2, PASS
==========================================

``make signoff SIGNOFF_OPTIONS="--release -j 10"`` ran on a clean clone of
commit e2082d5 with an empty build folder. It rebuilt release 1.0 from its
commit for the frozen comparison, synthesis, the layout (its final DEF is byte
for byte that of run 16) and the views, and ran the whole sign-off with the
release bars in 40 minutes.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 217 s
   PASS  clocks       16 of 16 items passed, 315 s
   PASS  frozen       4 of 4 items passed, 343 s
   PASS  drc          3 of 3 items passed, 1615 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 68 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS plcrx_lane: 33 passed; not applicable: levels

Every check of the sign-off command passed, the logic power goal at
14.718 mW against at most 16.0, and record 23 of 23 against
``runs/signoff.csv`` of run 16, which the release bars compare and do not
rewrite. The figures are those of run 16.

The project checks of the ``signoff`` target ran after sign-off and were read
before this record was written. All passed, and the
target ended with status 0: the floorplan check, the 13 unit testbench runs
(``gate_idle_tb`` in 66 s), the six four-state reset runs, the scan shift,
the latencies, the gating share and its cases, the timing summary (equal to
run 16's) and the 512x32 check of both netlists and the DEF.

The project's own target of a mean ``clk`` insertion of at most 3.5 ns at ss
is not a sign-off item. It stays missed at 3.853 ns (run 16's timing summary,
equal here) and listed in ``tb/pending``. The same commit passed CI
(``.ci/run`` on a clean clone with an empty HOME) in 13.7 minutes.
