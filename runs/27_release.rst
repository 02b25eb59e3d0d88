=====================================================
Run 27: release bars with the idle bench's bad cases
=====================================================

Run 26 passed, but ``make gate-idle-tests`` was in no target and had to be
run by hand. Commit a6f343e added it to ``make signoff`` and to CI, so the
release bars were run again, as ``make signoff SIGNOFF_OPTIONS="--release -j
10"`` on a clean clone of commit e20e632 with an empty build folder, in 67
minutes with nothing else running on the machine. The target ended with exit
status 0: every part passed. The log was read before this record was
written.

.. code-block:: text

   build/flow/final.def: OK
   SIGNOFF PASS plcrx_lane: 33 passed; not applicable: levels
   gate-idle  fault build on the good design  PASS
   gate-idle-tests PASS
   MUTANTS CAUGHT
   SIGNOFF PASS plcrx_lane_eco: 33 passed; not applicable: levels

.. table:: Test figures of this run

   ===============================  ==============  ==============
   Figure                           1.2             1.3 (ECO)
   ===============================  ==============  ==============
   bench runs, all together         34.2 s          32.6 s
   mutants, all and control         93.3%, 95%      93.3%, 95%
   survivors                        6, 31, 91       6, 31, 91
   lines, branches                  99.25%, 92.6%   99.25%, 92.7%
   ``gate_idle_tb`` simulation      14 s            13 s
   ``gate_idle_tb`` with its build  34 s            32 s
   ===============================  ==============  ==============

The ECO's final DEF is byte for byte that of runs 23, 24 and 26, and release
1.2's has run 17's SHA-256. Setup (+0.613 and +0.612 ns), hold (+0.063 and
+0.064 ns) and logic power (14.718 and 14.717 mW) equal run 24's, so
``runs/signoff.csv`` was not renewed. Mutant 109 of both draws failed the
``bad_header`` run with ``queue_order`` again. Not checked, as in every run:
the DRC deck's density rules, the inside of the SRAM macros (black boxes to
DRC and LVS), and timing through the macros beyond their typical-only views.
