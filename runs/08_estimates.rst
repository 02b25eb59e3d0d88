===========================================
Run 08: wire estimates fitted to extraction
===========================================

Until run 07 the flow judged placement and global route on estimates that
came out far better than the extracted layout. In run 07 the global route gave
the ten worst ``clk`` setup paths +0.56 to +1.49 ns, the extraction of the
same routed layout -0.25 to -0.51 ns, and the ECO stage had to mend 598 slew
and load violations and a setup miss of 0.51 ns.

``make timing-estimates`` now takes the ten worst ``clk`` setup endpoints of
the extracted routed layout (func, ss_100C_1v60) and times the same endpoints
at placement, after the clock tree and at global route, each on its own
database and estimates. On the run 07 layout it split the loss of 1.28 ns
between global route and extraction (mean of the ten paths) as below.

.. table:: Delays of the ten paths by stage, run 07 layout and LEF values, mean in ns

   ============  ======  =======  =====  =====  ======  =====
   Stage         Launch  Capture  Cells  Wires  Levels  Slack
   ============  ======  =======  =====  =====  ======  =====
   Placement     0       0        10.54  0.02   33.2    1.383
   Clock tree    3.240   2.923    10.55  0.02   33.3    1.286
   Global route  3.141   2.835    10.95  0.02   33.6    0.927
   Extracted     3.699   3.343    12.20  0.02   33.9    -0.351
   ============  ======  =======  =====  =====  ======  =====

The clock latency rose by about 0.55 ns on both sides, which cancels to 0.05 ns
of skew. Wire delay stays about 0.02 ns a path, so wire resistance and via
resistance do not explain the gap (the global-route estimate already carries
the via resistances of the technology set-up). The loss is 1.26 ns of cell
delay, and net by net the load of every cell was estimated too small, by 10 to
20% on short nets and by up to 80% on long ones:

.. code-block:: text

   Driver               cap est  cap ext  wire est  wire ext  cell est  cell ext
   _52156_/X             0.0095   0.0159    0.0003    0.0006    0.3531    0.4542
   _52167_/Y             0.0067   0.0115    0.0003    0.0008    0.3758    0.5347
   rebuffer4033/Y        0.0353   0.0628    0.0023    0.0046    0.1961    0.3162
   _45761_/Y             0.0665   0.1106    0.0203    0.0124    0.1526    0.2581

The estimates took each layer's resistance and capacitance from the technology
LEF, whose capacitance is only the area and fringe term to the substrate and
whose resistance is nominal, and placement took met2 for every wire.
``scripts/timing_wire_rc.py`` fits the capacitance and resistance per um of
each layer, and of a via of each cut layer, to the extracted nets of the
routed layout (19,538 signal nets of 20 um or more, 2,066 mm of wire). The fit
gives back the via resistances that the extraction sets to within 8%, and the
layer values below.

.. table:: Layer values of the estimates against the fit to extraction

   =====  =============  =============  ==============  ==============  ==============
   Layer  Share of wire  LEF (ohm/um)   Fit, max RC     LEF (fF/um)     Fit, max RC
                                        (ohm/um)                        (fF/um)
   =====  =============  =============  ==============  ==============  ==============
   met1   28.4%          0.893          1.662           0.085           0.198
   met2   28.3%          0.893          1.664           0.078           0.158
   met3   27.2%          0.157          0.233           0.086           0.148
   met4   16.1%          0.157          0.233           0.076           0.150
   =====  =============  =============  ==============  ==============  ==============

The capacitance of the extraction is about twice the LEF's on every layer,
because the max rules count the coupling to neighbouring and crossing wires
at the routed density. The fit to the min rules gives 0.124 to 0.159 fF/um.

Fix: ``flow/wire_rc.tcl`` sets these layer values and, for placement, the mean
of a whole routed net with its vias (1.75 ohm/um and 0.177 fF/um for signals,
1.54 ohm/um and 0.169 fF/um for clocks). Placement, port drivers, the clock
tree, global route and the ECO stage all source it, so repair at every stage
sees the loads that extraction will find. The values are properties of the
layer stack at this routing density, not of the netlist, so they hold for the
re-pipelined demapper and FFT. The slow corner's values serve both corners,
because ``set_layer_rc -corner`` gave the global-route estimate of one short
net 3.5 times the wire capacitance of the same values set without it (4.03
against 1.16 fF), which was not understood.

The run 07 databases were first timed again with the new values, without
changing the layout, to test the estimates alone. The flow was then run again
from placement (``make timing-estimates THREADS=4``, 48 s to the routed
layout), and ``make eco`` extracted it. The table gives the slack of the ten
paths at each stage, in ns.

