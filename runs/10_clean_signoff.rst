=================================================
Run 10: full sign-off of a clean checkout, PASS
=================================================

``make signoff SIGNOFF_OPTIONS="--record -j 14"`` ran on a clean clone of
commit bbad2ad with an empty build folder. It rebuilt synthesis, the layout
of run 09 (the final DEF is identical to it), the hand-off views, and ran the
whole sign-off in both modes at every corner, then the project's own checks,
in 25 minutes.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 102 s
   PASS  drc          3 of 3 items passed, 1056 s
   PASS  lvs          11 of 11 items passed, 573 s
   PASS  faults       2 of 2 items passed, 54 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS plcrx_lane: 31 passed; not applicable: frozen, levels, record

The project's checks passed: floorplan and scan targets with their bad cases,
the unit benches (UNIT PASS), the four-state check, the scan shift through all
eight chains (SCAN PASS), the latency table (LATENCIES PASS), the gating share
and its bad cases, the views check, the 512x32 check and the timing summary.

``make timing-summary`` on sign-off's parasitics gave, in mode func:

.. code-block:: text

   Worst setup paths at ss_100C_1v60
   scan_in[6]  u_viterbi_decoder...g_upper_slot[16].metric_q[4]/SCD  u_viterbi_decoder   9  +0.132
   scan_in[3]  u_rs_decoder.mem_wr_data[3]/SCD                       u_rs_decoder        2  +0.170
   scan_in[4]  u_viterbi_decoder...g_upper_slot[9].metric_q[2]/SCD   u_viterbi_decoder   8  +0.223
   scan_in[5]  u_viterbi_decoder...g_upper_slot[17].metric_q[0]/SCD  u_viterbi_decoder   8  +0.229
   u_demapper.value_weight[1]  u_demapper.scale_slice0[15]/D         u_demapper         26  +0.291
   Worst hold path at ff_n40C_1v95
   hwdata[31]  u_ahb_bridge.wdata_held[31]/D                         u_ahb_bridge        3  +0.047
   Clock  Corner        Flops    Min   Mean    Max   Skew   (derated late arrival, ns)
   clk    ss_100C_1v60   8867  5.347  5.632  5.907  0.560
   clk    ff_n40C_1v95   8867  2.004  2.091  2.186  0.182
   hclk   ss_100C_1v60     87  1.892  1.942  1.980  0.088
   hclk   ff_n40C_1v95     87  0.701  0.730  0.750  0.049

The summary's slacks differ from sign-off's (+0.080 ns setup, +0.064 ns hold),
which adds its own uncertainty handling. The worst setup paths are now scan
inputs into the Viterbi metrics, whose 10 ns input delay leaves 2.8 ns.

.. table:: Before and after, full sign-off figures

   ==============================  ===============  ===============
   Figure                          Run 07           Run 10
   ==============================  ===============  ===============
   Verdict                         PASS             PASS
   Setup slack, func at ss         +0.264 ns        +0.080 ns
   Setup slack, shift at ss        +21.43 ns        +20.73 ns
   Hold slack, worst (ff)          +0.102 ns        +0.064 ns
   Clock latency, clk at ss        3.66 ns          5.36 ns
   Clock skew, clk                 0.532 ns         0.532 ns
   Static IR drop, worst rail      0.47% (8.5 mV)   0.47% (8.5 mV)
   Power on the workload           129.4 mW         129.7 mW
   Synthesized cells               36,084           38,150
   Cell area (no fill or taps)     0.494 mm2        0.602 mm2
   Mutants, all and control        93.3%, 85%       86.7%, 80%
   Faults planted and caught       none listed      2 of 2
   ==============================  ===============  ===============

The clock latency grew with the clock gates added in front of most register
groups. Figures through the SRAM macros rest on their typical-only views and
are estimates. The DRC deck's density rules were not run, and the macros are
black boxes to DRC and LVS. Eight mutants survived in this run; the run of
seed 15 for full stalls, merged after it, kills one more (104).
