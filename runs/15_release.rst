=================================================
Run 15: release bars of release 1.1, FAIL (goal)
=================================================

``make signoff SIGNOFF_OPTIONS="--release -j 10"`` ran on a clean clone of
commit a95e304 with an empty build folder. It rebuilt release
1.0 from its commit for the frozen comparison, synthesis, the layout (its final
DEF is byte for byte that of run 14) and the views, and ran the whole sign-off
with the release bars in 42 minutes.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 308 s
   PASS  drc          3 of 3 items passed, 1828 s
   FAIL  goals        3 of 4 items passed, 0 s
         fail logic_power_mw: 19.929 (at most 16) [open: ...]
   PASS  faults       2 of 2 items passed, 98 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL plcrx_lane (not signed off): 32 passed; failed: goals; not applicable: levels

Under the release bars a pending item is not open but failed, so the run gives
SIGNOFF FAIL on the logic power goal alone. Every other check passed, record
23 of 23 against ``runs/signoff.csv`` of run 14. The project checks ran after
sign-off and were not read before this record was written. The figures are
those of run 14. Release 1.1 is not signed off.