.. table:: Slack of the ten worst clk setup paths at ss_100C_1v60 by stage

   ============================================  =========  ======  ======  =========
   Endpoint                                      Placement  Tree    Global  Extracted
                                                                    route
   ============================================  =========  ======  ======  =========
   *Run 07 layout, LEF values*
   ``u_demapper.rot_re[23]``                     1.622      1.177   0.653   -0.513
   ``u_demapper.proj_x0[31]``                    1.246      1.159   1.276   -0.454
   ``u_demapper.proj_x0[32]``                    1.652      1.547   1.347   -0.444
   ``u_demapper.prod_qi_low[23]``                1.407      1.325   0.578   -0.366
   ``u_demapper.rot_re[22]``                     1.482      1.016   0.822   -0.335
   ``u_demapper.proj_x0[33]``                    1.637      1.549   1.486   -0.314
   ``u_fft_engine.p5_product_re[18]``            1.087      1.365   0.558   -0.310
   ``u_demapper.uv_v[33]``                       1.517      1.262   0.909   -0.278
   ``u_fft_engine.p4_im_cos_high[23]``           1.172      1.216   0.827   -0.253
   ``u_fft_engine.p4_re_cos_low[25]``            1.008      1.246   0.812   -0.246
   *Run 07 layout, fitted values*
   ``u_demapper.rot_re[23]``                     1.286      0.346   -0.443  -0.513
   ``u_demapper.proj_x0[31]``                    -0.465     -0.699  -0.378  -0.454
   ``u_demapper.proj_x0[32]``                    -0.088     -0.378  -0.356  -0.444
   ``u_demapper.prod_qi_low[23]``                0.631      0.494   -0.313  -0.366
   ``u_demapper.rot_re[22]``                     1.144      0.161   -0.313  -0.335
   ``u_demapper.proj_x0[33]``                    -0.096     -0.330  -0.229  -0.314
   ``u_fft_engine.p5_product_re[18]``            0.380      0.632   -0.250  -0.310
   ``u_demapper.uv_v[33]``                       0.447      0.204   -0.203  -0.278
   ``u_fft_engine.p4_im_cos_high[23]``           0.515      0.326   -0.143  -0.253
   ``u_fft_engine.p4_re_cos_low[25]``            0.144      0.286   -0.253  -0.246
   *Run 08 layout, fitted values*
   ``u_rs_decoder.g_stack[1].entry_index[48]``   1.414      0.057   0.216   0.122
   ``u_rs_decoder.mem_rd_addr[9]``               0.999      0.514   0.264   0.163
   ``u_demapper.proj_sin_re[32]``                0.742      0.661   0.257   0.172
   ``u_ahb_bridge.reg_wdata[26]``                1.483      0.111   0.225   0.173
   ``u_viterbi_decoder`` ``metric_q[4]`` [1]_    1.002      0.577   0.294   0.173
   ``u_demapper.rot_re[28]``                     0.395      0.774   0.225   0.225
   ``u_demapper.rot_re[27]``                     0.785      0.773   0.256   0.242
   ``u_demapper.rot_re[21]``                     0.834      0.736   0.231   0.279
   ``u_rs_decoder.root_odd[2]``                  1.399      0.510   0.394   0.294
   ``u_demapper.proj_sin_re[30]``                1.081      0.813   0.371   0.310
   ============================================  =========  ======  ======  =========

.. [1] ``g_metric_group[7].g_upper.g_upper_slot[26].metric_q[4]``

On the run 07 layout the global-route estimate now lies within 0.11 ns of the
extraction on each of the ten paths (worst -0.443 against -0.513 ns), against
0.87 to 1.80 ns before. On the new layout the global route gave +0.216 ns and
the extraction +0.122 ns on the worst path, 0.094 ns apart, and the ten paths
agree within 0.12 ns. Placement and the tree have no routes, and placement
times ideal clocks, so single paths there still differ from the extraction by
up to 1.8 ns, though the worst of the ten lies within 0.3 ns of the extracted
worst at both stages. Five of the new worst paths start at scan inputs, with
10 ns of input delay. The worst of them, from ``scan_in[2]``, passes a hold
delay cell of 1.17 ns (``input20153``, a dlygate4sd3_1).

The routed layout of run 08 met its limits before any ECO round:

.. code-block:: text

   eco: before setup   0.122 ns, hold   0.052 ns, 0 slew and load violations
   eco: the routed design meets its limits, so it is kept as it is

