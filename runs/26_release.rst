=====================================================
Run 26: release bars with the stronger tests, PASS
=====================================================

``make signoff SIGNOFF_OPTIONS="--release -j 10"`` ran on a clean clone of
commit ccc6ec0 with an empty build folder, in 71 minutes, with nothing else
running on the machine. It rebuilt release 1.0 for the frozen comparison,
release 1.2's layout, whose final DEF has the SHA-256 of
``runs/release_1_2_final_def.sha256``, the views of both layouts and the
revision ECO, whose final DEF is byte for byte that of runs 23 and 24. The
target ended with exit status 0: every part passed, ``make mutant-tests``
among them for the first time. The log was read before this record was
written.

.. code-block:: text

   build/flow/final.def: OK
   PASS  bench        16 of 16 items passed, 54 s
   PASS  gatesim      24 of 24 items passed, 303 s
   PASS  mutants      2 of 2 items passed, 425 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS plcrx_lane: 33 passed; not applicable: levels
   MUTANTS CAUGHT
   PASS  mutants      2 of 2 items passed, 470 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS plcrx_lane_eco: 33 passed; not applicable: levels

.. table:: Test figures of this run

   ===============================  ==============  ==============
   Figure                           1.2             1.3 (ECO)
   ===============================  ==============  ==============
   bench runs, all together         39.2 s          37.9 s
   mutants, all and control         93.3%, 95%      93.3%, 95%
   survivors                        6, 31, 91       6, 31, 91
   lines, branches                  99.25%, 92.6%   99.25%, 92.7%
   ``gate_idle_tb`` simulation      14 s            13 s
   ``gate_idle_tb`` with its build  35 s            33 s
   ===============================  ==============  ==============

Mutant 109 of both draws failed the ``bad_header`` run with ``queue_order``,
and the sign-off command made no note on the bench's run time, which stayed
under 40 s in both configurations. The layout figures equal run 24's (setup
+0.613 and +0.612 ns, hold +0.063 and +0.064 ns, logic power 14.718 and
14.717 mW), so ``runs/signoff.csv`` was not renewed.

``make gate-idle-tests`` was in no target, so it was run afterwards in the
same clone: the hook build passed on the good design and all six bad cases
were rejected. The target now runs it. Not checked, as in every run: the DRC
deck's density rules, the inside of the SRAM macros (black boxes to DRC and
LVS), and timing through the macros beyond their typical-only views.
