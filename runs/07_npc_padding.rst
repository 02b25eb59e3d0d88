=====================================
Run 07: npc.2 padding, full sign-off
=====================================

After run 06, ``and2_0`` was added to the cells that keep a free site on each
side in every legalization, beside ``conb_1``. The setting reaches placement,
so the layout was rebuilt from placement on. Timing moved with the new
placement: the flow's own extraction gave -0.51 ns before the first ECO round
and +0.055 ns after the second, and the antenna check needed one round of
diodes (6 nets, then none).

``make signoff`` then rebuilt from the stamps and ran the whole sign-off again,
in both modes at every corner, and the project's own checks:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 118 s
   PASS  lvs          11 of 11 items passed, 613 s
   PASS  drc          3 of 3 items passed, 1172 s
   figures: bench_sample_rate_msps=11.614 bench_cycles=1.1004e+05 synth_cells=36084 die_area_um2=5.1822e+06 core_area_um2=5.0799e+06 cell_area_um2=4.9442e+05 wire_length_um=2.5117e+06 power_mw=129.36 period_ns=12.82 setup_slack_ns=0.26443 hold_slack_ns=0.1018 timed_endpoints=35989 exceptions=10 excepted_endpoints=3670 max_delays_ns=62.82
   SIGNOFF PASS plcrx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks all passed: floorplan and scan targets on the placed
and final layouts with their negative cases, the unit testbenches (UNIT PASS,
``fft256_cycles`` = 1032, ``deint_acs_cycles`` = 5), the four-state reset
check (six runs), the scan shift simulation through all eight chains with its
cut and bypassed chains failing as they must (SCAN PASS), and the 512x32 check.

.. table:: Before and after, full sign-off figures

   ==============================  ===============  ===============
   Figure                          Run 06           Run 07
   ==============================  ===============  ===============
   Verdict                         FAIL (drc)       PASS
   DRC markers                     16 (npc.2)       0
   Setup slack, func at ss         +0.584 ns        +0.264 ns
   Setup slack, shift at ss        +21.43 ns        +21.43 ns
   Hold slack, worst (ff)          +0.089 ns        +0.102 ns
   Clock latency, clk at ss        3.52 ns          3.66 ns
   Clock skew, clk                 0.539 ns         0.532 ns
   Clock pin slew at tt            110 ps           110 ps
   Port registers off the mean     0.20 ns          0.14 ns
   Static IR drop, worst rail      0.47% (8.5 mV)   0.47% (8.5 mV)
   Power on the workload           129.4 mW         129.4 mW
   Router violations               0                0
   Global route overflow           0                0
   Cell area (no fill or taps)     0.498 mm2        0.494 mm2
   Utilization                     48.5%            48.5%
   ==============================  ===============  ===============

Figures that rest on the SRAM macros (paths through them, their 8 mW each in
the power and drop) use their typical-only views and are estimates. The DRC
deck's density rules were not run, and the SRAM macros are black boxes to DRC.
The record check wrote the figures to ``runs/signoff.csv`` and compared nothing.
This was the second full sign-off run; the first is run 06.