The ECO stage now sources the same values, which reach only the nets that a
round changes. One round of it on the run 07 routed database, with that
layout's extraction, took setup from -0.513 to +0.050 ns and hold to +0.105 ns
with no slew or load violation left, against +0.058 and +0.099 ns in run 07.

.. table:: Before and after, the flow's own figures at ss_100C_1v60

   ===============================================  ==========  ==========
   Figure                                           Run 07      Run 08
   ===============================================  ==========  ==========
   Setup slack, global-route estimate               +0.265 ns   +0.216 ns
   Setup slack, own extraction before the ECO       -0.513 ns   +0.122 ns
   Hold slack, own extraction before the ECO        +0.048 ns   +0.052 ns
   Slew and load violations before the ECO          598         0
   ECO rounds that changed the layout               2           0
   Router violations                                0           0
   Global route wire length                         3,384 mm    3,547 mm
   ===============================================  ==========  ==========

Timing summary
==============

``make timing-summary`` reads the final database with sign-off's extraction at
one corner a session and writes the worst paths and the clock arrivals. On the
run 07 layout, with the SPEF of its full sign-off, it gave:

.. code-block:: text

   Worst setup paths at ss_100C_1v60

   Start                          End                                        Unit               Levels  Slack (ns)
   u_demapper.ref_r_i[2]$_DFF_P_  u_demapper.prod_qi_low[23]$_DFF_P_/D       u_demapper             31      +0.263
   u_demapper.ref_y_i[0]$_DFF_P_  u_demapper.prod_ii_low[23]$_DFF_P_/D       u_demapper             36      +0.292
   scan_in[4]                     u_viterbi_decoder...slot[26].metric_q[4]   u_viterbi_decoder       4      +0.300
   scan_in[5]                     u_viterbi_decoder...slot[27].metric_q[4]   u_viterbi_decoder       4      +0.303
   scan_in[6]                     u_viterbi_decoder...slot[19].metric_q[6]   u_viterbi_decoder       4      +0.308

   Worst hold path at ff_n40C_1v95

   Start      End                                   Unit          Levels  Slack (ns)
   hwdata[7]  u_ahb_bridge.wdata_held[7]$_DFF_P_/D  u_ahb_bridge       3      +0.102

   Late clock arrival at the flip-flop clock pins, derates included, ns

   Clock  Corner        Flops    Min   Mean    Max   Skew  Port regs  Port skew       SRAM pins
   clk    ss_100C_1v60   7772  3.608  3.845  4.166  0.558         75      0.297  3.685 to 4.182
   clk    ff_n40C_1v95   7772  1.329  1.427  1.551  0.222         75      0.114  1.357 to 1.558
   hclk   ss_100C_1v60     87  1.876  1.903  1.915  0.038         79      0.038            none
   hclk   ff_n40C_1v95     87  0.694  0.706  0.719  0.025         79      0.024            none

The setup and hold slacks agree with sign-off's (+0.264 and +0.102 ns) to
within 1 ps. Its clock
latency of 3.66 ns and skew of 0.53 ns for ``clk`` equal the mean and spread
above once the 5% late derate is taken out (3.845 / 1.05 and 0.558 / 1.05).
``make timing-summary-cases`` gives the summary an empty SPEF and a clock
without sinks, and both runs fail as they must.

With ``SUMMARY_EXTRACTION=flow`` the summary extracts the final database with
the flow's own script instead. On the same layout that gave +0.056 ns of setup
slack (on ``u_fft_engine.p4_im_cos_high[23]``), +0.104 ns of hold, and a
``clk`` mean arrival of 3.776 ns with 0.466 ns of skew at ss_100C_1v60. The two
extractions use the same rules and via resistances but read the layout through
different cell views, and the fit of ``scripts/timing_wire_rc.py`` to
sign-off's SPEF gives 0.168 fF/um for a whole signal net against 0.178 for the
flow's own (met1 0.183 against 0.202). The wire values above follow the flow's
own extraction, so against sign-off they leave about 0.2 ns in hand. The cause
of the difference was not looked into further.

Not run
=======

The run 08 layout went no further than the ECO stage's extraction. Antennas,
the GDS and sign-off were not run on it, so the final database in the build
folder is still that of run 07, which the summary and the exception counts
used. Hold estimates at ff_n40C_1v95 use the slow corner's wire values, 20 to
25% more capacitance than the min extraction. The layer values were fitted
on one layout and should be fitted again after a large change of routing
density.
