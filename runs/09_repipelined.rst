=========================================
Run 09: re-pipelined RTL, no ECO needed
=========================================

Run 03 had shown one demapper stage of about 45 cell levels after layout,
from ``u_demapper.sym_mod[1]`` to ``u_demapper.proj_x0[31]``, that missed setup
by 1.28 ns after extraction and closed only through the ECO stage. The
synthesized netlist of the frozen RTL put 84 register inputs above 30 levels,
all in the demapper and the FFT, as ``scripts/logic_depth.py`` lists them:

.. code-block:: text

   levels  unit          start                          end
       39  u_demapper    u_demapper.fold_abs_v[1]       u_demapper.metric_x2[32]/D
       37  u_demapper    u_demapper.z_im[0]             u_demapper.pair_diff[29]/D
       36  u_demapper    u_demapper.proj_sin_re[1]      u_demapper.uv_v[33]/D
       35  u_demapper    u_demapper.rot_im[0]           u_demapper.proj_x1[32]/D
       34  u_demapper    u_demapper.sym_mod[1]          u_demapper.proj_x0[32]/D
       33  u_fft_engine  u_fft_engine.p3_sin[3]         u_fft_engine.p4_im_sin_low[23]/D

The cause is in the RTL: four 33 x 16-bit constant products and 34-bit adds
each in one stage, which synthesis builds from near-ripple adders. The fix
spread them over stages (section 17 of the specification lists every RTL
change after the freeze): the demapper's products as byte products and high
and low parts with a delayed carry over 15 carrier stages, the FFT's butterfly
products as carry-save trees (P from 6 to 7), and then the input stage's
magnitude and blanking compare, which had become the deepest stages at 31 and
30 levels. All three stay bit-exact with the specification's arithmetic. Every
register group of 8 or more flops on a shared enable was put behind a clock
gate in the same round. Synthesis now fails on any stage deeper than 30 levels.

The layout was rebuilt from synthesis with the wire values of run 08, at the
frozen outline (2783.0 x 1862.1 um), which the floorplan now sets instead of
deriving it from the netlist's area.

.. table:: The 20 deepest stages of the synthesized netlist after the change

   ======  ================  =====================================  ============================================
   Levels  Unit              Start                                  End
   ======  ================  =====================================  ============================================
   27      ``demapper``      ``split_im_low[0]``                    ``z_diff_low[20]``, ``z_sum_low[20]``
   26      ``demapper``      ``uv_u_high[0]``                       ``norm_u[33]``
   26      ``demapper``      ``ref_r_i[10]``                        ``prod_ii[14]``
   26      ``demapper``      ``pair_sum[15]``                       ``turn_sum_high[27]`` to ``[29]``
   26      ``demapper``      ``split_im_low[0]``                    ``z_diff_low[19]``, ``z_sum_low[19]``
   26      ``fft_engine``    ``p2_top[17]``                         ``p3_diff_i_cos[16]``
   26      ``input_stage``   ``magnitude_chan[0]``                  ``level[11]``
   25      ``demapper``      ``uv_u_high[0]``                       ``norm_u[32]``
   25      ``demapper``      ``ref_r_i[10]``                        ``prod_ii[15]``, ``prod_ii[16]``
   25      ``demapper``      ``rot_im_low[1]``                      ``proj_cos_im[12]``
   25      ``demapper``      ``rot_re_low[1]``                      ``proj_cos_re[14]``, ``proj_cos_re[15]``
   25      ``demapper``      ``pair_diff[17]``                      ``turn_diff_high[27]`` to ``[29]``
   ======  ================  =====================================  ============================================

The table names each register once per group of bits (20 register inputs in
all); ``build/flow/synth/deepest_stages.txt`` holds the list that synthesis
writes.

``make timing-estimates`` on the routed layout gives the ten worst ``clk``
setup endpoints at each stage, at ss_100C_1v60:

.. code-block:: text

   Endpoint                                  Placement  Clock tree  Global route  Extracted
   u_viterbi_decoder.g_metric_group[7]...        0.624       0.441         0.188      0.062
   u_rs_decoder.mem_wr_data[3]/SCD               1.274       0.094         0.145      0.097
   u_demapper.uv_v_low[19]/D                     0.390       0.501         0.111      0.135
   u_demapper.scale_slice0[15]/D                 0.570       1.065         0.155      0.144
   worst of the ten                              0.373       0.094         0.111      0.062

The worst paths are no longer one deep stage but spread over the Viterbi
metrics, an RS write register and several demapper stages, each at about
18 levels. The global-route estimate of the worst slack (+0.111 ns) lies
0.049 ns from the extraction (+0.062 ns).

.. table:: Before and after, flow figures at ss_100C_1v60

   =====================================  ====================  ====================
   Figure                                 Run 07 (frozen RTL)   Run 09
   =====================================  ====================  ====================
   Deepest stage, synthesized netlist     39 levels             27 levels
   Stages above 30 levels                 84 register inputs    0
   Synthesized cells                      36,094                38,160
   Starting utilization, frozen core      45.0%                 45.9%
   Flops behind a clock gate              86.7%                 94.4%
   Setup at global route, estimate        +0.265 ns             +0.111 ns
   Setup after extraction, before ECO     -0.513 ns             +0.062 ns
   Hold after extraction, before ECO      not recorded          +0.064 ns
   Slew and load misses before ECO        598                   0
   ECO rounds that changed the layout     2                     0
   =====================================  ====================  ====================

The ECO stage read the extracted layout, found setup, hold, slew and load met,
and kept it as it was, so the ECO is now only a check. The slack figures are
the flow's own extraction, which reads about 0.2 ns more pessimistic than
sign-off's (run 08). Not run here: the sign-off command, which run 10 ran on
this layout.
