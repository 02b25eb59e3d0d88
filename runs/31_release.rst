========================================
Run 31: release bars on the base layout
========================================

``make signoff SIGNOFF_OPTIONS="--release -j 10"`` ran on a clean clone of
commit 8436528 beside the lock, with an empty build folder, in 53 minutes.
The layout, its views and the figures equal those of run 30, and
``record`` passed against the renewed ``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 60 s
   PASS  drc          3 of 3 items passed, 1218 s
   PASS  record       23 of 23 items passed, 0 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail logic_power_mw: 16.512 (at most 16) [open: 16.51 mW against at most 16.0 on the base layout ...]
   SIGNOFF FAIL plcrx_lane (not signed off): 32 passed; failed: goals; not applicable: levels

   signoff: failed parts:
   sign-off of signoff/plcrx_lane.toml

The release bars allow nothing open, so the pending logic power goal fails
the run, and the base layout is not signed off. Every other check of the
command passed, and so did every project part of the target:

.. code-block:: text

   check_floorplan: all targets held
   gate_idle_tb                 35          14  PASS
   UNIT PASS
   gate-idle-tests PASS
   revision-tests PASS
   SCAN PASS
   LATENCIES PASS
   MUTANTS CAUGHT
   gating-tests PASS
   registers within radius   100.00% (at least 99.90%)
   spare-check-cases: every bad copy failed the check, as it must
   PASS  build/flow/final.def: 8 revision cells give 0x13 (release 1.3)
   build/release-1.3/src/build/eco/final.def: OK
   build/release-1.3/src/build/flow/final.def: OK
   proof: verdict EQUIVALENT (exit 0), 1094 of 1094 compare points compared (52 outputs, 547 macro pins, the rest register inputs), SAT UNSAT
   proof: PASS, every compare point proved by a checked certificate

The timing summary, spare reach, power breakdown and views also passed, with
the figures of run 30. The bench's twelve runs gave no note of their time, so
they stayed under 40 s on this run. Release 1.3 was rebuilt from its commit
within the target, and both DEFs kept their recorded SHA-256.

Open: the logic power goal (``tb/pending``, runs 29 and 30) and the mean
``clk`` insertion. Not run: nothing beyond the target.
