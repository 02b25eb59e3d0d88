=================================================
plcrx_lane: G3-PLC/PRIME receive lane, datasheet
=================================================

.. This document is the specification of the block. The architecture and the
   results of its design review are folded into it.

1 Design
========

``plcrx_lane`` is one receive lane of a substation data concentrator. It serves
four coupling channels. Cyclic-prefix-stripped OFDM symbols arrive from the
front end's timing block, and decoded bytes leave with a status for every block.
The lane is built in sky130 with the ``sky130_fd_sc_hd`` cells and ten SRAM
macros of the current memory release, and closes at 78 MHz at the slow corner.

Samples enter at the front-end port, are checked against the symbol rules and
for impulsive noise, and are written into the FFT working memory. The FFT
transforms one symbol at a time in place. The 128 carriers of the channel's
window are then read out in carrier order, through the channel estimator for
preamble symbols and through the demapper for header and payload symbols. The
demapper writes 4-bit soft values into the channel's deinterleaver buffer. A
complete block is read back in deinterleaved order, its repetitions are
combined, and it is decoded by a Viterbi decoder and, for payloads with
Reed-Solomon coding, by the RS decoder. The decoded header is checked in the
lane, and it sets the payload's demodulation. The host configures the lane
through a 32-bit AHB-Lite slave on its own clock.

The lane is implemented flat, as one level. Its units are listed below, one
module each.

.. table:: Units

   =====================  ====================================================  =================
   Unit                   Function                                              Memories
   =====================  ====================================================  =================
   ``input_stage``        Symbol checks, impulsive-noise level, blanking        none
   ``fft_engine``         256/512-point radix-2 DIF FFT, load and readout       FFT (2)
   ``channel_estimator``  Preamble averaging, SNR weight, reference phase       Estimates (2)
   ``demapper``           Frame sequencer, coherent and differential demapping  none
   ``deinterleaver``      Block buffers, queue, 2-D read addresses, bank mux    Deinterleaver (4)
   ``robo_combiner``      Combining of 1, 4 or 6 repetitions, branch metrics    none
   ``viterbi_decoder``    K=7 rate-1/2 Viterbi decoder with traceback           Survivor (1)
   ``rs_decoder``         RS(255,239)/RS(255,247) decoder, codeword buffer      Codeword (1)
   ``header_parser``      Header CRC and payload settings                       none
   ``byte_output``        Byte stream with block status                         none
   ``register_file``      Configuration, tone maps, counters                    none
   ``ahb_bridge``         AHB-Lite slave on ``hclk``, handshake to ``clk``      none
   =====================  ====================================================  =================

SRAMs, clock gates and synchronizers stand behind the wrappers ``sram_256x32``,
``sram_1024x8``, ``clock_gate``, ``sync_bit`` and ``reset_sync``. The sizing
parameter ``ACS_UNITS`` (8, 16 or 32) sets the number of add-compare-select
units; a trellis step takes 64/``ACS_UNITS`` cycles.

2 Ports
=======

All 166 pins sit on the south edge. The groups run from west to east in the
order of the table, and bit 0 of every bus is its westmost pin.

.. table:: Ports

   ============  ===================================================================  =========  =====
   Group         Signals                                                              Direction  Clock
   ============  ===================================================================  =========  =====
   Front end     ``fe_valid``, ``fe_i[15:0]``, ``fe_q[15:0]``, ``fe_chan[1:0]``,      in         clk
                 ``fe_type[1:0]``, ``fe_first``, ``fe_last``
   Front end     ``fe_ready``                                                         out        clk
   Clock, reset  ``clk``, ``rst_n``                                                   in
   Byte stream   ``dec_ready``                                                        in         clk
   Byte stream   ``dec_valid``, ``dec_data[7:0]``, ``dec_chan[1:0]``, ``dec_first``,  out        clk
                 ``dec_last``, ``dec_status[3:0]``
   AHB-Lite      ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,   in         hclk
                 ``hwrite``, ``hsize[2:0]``, ``hready``, ``hwdata[31:0]``
   AHB-Lite      ``hrdata[31:0]``, ``hreadyout``, ``hresp``                           out        hclk
   Test          ``scan_en``, ``test_mode``, ``scan_in[7:0]``                         in
   Test          ``scan_out[7:0]``                                                    out
   ============  ===================================================================  =========  =====

The first or last register of every interface port stands next to its pin. The
exceptions are the handshake responses: the ``hreadyout`` and ``hresp``
registers decode ``hsel``, ``htrans[1]``, ``hwrite``, ``hsize`` and ``hready``
straight from the pins, and ``dec_ready`` drives the load enables of the
``dec_*`` output registers directly.

3 Clocks, resets and modes
==========================

3.1 Clocks and modes
--------------------

The clocks are asynchronous to each other.

.. table:: Clocks

   ========  ======  =================  ==================  ===============
   Clock     Source  Functional (func)  Scan shift (shift)  Uncertainty
                                                            (hold, setup)
   ========  ======  =================  ==================  ===============
   ``clk``   clk     78 MHz (12.82 ns)  20 MHz (50 ns)      0.05 ns, 0.4 ns
   ``hclk``  hclk    50 MHz (20 ns)     20 MHz (50 ns)      0.05 ns, 0.6 ns
   ========  ======  =================  ==================  ===============

``hclk`` may run at any frequency up to 50 MHz, the rate at which the layout
is timed. The bridge's hold-off after ``hresetn`` holds while the ``hclk``
period is above 5/6 of the ``clk`` period, which is up to 93 MHz with
``clk`` at 78 MHz (section 11.1).

The mode ``func`` has ``test_mode`` = 0 and ``scan_en`` = 0, and the mode
``shift`` has both at 1. Setup is met at ss_100C_1v60 with 5% OCV, and hold at
ss_100C_1v60 and ff_n40C_1v95.

The only crossings are the AHB handshake in ``ahb_bridge`` and the status of
the ``clk`` reset seen from ``hclk``. Every crossing passes through a two-flop
``sync_bit``, and the data that goes with it is held stable while the request or
acknowledge is up.

3.2 Resets
----------

``rst_n`` resets the ``clk`` domain. It is asserted asynchronously and released
through a two-flop ``reset_sync``, which ``test_mode`` = 1 bypasses.
``hresetn`` resets every ``hclk`` flop directly. AHB-Lite releases it
synchronously to ``hclk``, so its release is timed as recovery and removal
against ``hclk``, and the first transfer after it is seen (section 11.2). The
synchronizers into the ``hclk`` domain have no reset, so they follow the
``clk`` side through a reset of ``hclk`` alone.

.. table:: Minimum reset lengths

   ===========  ==========================================  =======================================
   Reset        Minimum low time                            Reason
   ===========  ==========================================  =======================================
   ``rst_n``    8 ``clk`` cycles and 4 ``hclk`` cycles      two synchronizer flops and the pipeline
                                                            clear, the bridge sees the reset status
   ``hresetn``  2 ``hclk`` cycles                           direct asynchronous reset
   both         ``rst_n`` 8 ``clk`` and 4 ``hclk`` cycles,  power-up
                ``hresetn`` 4 ``hclk`` cycles
   ===========  ==========================================  =======================================

A reset of one domain alone returns that domain to idle and leaves the other
running.

- While the ``clk`` domain is in reset, ``fe_ready`` and ``dec_valid`` are low.
  The bridge sees the reset at most 3 ``hclk`` cycles after ``rst_n`` falls and
  until 3 ``hclk`` cycles after the internal reset is released, and every AHB
  transfer in that time ends with ERROR. A transfer that waits for the ``clk``
  side when its reset asserts ends with ERROR. A write may then have been done
  before the reset, which clears it anyway. A transfer whose acknowledge had
  already risen when ``rst_n`` fell ends OKAY within those 3 ``hclk`` cycles,
  and a read then returns the value from before the reset.
- After a ``clk`` reset every channel starts in the discarding state of the
  frame sequencer (section 8), so a frame cut by the reset is not decoded.
- After ``hresetn`` the ``clk`` side completes a request that it had already
  seen, with its original address and data, and the bridge raises its next
  request only when it sees the acknowledge low. A NONSEQ transfer in the first
  cycle after ``hresetn`` is released completes normally.

3.3 Clock gating
----------------

A register group that loads on a shared enable and otherwise holds its value
is clocked through a ``clock_gate``, the wrapper of sky130_fd_sc_hd__sdlclkp_2.
The gate's enable is the group's load condition, which the register also keeps
in the RTL, so the register behaves the same whether the gate is open or not.
The cell's latch takes the enable while the clock is low, so an enable from
logic on the same clock reaches the gated clock without a glitch. Registers on
``hclk`` have their gates on ``hclk``. The test enable of every gate is
``scan_en``, so every gated flop is clocked during scan shift. Synthesis infers
no gates of its own. The layout places each gate at the centre of its
registers (section 3.4).

Every register of the lane is behind a gate except the two-flop synchronizers
and the reset synchronizer, whose flops must see every edge. A register whose
value can change in most cycles of its unit's work, such as a pipeline stage or
a handshake flag, still gets a gate whose enable is high only while that work
is in flight, because the lane is idle for much of its operating time. Small
groups (one to seven flops) share a gate whose enable covers every cycle in
which any of them can change, for example while a beat arrives, moves or
leaves. A one-cycle event register loads when it is set and once more to
clear. Gating adds no logic to the five-cycle deinterleaver read path or to
the ACS recursion, because only the enable of a group moves to the gate, and
the data passes the same logic as before. The enable of the gate of the
``dec_*`` output registers carries ``dec_ready`` from its pin, and that of the
front-end pin registers carries the ``fe_valid`` and ``fe_ready`` handshake, so
those input paths end at the gate's setup check.

Two kinds of register depart from the rule that the RTL keeps the gate's
enable as the load condition. Some keep a wider load condition than their
gate's enable, or none, where they are clocked only while the gate is open and
the wider condition gives the same value in those cycles. Ten gates whose
registers have an asynchronous reset also open while the reset is asserted
(``!rst_n`` or ``!hresetn`` in the enable), so that a simulation that starts in
reset sees a clock edge on them. A reset that asserts while such a gate's
clock is high can shorten one gated pulse, which reaches only registers that
the reset clears or whose value is not used until new data arrives.

The table below gives the flops behind a gate by unit in the synthesized
netlist of the release RTL, as ``make gating`` measures them. A flop counts as
gated when its clock pin is reached from a gate output through clock buffers
and inverters only. The counts are taken before scan insertion, and the routed
netlist of the same commit (after scan insertion and the clock tree) gives the
same counts.

.. table:: Gated flops by unit

   =====================  =====  =====  ======  =====
   Unit                   Flops  Gated  Share   Gates
   =====================  =====  =====  ======  =====
   ``demapper``           2,759  2,759  100.0%     11
   ``viterbi_decoder``    1,152  1,152  100.0%     24
   ``fft_engine``         1,073  1,073  100.0%     12
   ``rs_decoder``           933    933  100.0%     24
   ``register_file``        862    862  100.0%     41
   ``channel_estimator``    662    662  100.0%      6
   ``deinterleaver``        622    622  100.0%     17
   ``input_stage``          438    438  100.0%      8
   ``ahb_bridge``           170    164   96.5%      7
   ``header_parser``        164    164  100.0%      6
   ``byte_output``           63     63  100.0%      4
   ``robo_combiner``         54     54  100.0%      5
   ``reset_sync``             2      0    0.0%      0
   total                  8,954  8,946   99.9%    165
   =====================  =====  =====  ======  =====

The eight flops that run free are listed below with their reason. ``make
enable-groups`` finds no group of 8 or more flops on a shared load enable
without a gate.

.. table:: Flops that run free

   =====================  ==========================================  =====  ==========================================
   Unit                   Registers                                   Flops  Reason
   =====================  ==========================================  =====  ==========================================
   ``ahb_bridge``         ``u_req_sync`` (``clk``)                        2  two-flop synchronizer of the request
   ``ahb_bridge``         ``u_ack_sync`` (``hclk``)                       2  two-flop synchronizer of the acknowledge
   ``ahb_bridge``         ``u_reset_status_sync`` (``hclk``)              2  two-flop synchronizer of the reset status
   ``reset_sync``         reset synchronizer (``clk``)                    2  releases ``rst_n`` on ``clk``
   =====================  ==========================================  =====  ==========================================

Release 1.1 left 502 flops free (94.4% gated), in groups that loaded in every
cycle, such as the front-end pin registers, the Viterbi branch metrics and
``pick``, the RS decoder's state and selects, the deinterleaver's queue and
read stages, the byte output's event registers and the FFT's read registers.
Section 17 gives the reason for gating them in release 1.2. The testbench
``gate_idle_tb`` holds every gate's enable low in idle stretches after normal
work, resets of either clock, backpressure and error cases, every gate's share
of the workload's cycles under a ceiling, and every test enable equal to
``scan_en``.

3.4 Clock tree
--------------

The ``clk`` pin stands at x = 1,053 um on the south edge, below the logic
region that fills the south of the die under the lower row of macros. Its tree
reaches 161 clock gates, the 20 clock pins of the ten macros and four free
flops (the request synchronizer and the reset synchronizer, section 3.3).
Behind the gates stand 8,863 flops. ``hclk`` enters at x = 1,590 um on the
same edge and reaches four gates of the bridge and 87 flops.

Every gate stands at the centre of its registers (``flow/clock_gates.tcl``),
so the wire of its branch lies behind it and switches only while it is
enabled. On the workload the median gate is enabled in 7% of the cycles, the
four FFT gates in 57% to 73% and the three Viterbi control gates in 28%. A
stage on the free-running part of the tree therefore costs about ten times
the power of the same stage behind a gate.

3.4.1 Causes found in earlier trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to the base layout the tree builder built the whole tree in one pass and
balanced the branches behind the gates against each other by delay on the
free-running part, in front of the gates:

- The demapper's pipeline gate drives 2,228 flops spread over 1.8 mm by
  0.7 mm, whose branch is 1.6 to 1.8 ns deep. Most other branches are 0.3 to
  1.0 ns deep, so the builder put 0.6 to 1.3 ns of delay in front of almost
  every gate. In the base layout this free-running delay held 111 upper cells
  and drew 2.19 mW, against 1.00 mW in release 1.2 (run 29).
- The macros have no tree behind their clock pins. The builder delayed each
  of the 20 pins to the registers' arrival with chains of clkbuf_16 and
  clkinv_16 on the free clock (40 cells, 0.50 mW in the base layout).
- The ECO rounds balanced the extracted skew with a clkbuf_16 on every early
  leaf net (445 cells, 1.06 mW in the base layout), almost all of them leaves
  of gates whose whole branch arrived early.
- The timing repair padded hold not only at the ends that missed it but at
  every end near the margin: one round that found eight failing ends inserted
  936 hold buffers.

The macros' own clock pins (6.9 fF each) are no cause, and neither is the
leaf slew, which sign-off bounds.

3.4.2 Plan
~~~~~~~~~~

The tree of release 1.4 puts the delay that balances the branches behind the
gates, where it switches with the gate's enable, and keeps the free-running
part to the wire and stages that reach the gates. It is built in these steps
(``flow/cts.tcl``, ``flow/clock_pads.tcl``):

1. Every gate moves to the centre of its registers, as before.
2. The branches behind the gates are built first, each alone, with a skew
   bound of 0.35 ns inside the branch.
3. Each branch's depth from its gate's output to the mean of its registers is
   measured on the placement estimate. Every branch is padded right behind its
   gate with clkbuf_2 stages (about 0.17 ns each at ss_100C_1v60) to the
   deepest branch of its clock, and corrected by a stage where it misses by
   more than 0.12 ns. A pad that drives a long wire to a distant branch root
   is taken to clkbuf_8 where its slew passes 0.3 ns.
4. The macros' clock pins are taken off ``clk``, the branches are held, and the
   builder builds the free-running part from the two pins to the gates and the
   free flops. With every branch equally deep, it needs no delay of its own in
   front of the gates.
5. Each macro clock pin hangs on the clock net of the nearest gate through a
   clkbuf_4 at the tap, clkdlybuf4s50_1 delay cells and a clkbuf_4 at the pin,
   aimed at the registers' mean arrival. A delay cell takes about a tenth of the
   energy per ns of a clkbuf_16.
6. A gate whose enable has less than 0.3 ns of setup slack once the tree
   stands takes some of its pad stages ahead of its clock pin, so that it is
   clocked later. Two gates need this.
7. Each ECO round extracts the routed layout as sign-off does. A gate whose
   leaves all arrive earlier than the latest by more than 0.28 ns takes pad
   stages right behind it. Only a leaf net that is early alone gets a
   clkbuf_16, as before. A round that balances leaves its hold repair to the
   next round, and hold is repaired only at ends that miss the margin.

The settings are listed below (``flow/settings.mk``).

.. table:: Clock tree settings by part

   ================  ==========================================  ==========================================
   Part              Cells                                       Target
   ================  ==========================================  ==========================================
   Free-running      clkbuf_16 root, clkinv_8, clkinv_16,        skew 0.2 ns, 1,000 um between cells,
                     clkbuf_8, clkbuf_16                         double spacing on the upper nets
   Gates             sdlclkp_1 to sdlclkp_4, one for each        at the centre of its registers
                     enable
   Pads              clkbuf_2 behind the gate, clkbuf_8 where    the deepest branch of the clock,
                     its slew passes 0.3 ns                      within 0.12 ns
   Branches          clkinv_8, clkinv_16, clkbuf_8, clkbuf_16    skew 0.35 ns, leaf slew 0.18 ns at ss,
                                                                 64 pins at most
   Macro pins        clkbuf_4, clkdlybuf4s50_1 (then s25, s18),  the registers' mean arrival, within
                     clkbuf_2, clkbuf_4                          0.12 ns
   Late enables      clkbuf_2 stages moved ahead of the gate     0.3 ns of setup slack at the enable
   ECO balance       clkbuf_2 behind a gate whose leaves are     spread of 0.28 ns at ss
                     all early, else clkbuf_16 on a leaf net
   ================  ==========================================  ==========================================

The sketch below shows the free-running part of the final layout's tree at
the clock tree stage (``make clock-plan``, which writes
``doc/clock_tree.svg`` with ``scripts/clock_plan.py``). The trunk runs north
from the pin to the middle of the logic region, where it branches to the
gates of the south region; two branches climb the channels between the
macro columns to the gates of the middle channel. The long wires to the
macros' corners are the macro pins' chains, which start at the nearest gate.

.. figure:: clock_tree.svg

   Free-running part of the ``clk`` tree over the floorplan

The deepest branch sets the depth of every branch. Splitting the widest
register groups by place was measured at the tree stage: eight copies of the
five widest gates brought the deepest branch from 1.62 to 1.50 ns and put eight
more gates on the free-running part, which cost as much as the shallower pads
saved, so every gate of the RTL stays one cell.

3.4.3 Results
~~~~~~~~~~~~~

The figures of the trees are compared below, from the tree builder's log, the
power breakdown and the project's timing summary of the routed layout on
sign-off's parasitics (late arrival at the flop clock pins with derates).
Release 1.0 is run 12, release 1.1 is run 14, release 1.2 is run 16, the
base layout is run 30 and release 1.4 is run 33.

.. table:: Clock tree by release

   ===========================================  ===============  ===============  ===============  ===============  ===============
   Figure                                       Release 1.0      Release 1.1      Release 1.2      Base layout      Release 1.4
   ===========================================  ===============  ===============  ===============  ===============  ===============
   ``clk`` clock cells (tree, balance)          1,814            1,347            971              967 + 445        2,189 + 2 [1]_
   ``clk`` clock gates                          132              232              165              165              165
   ``clk`` levels of the tree                   16               11               12               14               9 to 13
   ``clk`` wire, builder's estimate             263 mm           240 mm           230 mm           228 mm           225 mm
   ``clk`` insertion at ss, min to max          5.347 to 5.907   3.495 to 3.810   3.740 to 4.021   4.501 to 4.783   4.185 to 4.465
   ``clk`` insertion at ss, mean                5.632 ns         3.587 ns         3.853 ns         4.608 ns         4.312 ns
   ``clk`` skew over the flops at ss            0.560 ns         0.315 ns         0.281 ns         0.282 ns         0.279 ns
   ``clk`` insertion at ff, mean                2.091 ns         1.358 ns         1.481 ns         1.738 ns         1.610 ns
   ``clk`` skew over the flops at ff            0.182 ns         0.117 ns         0.111 ns         0.148 ns         0.160 ns
   ``hclk`` insertion at ss, mean               1.942 ns         1.602 ns         1.632 ns         2.196 ns         1.664 ns
   ``hclk`` skew over the flops at ss           0.088 ns         0.102 ns         0.205 ns         0.130 ns         0.116 ns
   Hold buffers                                 1,572            683              1,130            2,168            169
   Clock power on the workload                  8.50 mW          8.31 mW          5.17 mW          6.97 mW          4.74 mW
   ===========================================  ===============  ===============  ===============  ===============  ===============

.. [1] Tree, pad, macro chain and lead cells of both clocks.

The parts of release 1.4's tree that run on the free clock draw 2.12 mW on
the workload (release 1.2: 2.78 mW, base layout: 4.09 mW), the macro pin
chains 0.69 mW of it, and the ECO balance 0.03 mW (release 1.2: 0.23 mW). The
branches behind the gates draw 2.22 mW with their pads (base layout: 1.42
mW), since each is built alone, but they switch only while their gates are
enabled.

Release 1.4 meets the skew targets, at most 0.30 ns for ``clk`` and 0.21 ns
for ``hclk`` at ss, and misses both insertion targets:

- ``clk``: 4.312 ns against at most 3.5 ns. Every branch is padded to the
  deepest, behind the demapper's pipeline gate (about 1.6 ns behind the
  gate), and the free part needs about 1.8 ns from the south pin to the
  gates. Copies of the five widest gates lowered the deepest branch only to
  1.50 ns and put more gates on the free clock, and one pass without the
  builder's balance put the deepest branch 4.4 ns from the pin (run 32).
  Release 1.2 had tried copies of every local group (3.628 ns for 1.5 mW
  more), copies of the largest groups alone (4.86 and 4.45 ns) and gates of
  the strongest size (4.14 ns).
- ``hclk``: 1.664 ns against at most 1.65 ns. The bridge's port registers
  stand at their pins along the south edge, so the two deepest branches need
  two levels (0.71 to 0.75 ns behind their gates). Larger leaf clusters left
  them so, and padding the other branches short of the deepest moved the
  delay in front of the gates (run 33).

4 Input stage
=============

4.1 Symbols
-----------

A sample is accepted in a cycle when ``fe_valid`` and ``fe_ready`` are both high.
A symbol is N consecutive samples of one channel, with N = 256 or 512 as the
channel's ``BAND.fft512`` sets. ``fe_first`` marks sample 0 and ``fe_last``
sample N-1, and ``fe_chan`` and ``fe_type`` are the same on every sample.

.. table:: Symbol kinds

   ===========  ========
   ``fe_type``  Kind
   ===========  ========
   0            preamble
   1            header
   2            payload
   3            unused
   ===========  ========

The input stage drops a symbol, and counts it once in ``SYM_DROPPED``, when its
length is not N, when its channel or kind changes within it, when its kind is
3, or when ``fe_first`` comes inside it (the new symbol then starts). A symbol
longer than N is counted at its sample N, and its samples up to ``fe_last``
are discarded without another count. A run of samples outside any symbol is
discarded and counts as one dropped symbol of the channel of its first sample.
A dropped symbol sets its channel's resync flag, and the next good symbol of
that channel makes the sequencer close the channel's open block (section 8).

``fe_ready`` is a register. A sample reaches the FFT 4 cycles after it is
accepted. ``fe_ready`` falls 2 cycles after the last sample of a symbol reaches
the FFT while the FFT cannot take the next symbol, and rises 2 cycles after the
transform's last write. A transform starts only when the previous symbol's
readout has ended, because the transform owns every port of the FFT memory
(section 5). For 256-point symbols offered without gaps, in traffic in which
the sequencer does not stall (section 8), such as real-time traffic,
``fe_ready`` is therefore low for

  1,033 + max(0, E - 256) cycles,

where E is the time from the previous transform's last write to the end of that
symbol's readout, and the next symbol's load ends 256 cycles after that write.
The readout starts at most 4 cycles after the last write. It ends when carrier 127
leaves the FFT, which is the cycle in which carrier 109 leaves the demapper's
metric stage, because the estimator holds up to 4 carriers and the demapper's
stages 1 to 14 another 14. The metric stage finishes carrier k in cycle
21 + n_0 + ... + n_k after the readout starts, where n_j is the number of soft
values of carrier j, or 1 for a carrier without any. A window of 128 carriers
with three soft values each therefore gives E at most 4 + 21 + 3 x 110 = 355,
and ``fe_ready`` is low for at most 1,132 cycles. The workload's 8PSK payload
symbols of 72 carriers give E = 278 or 279 and low times of 1,055 and 1,056
cycles, and the unit testbench ``fe_ready_bound_tb`` checks the bound of 1,132
on that run, as the top-level testbench does on its ``workload`` run.

The architecture's bound of 1,044 cycles (P <= 12, C <= 8) covers the transform
alone. The transform takes 1,033 of them, and the wait for the previous
readout, up to 99 cycles, comes on top of it, so the low time can exceed the
architecture's figure by up to 88 cycles. After a 512-point symbol
the next load also waits for that symbol's own readout (section 5), so
``fe_ready`` then stays low for the transform and the readout, about 2,670
cycles. No bench measures this 512-point figure.

4.2 Impulsive noise
-------------------

The input stage keeps, for each channel, a noise level (16 bits) and a count of
samples seen (saturating at 63). For a sample of magnitude
mag = max(\|I\|, \|Q\|) + min(\|I\|, \|Q\|)/2 (the division truncates), the sample
is blanked (written as zero, counted in ``BLANKED``) when the channel's
``BLANKING.threshold`` is not 0, the count is 63, and
mag > (level x threshold) / 8. Otherwise the level becomes
level + floor((min(mag, 65535) - level) / 64), and the count advances. Both
start at 0 after reset. The level is readable in ``NOISE``.

Only the samples of a symbol update a level, whether the symbol is dropped or
not, and they update the level of the channel of the symbol's first sample.
Samples outside any symbol and the discarded rest of a long symbol leave every
level as it is.

5 FFT
=====

The FFT is radix-2 decimation in frequency, in place, with one butterfly each
cycle. Samples and results are 16-bit signed I and Q. The twiddle factor of
index k is W = round(32767 cos(2 pi k/N)) - j round(32767 sin(2 pi k/N)), and a
butterfly of stage s computes

  a' = (a + b) >> s_bit,  b' = ((a - b) W) >> (15 + s_bit)

where s_bit is bit s of the channel's ``BAND.fft_shift`` (stage 0 first, with a
span of N/2), shifts are arithmetic (floor), and results saturate to 16 bits.
A 256-point transform has stages 0 to 7 and a 512-point transform stages 0 to 8.

The FFT memory is two 256x32 banks. A sample is 16-bit I (bits 31:16) and
16-bit Q (bits 15:0). The bank of sample address a is the XOR of all bits of a,
so both operands of every butterfly lie in different banks. A transform owns
both ports of both banks, so loading and readout wait while it runs. In
256-point mode the two halves of each bank hold alternate symbols, so that a
load overlaps the previous symbol's readout. A load never starts on words whose
carriers have not been read out.

A butterfly takes P = 7 cycles from its read address to its write. The cycles
hold the read, the operand capture, the sum and difference, the products in
carry-save form, two cycles of carry-propagate addition, and the scaling and
saturation. Butterflies are issued in ascending order in every stage, so a
result is read by the next stage no earlier than 64 butterflies after it was
issued (128 at 512 points). No stall is therefore needed between stages while
P is below 64.

The readout reads the 128 carriers of the channel's window in order,
j = 0 to 127, from bin k = (``BAND.first_bin`` + j) mod N.

6 Channel estimation
====================

A preamble symbol carries X_j = A s_j on all 128 window carriers, with s_j = +1
or -1 from this generator (r is 7 bits, initially all ones)::

   for j = 0 .. 127:
       b   = r[6] xor r[5]
       s_j = (b == 1) ? -1 : +1
       r   = {r[5:0], b}

The estimate memory holds one 32-bit word per channel and carrier, in bank
``chan[1]`` at word {``chan[0]``, j}.

.. table:: Estimate word

   =====  ====  ===============================================
   Bits   Name  Meaning
   =====  ====  ===============================================
   11:0   H_I   channel estimate, real part (signed)
   23:12  H_Q   channel estimate, imaginary part (signed)
   28:24  w     SNR weight (unsigned)
   31:29  phi   phase of the carrier in the channel's last data
                symbol, in steps of 45 degrees
   =====  ====  ===============================================

The first preamble symbol of a frame sets H = sat12((s_j Y_j) >> est_shift) and
each further one adds (s_j Y_j) >> est_shift with saturation, per component,
where ``est_shift`` is the channel's ``ESTIMATE.est_shift``. With each update
w = min(31, mag(H) >> weight_shift) and phi = 0, with
mag(H) = max(\|H_I\|, \|H_Q\|) + min(\|H_I\|, \|H_Q\|)/2. Only preamble symbols write H.

After every header or payload symbol, phi of each used carrier becomes the
angle of Y conj(H) rounded to the nearest multiple of 45 degrees. It is formed
as the 8PSK hard decision on z plus, for time-differential symbols, the stored
phi, which differs from rounding the angle only within about 1e-4 rad of a
sector boundary. Frequency-differential symbols never read phi and do not
write it. A coherent
payload therefore finds H unchanged after a time-differential header, and a
time-differential payload finds the phase of the header's last symbol.

7 Demapping
===========

7.1 Constellations
------------------

A used carrier of a header or payload symbol carries X = A exp(j pi theta/4),
theta = 0 to 7, and an unused carrier of the window carries 0. The bits of one
carrier (b0 first) form v with b0 as its most significant bit, and
p = gray^-1(v) selects the point, delta = p x 8/M for M = 2, 4 or 8 points.

.. table:: Gray labels

   =  ====  ====  ====
   p  8PSK  QPSK  BPSK
   =  ====  ====  ====
   0  000   00    0
   1  001   01    1
   2  011   11
   3  010   10
   4  110
   5  111
   6  101
   7  100
   =  ====  ====  ====

.. table:: Phase of a carrier

   ======================  ==================================================================
   Reference               theta
   ======================  ==================================================================
   coherent                delta
   time-differential       theta of the carrier in the channel's last data symbol + delta
                           (0 after a preamble), modulo 8
   frequency-differential  first used carrier of the symbol: 0, with no bits; each later used
                           carrier: theta of the previous used carrier + delta, modulo 8
   ======================  ==================================================================

The differential reference is chosen per channel by ``BAND.freq_diff``. The
modulation, the choice of coherent or differential and the tone map come from
the ``HEADER`` register for header symbols and from the decoded header for
payload symbols. Bit j of the tone map marks window carrier j as used.

7.2 Soft values
---------------

For a used carrier the demapper forms z = Y conj(R), with R = H (coherent),
R = H exp(j pi phi/4) (time-differential) or R = Y of the previous used carrier
(frequency-differential). For time-differential symbols z is rotated by
exp(-j pi phi/4), in 90-degree steps exactly and a 45-degree step by
(1 - j) x 23170/32768. Its bit metrics, positive for a 1, are:

.. table:: Bit metrics

   ==========  ===============================================
   Modulation  Metrics
   ==========  ===============================================
   BPSK        m0 = -Re z
   QPSK        m0 = -(Re z + Im z), m1 = Im z - Re z
   8PSK        m0 = -(c Re z + s Im z), m1 = c Im z - s Re z,
               m2 = \|c Re z + s Im z\| - \|c Im z - s Re z\|,
               with c = 12540/32768 and s = 30274/32768
   ==========  ===============================================

Each soft value is sign(m) x min(7, (\|m\| x w) >> soft_shift), a 4-bit signed
value from -7 to +7 in which 0 is an erasure, with the carrier's weight w and
the channel's ``ESTIMATE.soft_shift``.

7.3 Pipeline
------------

The demapper takes one carrier a cycle from the estimator. Every carrier stage
moves on together, and the metric stage holds a carrier while it hands out its
soft values one a cycle, followed by the block-end marker after the last
carrier of a symbol. Each soft value then passes the value stages into an
output queue of 8 entries, and a value is handed out only while the queue has
room for it. No stage holds more than 8x8 products, constant products of
17-bit operands or adds of about 20 bits. A wide value therefore travels as a
signed part above bit 16 and a part below it whose carry is added one stage
later. Each constant product is split into exact parts, since
(x K) >> 15 = 2^(n-15) K (x >> n) + ((x mod 2^n) K) >> 15 for any n of at
least 15 (15 for the eighth turn, 16 for the projections). The results are
those of section 7.2 bit for bit. The stages are listed below.

.. table:: Demapper stages

   =====  ========  ==========================================================
   Stage  Register  Contents
   =====  ========  ==========================================================
   1      in        Y, H, w, phi and the carrier index
   2      ref       Y and the reference R with its quarter turns
   3      prod      the 16 byte products of the four real products
   4      part      byte products summed by weight
   5      split     z as a high part and a low part not yet carried
   6      z         z carried to 33 bits, pair sums Re z + Im z and Im z - Re z
   7      pair      pair sums carried to 30 bits
   8      turn      constant products of the eighth turn
   9      rot       z turned by the stored phase
   10     proj      constant products of the 8PSK projections, BPSK and QPSK
                    metrics
   11     uv        8PSK projections before their carry
   12     norm      8PSK projections carried to 34 bits
   13     fold      metrics chosen by modulation, \|u\| - \|v\| begun
   14     diff      \|u\| - \|v\| carried, sector and phase write-back
   15     metric    the metrics, held while their soft values are handed out
   16     value     the metric of the current soft value
   17     scale     three 11-bit slices of \|m\| multiplied by w
   18     weighted  lowest slice with its sign correction
   19     carry     middle slice carried
   20     product   \|m\| x w (39 bits)
   21     queue     the soft value, shifted and saturated
   =====  ========  ==========================================================

Without a stall, a carrier taken from the estimator in cycle 0 reaches the
metric stage at the end of cycle 14, and its first soft value is offered to
the deinterleaver in cycle 21. The phase of a carrier (section 6) is written
back as the carrier leaves stage 14. That is before the block-end marker of
its symbol can leave the demapper, and the sequencer starts the channel's next
symbol only after that marker, so the next symbol always reads the updated
phase.

8 Frame sequencing
==================

A frame on one channel is a run of preamble symbols, a header block of
``HEADER.symbols`` symbols and a payload block of the symbol count that the
header announces. The demapper keeps the frame state of each channel and decides,
for every transformed symbol, whether it is read out and how.

.. table:: Sequencer states

   ===========  ===================================================
   State        Meaning
   ===========  ===================================================
   DISCARD      waiting for a preamble; the state after reset
   PREAMBLE     preamble symbols are being averaged
   HEADER       header block open
   WAIT_HEADER  header block complete, decoded header not yet known
   PAYLOAD      payload block open
   IDLE         frame complete
   ===========  ===================================================

- A preamble symbol closes any open block with an aborted record and enters
  PREAMBLE, also after a dropped symbol of its channel. The first preamble
  symbol after another kind or after a dropped symbol of its channel restarts
  the estimate.
- A header symbol in PREAMBLE opens a header block (it waits while the
  channel's buffer still holds a block); in HEADER it continues the block. The
  block closes after its last symbol, and the state becomes WAIT_HEADER. A
  header symbol in PREAMBLE while the channel's ``HEADER`` register holds
  symbols 0 (its value after reset), reps 3 or mod 3 is dropped, and the
  channel enters DISCARD.
- The first payload symbol in WAIT_HEADER waits until the header is decoded.
  A failed header drops it and enters DISCARD. A header whose payload needs
  more than 2,048 soft values, r x 2 x (8B + 6) as in section 9.5, gives an
  aborted payload record, and the frame's symbols are dropped. Otherwise it
  opens the payload block, which closes after the announced number of symbols,
  and the state becomes IDLE. A payload within that bound whose R x C passes
  2,048 is therefore opened and then closed by the 2,048-value rule below.
- Any other symbol, a symbol other than a preamble whose channel had a dropped
  symbol before it, and a block that reaches 2,048 soft values before its last
  symbol close the open block with an aborted record and enter DISCARD. The
  symbol in which a block reaches 2,048 soft values is not counted as dropped.
  A header block that closes with fewer soft values than it needs is delivered
  as an aborted record, and its channel enters DISCARD too, so that no payload
  waits for it.
- Only the result of the channel's latest closed header is used; an older
  result that arrives later is taken and dropped. Symbols dropped by the
  sequencer are counted in ``SYM_DISCARD``.

No input leaves a block open for ever: a lost symbol closes the block at the
channel's next symbol, and a payload never waits for a header that was not
completed. The payload wait and the wait for a busy buffer stall the readout and,
once the FFT memory is full, ``fe_ready``. The longest such stall is a block of
2,048 soft values already in the decoder (1,024 trellis steps of 8 cycles at 8
ACS units, 8,192 cycles) followed by four header blocks with 6 repetitions (54
steps of 12 cycles, 648 cycles each), about 11,000 cycles with the traceback and
RS tails. The demapper's pipeline (section 7.3) does not add to it, because
the stall waits only on the decoder. The bound assumes that the byte stream is
taken (``dec_ready`` high). While ``dec_ready`` is low the decoder waits on the
byte output, and the stall grows by as long. Because a channel's next symbol comes
16,640 cycles after its previous one at the real-time rate, these stalls do not
occur in real-time traffic (section 13).

9 Blocks and coding
===================

9.1 Coding chain
----------------

A block is one codeword of B bytes, sent most significant bit first. The header
has B = 6. A payload has B = L, or L + 16 with RS(255,239) and L + 8 with
RS(255,247). The convolutional code has K = 7 and rate 1/2. With
v = {u_t, u_t-1, ..., u_t-6} (u_t as bit 6), c0 = parity(v & 171 octal) and
c1 = parity(v & 133 octal) are sent in that order. The encoder starts in state
0 and ends with 6 zero tail bits, so a block has T = 8B + 6 trellis steps and
Lc = 2T coded bits. With r repetitions (1, 4 or 6) each coded bit is sent r
times in a row, and the stream is padded with zeros to N = R x C soft values,
where R is the block's symbol count and C the number of soft values a symbol
(bit-carrying carriers times bits a carrier).

9.2 Interleaving
----------------

Stream index n = 0 to N-1 is carried by symbol n mod R of the block, at position
((n div R) + (n mod R)) mod C within it. A position counts the soft values of
the symbol in demapper order (carrier by carrier, b0 first). The deinterleaver
writes soft values in arrival order, eight to a 32-bit word, and reads value n
from address (n mod R) x C + position for n = 0 to r x Lc - 1.

9.3 Header
----------

.. table:: Header bytes

   ====  ====  ============================================================
   Byte  Bits  Field
   ====  ====  ============================================================
   0     1:0   payload modulation: 0 BPSK, 1 QPSK, 2 8PSK (3 is invalid)
   0     2     differential (1) or coherent (0)
   0     3     payload repetitions: 0 for 1, 1 for 4
   0     5:4   RS mode: 0 none, 1 RS(255,239), 2 RS(255,247) (3 is invalid)
   0     7:6   tone map index
   1     7:0   payload symbols (0 is invalid)
   2     7:0   payload length L in bytes (0 is invalid)
   3     7:0   frame tag
   4     7:0   CRC bits 15:8
   5     7:0   CRC bits 7:0
   ====  ====  ============================================================

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, most
significant bit first, no final XOR) over bytes 0 to 3. A header is good when
the CRC matches and no field is invalid.

9.4 Reed-Solomon code
---------------------

The RS code is over GF(256) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1
and alpha = 0x02, with generator polynomial g(x) = (x - alpha)(x - alpha^2) ...
(x - alpha^2t), t = 8 or 4. It is systematic and shortened: the L message bytes
are followed by the 2t parity bytes, and byte 0 is the coefficient of the
highest power. Up to t byte errors are corrected.

9.5 Block sizes
---------------

A block holds at most 2,048 soft values, so r x 2 x (8B + 6) <= 2,048. The
largest payload length L of each mode follows.

.. table:: Largest payload, in bytes

   ===========  =====  ===========  ===========
   Repetitions  No RS  RS(255,239)  RS(255,247)
   ===========  =====  ===========  ===========
   1            127    111          119
   4            31     15           23
   ===========  =====  ===========  ===========

A header block needs 108 x r soft values (432 with r = 4, 648 with r = 6). The
smallest legal block is a payload of 1 byte without RS and with r = 1, which
needs 28 soft values. A block whose symbols carry fewer soft values than it
needs, or none, is delivered as an aborted record.

10 Decoder
==========

10.1 Queue and read path
------------------------

Each channel owns one deinterleaver buffer of 2,048 soft values. Complete blocks
wait in a queue of four entries, header blocks first and otherwise in order of
completion. Each time the decoder takes a block, it takes the waiting header
block that completed first, or the waiting block that completed first when no
header waits. The blocks left in the queue keep their order of completion, so
a header that completes behind payloads of other channels is decoded before
them, and the payloads follow in their own order. The decoder reads a block one
soft value a cycle. The path from the
read address register to the ACS input register is exactly five cycles.

.. table:: Deinterleaver read path

   ====  ===========================================================
   Edge  Register loaded
   ====  ===========================================================
   0     read address, beside the bank
   1     the macro captures the address; data after the falling edge
   2     selected soft value (4 bits of the word), beside the bank
   3     bank multiplexer output, in the decoder
   4     combined repetitions, saturated to -7 .. +7
   5     branch metrics of the four hypotheses, at the ACS inputs
   ====  ===========================================================

10.2 Viterbi decoder
--------------------

The branch metric of hypothesis (h0, h1) is the sum, over both coded bits, of
the magnitude of the combined soft value when its sign disagrees with the
hypothesis (0 to 14). Path metrics are 8 bits with modulo normalization: the
spread of the metrics of this code is at most 6 x 14 = 84, and 84 + 14 = 98 is
below 128, so the modulo compare is exact. Path metrics start at 0 for state 0
and 40 for every other state, and a tie selects the even predecessor. The
survivor memory holds two words (64 decisions) a step and 128 steps. A regular
traceback starts from state 0 at step low + 79 and decodes steps low to
low + 39, so the traceback depth and the decode window are both 40 steps, and a
new step is written only while fewer than 127 steps are held that a current or
pending traceback still needs. Blocks are terminated, so the last tracebacks
start from state 0 at the block's last step, once every step is written and
the regular traceback in progress has ended. The 8B data bits leave as bytes,
most significant bit first. One block is decoded at a time.

A trellis step takes max(64/ACS_UNITS, 2r) cycles, because the 2r reads of a
step come one a cycle: 8 cycles at 8 ACS units without repetition or with 4
repetitions, and 12 cycles with 6.

The RS decoder computes the syndromes as the bytes arrive, then runs an
inversionless Berlekamp-Massey algorithm, a Chien search of two positions a
cycle and Forney's formula, and corrects the bytes as they are read out. The
corrected count covers every corrected byte of the codeword, parity bytes
included.

A codeword of n bytes whose syndromes are not all zero is corrected

  4t + U + A + ceil(n/2) + D + E + 17 cycles

after its last byte arrives, until its first corrected byte is offered. The 2t
Berlekamp-Massey iterations take 2 cycles each and one more for each nonzero
discrepancy (U of them, 2v for v errors unless a discrepancy happens to be 0).
Realigning the syndrome ring takes A = 1 cycle for t = 8 and 9 for t = 4. The
Chien search takes the positions in pairs from the last byte, n-1 with n-2
first, and byte 0 alone when n is odd. It takes ceil(n/2) cycles and one more
for each pair whose two positions are both error positions (D of them). The
search ends only once its last root has left its pipeline, so E is 2 when an
error lies in the last pair searched, 1 when the error nearest byte 0 lies in
the pair before it, and 0 otherwise. The 17 fixed cycles include 8 for Omega
and one for the check of the locator's degree. A 255-byte codeword with 8
errors and D = E = 0 thus takes 32 + 16 + 1 + 128 + 17 = 194 cycles, and a
255-byte RS(255,247) codeword with 4 errors and D = E = 0 takes
16 + 8 + 9 + 128 + 17 = 178 cycles.

10.3 Byte stream
----------------

A block's bytes leave contiguously on ``dec_*``: ``dec_first`` on the first,
``dec_last`` on the last, with ``dec_chan`` and ``dec_status`` constant over the
block. Blocks of one channel leave in order; the order between channels follows
the queue. A byte moves when ``dec_valid`` and ``dec_ready`` are both high.

.. table:: Block status (dec_status)

   ====  =====  ==========================================================
   Bits  Value  Meaning
   ====  =====  ==========================================================
   1:0   0      header block (6 bytes)
   1:0   1      payload block (L bytes, RS parity removed)
   3:2   0      ok
   3:2   1      corrected: RS corrected at least one byte
   3:2   2      failed: header CRC or field invalid, or RS uncorrectable
                (bytes sent uncorrected)
   3:2   3      aborted: one byte 0x00 with ``dec_first`` and ``dec_last``
   ====  =====  ==========================================================

11 Host interface
=================

11.1 AHB-Lite
-------------

The slave takes 32-bit transfers only. A NONSEQ or SEQ transfer (``hsel``,
``hready`` and ``htrans[1]`` high) gets wait states from its first data-phase
cycle until the ``clk`` side answers; IDLE and BUSY get none and end OKAY. A
transfer with ``hsize`` other than 2, or one made while the ``clk`` domain is
in reset, ends with a two-cycle ERROR response. Write data is taken in the
first data-phase cycle. Unmapped addresses read 0, ignore writes and end OKAY.
Writes to the read-only registers are ignored. ``hrdata`` is a register without
reset, valid in the last cycle of a read.

A single transfer that finds the bridge idle lasts 5 + ceil((d + 4 Tclk) / Thclk)
``hclk`` cycles from its address phase to its last data-phase cycle, reads and
writes alike. Here Tclk and Thclk are the clock periods and d (0 < d <= Tclk) is
the time from the ``hclk`` edge that raises the request to the next ``clk``
edge. The steps are listed below.

.. table:: Steps of a single AHB transfer

   ====  ======================================================  =========================
   Step  Event                                                   Length
   ====  ======================================================  =========================
   1     address phase                                           1 ``hclk``
   2     first data-phase cycle, the request rises at its end    1 ``hclk``
   3     request through the two flops of its synchronizer       d + 1 ``clk``
   4     access issued to the register file                      1 ``clk``
   5     register file acknowledges, read data is held           1 ``clk``
   6     acknowledge rises                                       1 ``clk``
   7     acknowledge reaches the first flop of its synchronizer  to the next ``hclk`` edge
   8     second flop of the synchronizer                         1 ``hclk``
   9     ``hreadyout`` rises, ``hrdata`` is loaded               1 ``hclk``
   10    last data-phase cycle                                   1 ``hclk``
   ====  ======================================================  =========================

Steps 3 to 7 end ceil((d + 4 Tclk) / Thclk) ``hclk`` cycles after step 2. At
78 MHz and 50 MHz, d + 4 Tclk lies between 51.3 and 64.1 ns, so a transfer
lasts 8 or 9 ``hclk`` cycles. A synchronizer flop that resolves late can add one
cycle of its clock on each side, 10 ``hclk`` cycles at most, which simulation
does not show. A transfer that follows another at once also waits until the
previous acknowledge has fallen, because the bridge raises a request only while
it sees the acknowledge low.

The request and acknowledge cross through two-flop synchronizers. After
``hresetn`` the bridge raises no request for 4 ``hclk`` cycles, because an
acknowledge for a request that the reset cut short can still reach it. Such a
request was taken by the first flop of the ``clk`` side's synchronizer before
the reset, so its acknowledge rises at most 4 Tclk and falls at most 5 Tclk
after ``hresetn`` falls, and the ``hclk`` side sees it for up to 2 Thclk more,
about 105 ns at 78 MHz and 50 MHz. A transfer in the first cycle after the
release raises its request at the fifth ``hclk`` edge after the release and
looks for its acknowledge from the sixth. With ``hresetn`` low for at least 2
``hclk`` cycles, that is at least 8 Thclk after ``hresetn`` falls, so the
hold-off holds while 5 Tclk + 2 Thclk < 8 Thclk, that is while Thclk is above
5 Tclk / 6 (10.7 ns, 93 MHz, at 78 MHz). Only the first transfer after the
reset waits longer for the hold-off.

11.2 Register map
-----------------

Every read/write field resets to 0 and unused bits read 0.

.. table:: Registers

   ==============  ============  ======  ============================================
   Offset          Name          Access  Fields
   ==============  ============  ======  ============================================
   0x000           ID            RO      0x504C5258
   0x004           PARAMS        RO      [15:8] REVISION, [7:0] ACS_UNITS
   0x020           SYM_DROPPED   RO/W    [15:0] symbols dropped by the input stage
   0x024           SYM_DISCARD   RO/W    [15:0] symbols dropped by the sequencer
   0x028           BLANKED       RO/W    [15:0] samples blanked
   0x02C           BLOCKS_OK     RO/W    [15:0] blocks delivered ok
   0x030           BLOCKS_CORR   RO/W    [15:0] blocks delivered corrected
   0x034           BLOCKS_FAIL   RO/W    [15:0] blocks delivered failed
   0x038           BLOCKS_ABORT  RO/W    [15:0] aborted records delivered
   0x03C           BYTES_CORR    RO/W    [15:0] bytes corrected by RS
   0x100 + 0x20 c  BAND          RW      [0] fft512, [1] freq_diff, [12:4] first_bin,
                                         [24:16] fft_shift
   0x104 + 0x20 c  HEADER        RW      [1:0] mod, [2] diff, [5:4] reps (0: 1, 1: 4,
                                         2: 6), [9:8] tone map, [23:16] symbols
   0x108 + 0x20 c  ESTIMATE      RW      [2:0] est_shift, [11:8] weight_shift,
                                         [20:16] soft_shift
   0x10C + 0x20 c  BLANKING      RW      [7:0] threshold (0 turns blanking off)
   0x110 + 0x20 c  NOISE         RO      [15:0] noise level
   0x200 + 0x10 m  TONEMAP       RW      tone map m = 0..3, words w = 0..3 at
   + 4 w                                 + 4 w; bit b is carrier 32 w + b
   ==============  ============  ======  ============================================

The counters saturate at 0xFFFF, and a write of any value clears one. The
block counters count a block when its first byte enters the unit
``byte_output``, which can be some cycles before ``dec_valid`` offers that
byte. A channel c is 0 to 3.

REVISION gives the release that the layout carries, its major number in
PARAMS[15:12] and its minor number in PARAMS[11:8]. The releases before 1.3
read 0 in these bits, as unused bits, and cannot be told apart by it. The
values of every release are listed below, with ``ACS_UNITS`` at 8. Section 18.2
describes the cells that hold the field.

The RTL takes the field from the top level's parameter ``REVISION``, whose
value is the define ``PLCRX_REVISION`` of the design file (``design.json``),
8'h14 for release 1.4. Release 1.3 added the
field by an engineering change on release 1.2's layout. The RTL has held it
since, so every layout made from the RTL carries it, and a later release sets
its number in the define. The testbench checks the field against a define of
its own (section 18.2).

.. table:: REVISION by release

   =======  ========  ==========
   Release  REVISION  PARAMS
   =======  ========  ==========
   1.0      0x00      0x00000008
   1.1      0x00      0x00000008
   1.2      0x00      0x00000008
   1.3      0x13      0x00001308
   1.4      0x14      0x00001408
   =======  ========  ==========

12 Memories
===========

Every memory is a kit macro behind a wrapper. Port 0 (read-write) is used for
writes and port 1 (read-only) for reads. Read data appears after the falling
edge of the read cycle and is captured in the next cycle.

.. table:: Memories

   ==============================  =================================  =====================================
   Instances                       Macro                              Organization
   ==============================  =================================  =====================================
   ``u_fft_mem0``, ``u_fft_mem1``  sky130_sram_1kbyte_1rw1r_32x256_8  one 512-point symbol or two 256-point
   ``u_est_mem0``, ``u_est_mem1``  sky130_sram_1kbyte_1rw1r_32x256_8  4 channels x 128 carriers
   ``u_deint_mem0`` .. ``3``       sky130_sram_1kbyte_1rw1r_32x256_8  one bank a channel, 2,048 soft values
   ``u_surv_mem``                  sky130_sram_1kbyte_1rw1r_32x256_8  128 trellis steps of 64 decisions
   ``u_rs_mem``                    sky130_sram_1kbyte_1rw1r_8x1024_8  two halves of 512 bytes
   ==============================  =================================  =====================================

The 512x32 macro of earlier releases is withdrawn. The technology set-up makes
the run-time macro set without it, and every stage fails if a netlist holds an
instance of it.

13 Latency and throughput
=========================

At 78 MHz a channel of the FCC band gives one sample every 65 cycles, so the
four channels together deliver a 256-point symbol every 4,160 cycles at most.
Loading takes 256 cycles and a 256-point transform takes exactly 1,033 cycles
(1,024 butterflies, a butterfly pipeline P of 7 cycles from read address to
write, and C = 2 cycles of start), measured from the cycle after the last sample
is taken to the cycle in which the last result is written. The plan allowed
P <= 12 and C <= 8 (1,044 cycles), and the requirement is at most 1,100. A
512-point transform takes exactly 2,313 cycles (2,304 butterflies, P and C).
The readout of 128 carriers overlaps the next load, so a 256-point symbol uses
about 1,300 cycles. The demapper adds 21 cycles to the readout of each symbol
(section 7.3), so a symbol of 128 8PSK carriers, three soft values each, is
demapped in about 410 cycles. Even with no overlap, load, transform and readout
then take about 1,700 cycles, within the 4,160. ``fe_ready`` is low for the
transform and the rest of the previous readout, at most 1,132 cycles for
256-point symbols while the sequencer does not stall (section 4.1), which is
about 70 samples at the line rate.

A block of 2,048 soft values needs 1,024 trellis steps, 8,192 cycles at 8 ACS
units, and the longest payload block of a D8PSK FCC frame (216 soft values a
symbol) arrives over 9.5 symbols of its channel, about 158,000 cycles. The
decoder is therefore busy for under a quarter of the time even when all four
channels finish a block together.

The top-level workload offers symbols of four interleaved FCC-band channels
with no gaps and holds ``dec_ready`` high. Its figure ``sample_rate_msps`` is
the number of samples accepted times 78 divided by the cycles from the first
accepted sample to the last decoded byte, and must be at least 4.8 (four
channels at 1.2 MS/s).

13.1 Measured latencies
-----------------------

Every latency and rate that this specification gives is measured by
simulation. ``make latencies`` runs the benches of the table below, collects
their figures in ``build/verif/latencies.txt`` and fails when one lies outside
the figure or range given here, which ``tests/cases/latency/expected.txt``
repeats for the check. The check must also reject two tables that each hold one
wrong figure, an exact one and a range. The Measured column is that of the run
of ``make latencies`` on commit 2e6945d, whose RTL is that of commit 68fded2.
Every figure is met there, and no figure is listed as a miss.

.. table:: Latencies and their bench runs

   ======================================  ========================  ==========================  ============================  ======================
   Latency                                 Specified                 Bench run                   Figure                        Measured
   ======================================  ========================  ==========================  ============================  ======================
   256-point transform (section 13)        1,033 cycles, at most     unit ``fft_tb``             ``fft256_cycles``             1,033
                                           1,100
   512-point transform (section 13)        2,313 cycles              unit ``fft_tb``             ``fft512_cycles``             2,313
   Deinterleaver read path (section 10.1)  5 cycles                  unit ``deint_path_tb`` at   ``deint_acs_cycles``          5 at 8, 16 and 32
                                                                     8, 16 and 32 ACS units
   Trellis step (section 10.2)             max(64/``ACS_UNITS``,     unit ``viterbi_tb`` at 8,   ``step_cycles_acsA_repsR``    8, 8 and 12 at 8
                                           2r) cycles                16 and 32 ACS units                                       units, 4, 8 and 12 at
                                                                                                                               16, 2, 8 and 12 at 32
   RS(255,239), 8 errors (section 10.2)    194 cycles                unit ``rs_tb``              ``rs255_t8_cycles``           194
   RS(255,247), 4 errors (section 10.2)    178 cycles                unit ``rs_tb``              ``rs255_t4_cycles``           178
   G3 frame (section 13.1)                 8,988 to 9,052 cycles, a  top level ``workload``      ``g3_frame_cycles``           9,033
                                           bound
   AHB read or write (section 11.1)        8 to 9 ``hclk`` cycles    top level ``reset_sweep``   ``ahb_read_min_hclk_cycles``  8 to 9 for reads and
                                                                                                 and the other three           for writes
   Sample rate of four FCC-band channels   at least 4.8 MS/s         top level ``workload``      ``sample_rate_msps``          11.607 MS/s
   ======================================  ========================  ==========================  ============================  ======================

The latency of a G3 frame is taken from the frame that ends first in the
workload (channel 0), which finds the decoder idle. Its payload of 100 bytes
with RS(255,239) is a block of B = 116 bytes in 9 coherent 8PSK symbols of 72
carriers, without repetition, at 8 ACS units, so T = 8 x 116 + 6 = 934. The
parts of its latency are listed below. The previous symbol, the last payload
symbol of channel 3, has the same 72 carriers, 110 of which leave the metric
stage before its readout ends (section 4.1). Carrier 127 of the last symbol is
unused, and its one cycle in the metric stage hands out the block-end marker.
The final tracebacks start once every step is written, when the regular passes
have decoded steps 0 to 879, and decode steps 880 to 919 and 920 to 927. The
hand-overs between the units (the input stage, the start of the readout, the
block from the demapper to the decoder, the read path and step pipeline, the
traceback to the RS decoder, its decision and the byte output) add 45 cycles in
the run but are not derived here. The check is therefore a bound, at least the
8,988 cycles of the derived parts and at most 64 cycles more, and the 64 is an
allowance rather than a derived figure.

.. table:: Parts of the G3 frame latency

   ===============================  ============  ==================================  ==========
   Part                             Source        Derivation                          Cycles
   ===============================  ============  ==================================  ==========
   Wait for the previous readout    section 4.1   3 + 21 + 72 x 3 + 38 - 256          22
   Transform                        section 13                                        1,033
   Readout to the block-end marker  section 4.1   21 + 72 x 3 + 56                    293
   Trellis steps                    section 10.2  934 x 8                             7,472
   Final tracebacks                 section 10.2  54 + 14, one step a cycle           68
   Byte output                      section 10.3  100 x 1, syndromes all zero         100
   Derived parts                                  sum of the above                    8,988
   Hand-overs between the units                   not derived, an allowance           at most 64
   ===============================  ============  ==================================  ==========

The length of an AHB transfer depends on the phase between ``hclk`` and ``clk``
(section 11.1), so the shortest and longest single read and write of the run are
recorded, and each must lie in the derived range.

14 Floorplan
============

The outline is a rectangle of 1.5:1 with its long edge south, and its core
gives 45% starting utilization, counted as the area of the synthesized netlist's
instances, macros included, over the core area. The macros stand in two rows of
five across the north of the die with a logic channel between the rows. The
lower row is in orientation R0 and the upper row in MX, so the read-data edge
of all ten faces the middle channel.

.. table:: Macro placement

   ======  ================  ================
   Column  Upper row (MX)    Lower row (R0)
   ======  ================  ================
   1       ``u_est_mem0``    ``u_fft_mem0``
   2       ``u_est_mem1``    ``u_fft_mem1``
   3       ``u_deint_mem0``  ``u_deint_mem2``
   4       ``u_deint_mem1``  ``u_deint_mem3``
   5       ``u_surv_mem``    ``u_rs_mem``
   ======  ================  ================

Signals route on met1 to met4. The grid has met1 rails, met4 straps and
horizontal met5 straps 1.6 um wide, a VPWR and VGND pair every 27.2 um with the
first VPWR centre 13.6 um above the south edge, on the chip's 27.2 um grid. The
supply is fed where the chip's met5 straps enter at the west and east edges,
and the static IR drop must stay within 3% of the supply on each rail. For IR
drop each macro counts as 8 mW.

15 Timing budgets
=================

.. table:: Port budgets

   ====================================  =======  ===========  ============
   Ports                                 Clock    Input delay  Output delay
   ====================================  =======  ===========  ============
   ``fe_*`` inputs, ``dec_ready``        clk      5.1 ns
   ``dec_*`` outputs, ``fe_ready``       clk                   5.8 ns
   AHB inputs, ``hresetn``               hclk     11 ns
   ``hrdata``, ``hreadyout``, ``hresp``  hclk                  10 ns
   ``scan_in``, ``scan_out``             chain's  10 ns        10 ns
   ====================================  =======  ===========  ============

Budgets count from the mean clock arrival at the registers, and the minimum
input and output delay is 0 ns. Inputs are driven by sky130_fd_sc_hd__buf_4,
clocks by sky130_fd_sc_hd__clkbuf_8, and every output drives 20 fF. At the slow
corner a register-to-register path has about 10.8 ns for logic and wire after
0.4 ns of uncertainty, 5% OCV, clock-to-output and setup. A macro's read data is
ready about 6.9 ns after the rising edge (the falling edge plus the typical-only
delay with its 10% derate), so the stage that captures it has about 5 ns and
holds only a 4-bit select or a small multiplexer. Figures that rest on the
macros' typical-only timing are estimates.

The constraints hold ten timing exceptions, listed below with their reasons.
Case analysis covers no path, so its column gives the register pins that the
held port reaches. The other six are sourced in both modes, and each covers the
endpoints of the paths that match it, counted on the run 11 layout by
``make timing-exceptions`` in each mode's own session.

.. table:: Timing exceptions by mode

   ==============================================  =====  ==================================================  ===========  ===========
   Exception                                       Modes  Reason                                              func         shift
   ==============================================  =====  ==================================================  ===========  ===========
   ``set_case_analysis 0`` on ``scan_en``          func   functional mode holds the scan enable low           9,086 pins
   ``set_case_analysis 0`` on ``test_mode``        func   functional mode keeps the reset synchronizer        1,682 pins
   ``set_case_analysis 1`` on ``scan_en``          shift  shift mode selects the scan data input of a flop                 9,086 pins
   ``set_case_analysis 1`` on ``test_mode``        shift  shift mode bypasses the reset synchronizer                       1,682 pins
   ``set_max_delay`` one period from ``rst_n``     both   asserted asynchronously, released through the       3            1,684
                                                          reset synchronizer
   ``set_false_path -hold`` from ``rst_n``         both   a late release delays the synchronizer by a cycle;  3            1,684
                                                          in shift mode ``rst_n`` stays high from a shift
                                                          period before a load to the end of the unload
   ``set_max_delay`` one ``clk`` period,           both   held words settle before the synchronized           44           44
   ``hclk`` to ``clk``                                    request or acknowledge uses them
   ``set_false_path -hold``, ``hclk`` to ``clk``   both   the clocks are asynchronous                         44           44
   ``set_max_delay`` one ``clk`` period,           both   acknowledge, read data and reset status into        34           34
   ``clk`` to ``hclk``                                    ``hclk``
   ``set_false_path -hold``, ``clk`` to ``hclk``   both   the clocks are asynchronous                         34           34
   ==============================================  =====  ==================================================  ===========  ===========

The path exceptions cover 162 endpoints in func and 3,524 in shift, 3,686 in
all, which equals the count of the sign-off report of run 11. Counted once in
each mode, they are 81 and 1,761 endpoints, since a set_max_delay and its
hold-only false path cover the same ones. In shift mode ``test_mode`` bypasses
the reset synchronizer, so ``rst_n`` reaches the reset pins of 1,684 flops
directly and their removal checks are not timed in that mode. The tester
therefore holds ``rst_n`` high from one shift period before the first shift edge
of a load to the last edge of the unload, as the integration notes state.

16 Size
=======

``ACS_UNITS`` is 8, the value that comes nearest the planned 35,000 cells: the
first synthesis gave 37,032 cells at 16 units, and the decoder is about 930
cells smaller at 8. The table gives the synthesized cells of each unit at 8
units, before scan, with the combinational cells counted in the unit of the
register they feed (``make synth``, ``build/flow/synth/cells_by_unit.txt``), at
the freeze and in the synthesis of the base layout (run 29), which holds the
changes of section 17 and the revision cells of section 18.2.

.. table:: Cells by unit (ACS_UNITS = 8)

   =====================  ======  ==========  ======  ==========  ======
   Unit                   Cells   Area (um2)  Cells   Area (um2)  Plan
                          freeze  freeze      base    base
   =====================  ======  ==========  ======  ==========  ======
   ``demapper``           10,592  104,070     11,427  131,955     4,500
   ``rs_decoder``         6,715   57,958      6,721   58,766      6,500
   ``fft_engine``         6,034   59,069      6,202   63,158      7,500
   ``viterbi_decoder``    3,507   40,863      3,701   42,152      5,000
   ``deinterleaver``      2,679   25,043      2,697   25,197      2,500
   ``input_stage``        1,670   18,778      2,031   21,885      1,800
   ``channel_estimator``  1,629   20,014      1,600   19,897      3,500
   ``register_file``      1,480   25,348      1,495   25,452      2,400
   ``ahb_bridge``         951     9,378       970     9,520       400
   ``header_parser``      364     5,007       356     4,919       300
   ``byte_output``        210     2,530       247     2,660       400
   ``robo_combiner``      173     2,158       180     2,190       700
   top level              59      392         92      616
   ten SRAM macros        31      1,919,686   31      1,919,765
   total                  36,094  2,290,373   37,750  2,328,130   35,000
   =====================  ======  ==========  ======  ==========  ======

The demapper holds the frame sequencer and pipelined multipliers, so it is
larger than planned, while the FFT, the estimator and the decoder came out
smaller. The total lies within 9% of the plan, so the planned size stands. The
pipeline stages added after the freeze (section 17) are most of the growth.

17 RTL freeze
=============

The RTL is frozen at the commit that declares it in the README. The outline
that 45% starting utilization gives at 1.5:1 from the measured area is a die
of 2783.0 um by 1862.1 um (5.18 mm2) with a core of 2762.8 um by 1838.7 um,
long edge south. After freeze an RTL change needs a reason from a report, a
review or a failing test. The outline stays fixed whatever the netlist's size.

.. table:: RTL changes after the freeze

   ===================  ==================================================  ==========================================
   Unit                 Change                                              Reason
   ===================  ==================================================  ==========================================
   ``demapper``         products and wide adds spread over 15 carrier       the stage from ``sym_mod`` to ``proj_x0``
                        stages, deepest stage from 39 to 27 cell levels     of about 45 levels missed setup by 1.28 ns
                        (section 7.3)                                       after extraction (run 03)
   ``fft_engine``       butterfly products as carry-save trees over three   stages of up to 33 levels in the depth
                        stages, P from 6 to 7 (section 5)                   list of the synthesized netlist
   ``input_stage``      magnitude candidates beside the compare, blanking   stages of 31 and 30 levels in the same
                        compare and level update as carry-save trees        list, once the others were mended
   most units           every register group of 8 or more flops on a        the gated share by unit of
                        shared enable behind a clock gate (section 3.3)     ``scripts/clock_gating.py`` (86.7% of
                                                                            the flops, none in ``byte_output``)
   every unit           every register except the synchronizers behind a    the power breakdown of release 1.1 on the
                        gate whose enable is high only while its value      workload (run 14): 19.93 mW of logic
                        can change, the loosest enables tightened (input    power against 16.0, of which the 490
                        stage, Viterbi decoder), 8 free flops from 502      free flops drew 1.8 mW and the part of the
                        (section 3.3)                                       ``clk`` tree that drives them and the
                                                                            gates 5.6 mW; the input stage's pipeline
                                                                            gate was open in 43% of the cycles for
                                                                            14% of work
   ===================  ==================================================  ==========================================

The synthesized netlist now fills 45.9% of the fixed core. The floorplan
check allows the starting utilization to depart from 45% by one point since
the freeze, and synthesis fails on any stage deeper than 30 cell levels.

18 Engineering changes
======================

A signed-off release is frozen. make rebuilds its routed database from its
commit, and a later change can be made as an engineering change (ECO) on that
database. Release 1.3 was such a change on release 1.2 (commit e2082d5). It
added the REVISION field of PARAMS (section 11.2) and 45 groups of spare
cells, and left every other register, port, latency and function as release
1.2 has them.

The RTL and the testbench have since taken in the change of release 1.3, and
the equivalence checker proves the RTL equal to release 1.3's final netlist
(section 18.5). The base layout made from this RTL carries the revision cells
from synthesis on and places its own spare groups before the clock tree
(sections 18.2 and 18.3), as a block does after its first metal change. It is
the start of the next release, which lays the block out anew for power and
area, and is not a release itself. The ECO stage and its scripts stay in the
flow for the next change on a routed layout.

18.1 Making a change
--------------------

The RTL and testbench changes of an ECO are patches in a folder of ``eco/``
(for release 1.3, ``eco/revision`` at commit b2675e0), named by ``ECO_NAME``
on make's command line. make applies them to a copy of the checked-in tree in
``build/eco/src`` and writes a design file that points at the copy, so
``rtl/`` and ``tb/`` keep the frozen layout's text. ``make eco-revision
ECO_NAME=NAME`` then runs the steps below on the routed database
(``build/flow/final.odb``), which the unchanged flow rebuilds. Without
``ECO_NAME`` the ECO targets stop at once. The base layout holds its spare
groups already, so a change on it plans none unless ``ECO_NEW_SPARES=yes``.
The rest of this section describes the change as release 1.3 made it.

.. table:: Steps of make eco-revision

   ====================  ===================================  ==================================================
   Step                  Made by                              Result
   ====================  ===================================  ==================================================
   Patched copy          ``make eco-source``                  the tree with the patches applied, its design file
   Resynthesis           ``make eco-synth``                   netlist of the patched RTL, checked for 512x32
                                                              instances and for logic depth
   Changed cone          ``scripts/eco_cone.py``              cells and register inputs that change
   Spare plan            ``scripts/spare_map.py``             centres of the spare groups (section 18.3)
   Change on the layout  ``flow/eco_change.tcl``              cone and spares placed, repaired and routed
   Checks                antenna check, ``spare_map.py``,     no antenna violation, every register within
                         ``check_no_512x32.py``               250 um of a group, no 512x32 instance
   GDS                   ``scripts/merge_gds.py``             ``build/eco/plcrx_lane.gds``
   ====================  ===================================  ==================================================

Synthesis draws the whole netlist anew (37,750 cells in run 18), so the new
netlist is never placed as a whole. Only the logic that changes is taken from
it. ``scripts/eco_cone.py`` pairs the registers, macros and ports of the new
netlist with those of release 1.2's synthesized netlist by name, and simulates
each of their inputs against its partner on 4,096 random values of the shared
sources. An input that differs in any pattern has changed. The revision tie
cells count as sources of their own, so every bit that reads them is in the
cone whatever its value.

A changed input whose old values are contained in its new ones (it only gains
ones, as a REVISION bit that read 0 does) keeps its old logic: the layout's
net at the register input stays, and the smallest new term that makes up the
difference is ORed onto it. First the script tries the product of one
revision bit and one other net, which one a21o cell lays on the kept input;
the other net is one that the new netlist ANDs with that bit in a gate, or the
partner of an earlier input's product. A term that no such product gives is
taken as a whole net of the new netlist under an or2 cell. Any other changed
input takes its new fan-in whole. The fan-in that is copied is cut at the
sources, at every net whose structure equals a net of the old netlist whose
driver is still in the layout, and at every net whose values on the random
patterns equal such a net's (an anchor), unless those values hold fewer than
16 ones or 16 zeros. An old net is taken only where the layout's net on the
same driver pin carries its values on the patterns too: the layout's repair
turns some inverters' inputs round (inverter pairs), so that 424 driver pins
of release 1.2's layout carry the complement of their synthesized net. Last,
the script lays the cone on the layout's nets and checks that every moved
input then takes the new netlist's values on the patterns, and fails
otherwise; ``make eco-cone-cases`` shows that check failing on a cone whose
old nets are taken by their driver's name alone. Random simulation can show a
change but can prove neither that an input is unchanged nor that two nets are
equal. The proof of the final netlist against the patched RTL (``make
eco-proof``) and sign-off's ``equiv`` check against the resynthesis settle
both.

An input whose values are unchanged can also be carried (``ECO_CARRY`` in
``flow/revision.mk``): it is rewired to the new netlist's own fan-in, cut
only at the sources and at nets of equal structure, never by function, and
the old gates that drove only that input stay in place without a load. This
serves an input whose old and new logic the ``equiv`` check can't decide
against each other. Release 1.3 carries the D input of
``u_rs_decoder.stage2_omega1[3]``: between release 1.2's gates of that input
and the resynthesis's, which draws the RS decoder's logic anew, the check
stopped at its SAT conflict limit of 50,000 in runs 18 to 22, on a leftover
miter of 472 AND gates that took 487,131 conflicts to be found
unsatisfiable. With the resynthesis's own gates for that input the check
passes (run 23). One old gate is left without a load. The cone of release 1.3
is given below.

.. table:: Changed cone of release 1.3 (run 23)

   =======================  ====================================================
   Item                     Result
   =======================  ====================================================
   Changed register inputs  D of ``u_ahb_bridge.rdata_held[15:8]``, 8 pins, each
                            kept and ORed with the product of its REVISION bit
                            and the PARAMS read select
   Carried register input   D of ``u_rs_decoder.stage2_omega1[3]``, 154 cells of
                            the resynthesis (83 xor2 and xnor2, 2 xnor3, 49
                            inverters and 20 other gates)
   Cone cells               172: the 154 carried cells, and for the changed
                            inputs 8 a21o_2, the select in a nor2 and an and2,
                            and 8 revision tie cells
   Anchors in the layout    104 (2 of them by function)
   Old gates left unloaded  1, the old driver of the carried input
   Repair                   1 cell resized and 35 buffers in the first repair;
                            27 cells resized and 128 buffers in the second
   =======================  ====================================================

Run 21's cone had the 18 cells of the changed inputs alone, and 11 anchors;
the cone of the changed inputs is the same in run 23.

The first cone of release 1.3 (runs 18 to 20) copied the whole new fan-in of
the eight inputs: 329 cells across the register file's read multiplexer, with
513 repair buffers, 1,817 nets rerouted and 266 old gates left driving
nothing. Its new nets ran beside the clock wires of the register file and the
router moved 39 clock nets, so that the ``clk`` tree's mean insertion rose to
3.857 ns and its skew to 0.306 ns on sign-off's parasitics, against release
1.2's 3.853 ns and 0.281 ns. Obstructions on the free tracks beside the clock
wires during the route made the router move 88 clock nets around them and the
arrivals later still (3.916 ns, skew 0.432 ns). With the kept inputs, 5 clock
nets move and the tree keeps release 1.2's figures (run 21), and so it does
with the carried input as well, whose cells lie in the RS decoder (run 23: 5
clock nets moved, mean 3.853 ns, skew 0.281 ns).

``flow/eco_change.tcl`` reads the routed database, removes the fill cells and
locks every placed cell, so that legalization moves only the new cells. The
cone's cells are created, the changed register inputs move to the cone's nets,
and each new cell starts at the mean position of the cells that it connects
to. The spare groups are added, and the new cells are legalized. The repair
that follows holds every cell of the start and every spare cell, and only
sizes the cone's cells and buffers its nets. The nets that gained or lost a
pin are routed again by incremental global routing. A second repair then runs
on the global route's parasitics with a slew margin of 50%, because extraction
found the slew of the first cone's long nets up to 37% over the placement
estimate. Without any repair that cone missed setup by 1.837 ns, and one
repair at placement left 7 pins over the slew limit, at up to 0.594 ns (run
18). Last, the new cells, the spares and the revision cells are kept from any
later repair, diodes are added where the antenna rule needs them, and the
detailed router completes the changed nets. The script adds cells and removes
none; the kept inputs leave no old gate without a load, and the carried input
leaves one.

An ECO has a sign-off configuration of its own (``signoff/plcrx_lane_eco.toml``
at release 1.3's commit), which includes the same locked limits as the base
layout's. It
takes the patched design file and the resynthesized netlist, against which the
equiv check proves the ECO's final netlist. Its ``[frozen]`` table names
release 1.2's routed DEF as the start and holds the ports, pins, pin order,
outline, placement and clock tree to it. The only exception is the 45 spare
flops, which are added cells and no sinks of the clock tree (section 18.3).
Its targets are listed below with the figures of the ECO layouts of runs 19
(the first cone), 21 (the kept inputs) and 23 (with the carried input). The targets were set for the first
cone: the cell limit allows a cone of about 330 cells and the 630 spare cells,
and leaves about 1,000 cells for the buffers of its repair. The net limit
covers the nets whose pins change, the new nets and the neighbours that the
router moves. The timing limits lie 0.05 ns (setup) and 0.02 ns (hold) under
release 1.2's figures of run 16.

.. table:: Targets of the ECO configuration

   ====================  ==========  ===================================  ===========  ===========  ===========
   Figure                Target      Basis                                Run 19       Run 21       Run 23
   ====================  ==========  ===================================  ===========  ===========  ===========
   ``cells_added``       <= 2,000    cone, repair buffers, spare cells    1,471        651          959
   ``nets_rerouted``     <= 3,000    changed, new and neighbouring nets   1,817        254          735
   ``setup_slack_ns``    >= 0.563    run 16's +0.613 ns less 0.05 ns      +0.608       +0.612       +0.612
   ``hold_slack_ns``     >= 0.043    run 16's +0.063 ns less 0.02 ns      +0.064       +0.064       +0.064
   ====================  ==========  ===================================  ===========  ===========  ===========

The ECO has make targets of its own, listed below, each given ``ECO_NAME``.
A new change writes its own sign-off configuration from release 1.3's, and
``make signoff`` then runs the ECO's parts after those of the base layout.

.. table:: Targets of an ECO

   ============================  ============================================================
   Target                        Work
   ============================  ============================================================
   ``make eco-revision``         the steps above
   ``make eco-signoff``          the sign-off command on the ECO configuration
   ``make eco-checks``           the project's own checks on the ECO layout and the patched
                                 copy (the proof below, the cone's bad case, unit
                                 testbenches, four-state reset check, latencies, scan, clock
                                 gating, timing summary, power breakdown, spare groups, 512x32
                                 instances, floorplan)
   ``make eco-proof``            proof of the ECO's final netlist against the patched RTL
   ``make eco-cone-cases``       the cone's own check failing on a cone whose old nets are
                                 taken by name alone
   ``make eco-views``            hand-off views of the ECO layout in ``build/eco/views``
   ``make eco-views-commit``     the same, with the LEF and models copied into ``views/``
   ============================  ============================================================

Run 19 ran the whole ECO configuration on the layout of run 18. Its
structure, constrained, parasitics, power, IR, routing and DRC checks failed on
the spare flops' open clock pins, on two mcon spacing errors inside spare
xor2 cells and on tie nets whose cell names the parasitics did not match.
After the fixes of section 18.3 those checks passed on the new layout, and so
did every other check that the layout touches. The equiv check left one
register (``u_rs_decoder.stage2_omega1[3]``) undecided at its SAT conflict
limit, and ``make eco-proof`` proves the final netlist equal to the patched
RTL; release 1.3 was therefore not signed off on that layout. The route of that first cone
also moved clock nets of the register file and ran new nets beside others,
so the mean ``clk`` insertion at ss was 3.857 ns against 3.853 ns and the
skew 0.306 ns against 0.281 ns (run 19). Run 21 made the ECO with kept
register inputs (an 18-cell cone) and ran the whole configuration again: the
``clk`` tree keeps release 1.2's figures, and the equiv item was the only one
open. Run 23 carried the undecided register's input (section 18.1 above), and
the equiv check passed, with every other check of the configuration once the
views had been rebuilt from the new layout. Run 24, the release run of commit
b2675e0 on a clean checkout, gave SIGNOFF PASS for both configurations, and
release 1.3 is signed off.

18.2 Revision cells
-------------------

Each bit of REVISION (PARAMS[15:8]) is driven by a sky130_fd_sc_hd__conb_1 tie
cell of its own, in the wrapper module ``revision_tie`` of the register file
(instances ``u_register_file.u_revision.g_bit[i].u_cell``, i = 0 to 7). The
wrapper's parameter VALUE comes from the register file's parameter
``REVISION``, which the top level passes down from its own. The top level's
value is the define ``PLCRX_REVISION`` of the design file (8'h14), and the
RTL has no default for it, so a build without the define stops. Bit i is
connected to the cell's HI output where VALUE[i] is 1 and to its LO output
otherwise, and the other output is left open. The cells carry a keep
attribute through synthesis, and the floorplan marks them don't-touch, so that
tie fan-out, repair and legalization keep each one with its name and pins.
``scripts/check_revision.py`` reads the synthesized netlist, the placement and
the final netlist and DEF, and fails unless the eight cells are there and the
loads on their outputs give the value of the define. It is seen to fail with
an expected value of 0x13, release 1.3's number.

The testbench checks the field against a define of its own,
``PLCRX_EXPECTED_REVISION`` in the bench part of the design file, and never
against the RTL's. The top-level testbench reads PARAMS once after power-up
in every run, before any traffic, and checks REVISION in every PARAMS read,
and ``ahb_bridge_tb`` checks the same against its own expected value. ``make
revision-tests`` shows both failing when the two defines differ. A later
release changes the two defines and no file of ``tb/``.

A metal-only change of the release number moves a bit's net from one output of
its cell to the other, and changes nothing else. No cell is added, removed or
moved. Such a change sets both defines to the new value, so that the proof of
section 18.1 holds the changed netlist to it. A change of 0x13 to
0x14 moves three nets, as the table below shows.

.. table:: Tie connections of 0x13 and 0x14

   ======  ===========  ===========  ======
   Bit     0x13         0x14         Change
   ======  ===========  ===========  ======
   0       1, HI        0, LO        moved
   1       1, HI        0, LO        moved
   2       0, LO        1, HI        moved
   3       0, LO        0, LO        none
   4       1, HI        1, HI        none
   5 to 7  0, LO        0, LO        none
   ======  ===========  ===========  ======

18.3 Spare cells
----------------

Release 1.4 carries 201 groups of spare cells for later metal-only fixes,
placed by the flow before the clock tree on its placement (run 33; the base
layout had 221, run 29). Release 1.3 had 45 groups, added by its ECO. Each
group holds the 14 cells below, 2,814 cells in all in release 1.4. The gates are of drive 2 rather than 1, and the two buf_4
drive the longer wires, because a fix must reach a register some distance
from its group.

.. table:: Cells of a spare group

   ==========================  =====  ================================================
   Cell (sky130_fd_sc_hd)      Count  Use in a fix
   ==========================  =====  ================================================
   ``inv_2``                   2      inverting a signal or a condition
   ``nand2_2``                 2      two-input terms, and with the inverters any
                                      function of two inputs
   ``nor2_2``                  2      as ``nand2_2``
   ``a21oi_2``                 1      an AND term added to a condition in one stage
   ``o21ai_2``                 1      an OR term added to a condition in one stage
   ``mux2_2``                  1      a new source for a register input, or a hold
   ``xor2_2``                  1      a conditional inversion or a compare of two bits
   ``buf_4``                   2      a long wire back to a register, or a split load
   ``dfrtp_2``                 1      one new state bit with asynchronous reset
                                      (``spare_group_N_flop``)
   ``conb_1``                  1      the group's tie-off (``spare_group_N_tie``)
   ==========================  =====  ================================================

Every input of a group, the flop's clock, data and reset included, sits on the
LO output of the group's own tie cell (net ``spare_group_N_low``), and every
output is left open. The one exception is the B input of the ``xor2_2``, which
sits on the tie's HI output (net ``spare_group_N_high``), because contacts on
both of its inputs on one net break the mcon spacing rule (ct.2, two markers in
run 19 before this was changed). The flop is thus held in reset with its clock
low. The floorplan check leaves out the cells named ``spare_group_*``. The
spare cells are added in the layout and are not in the synthesized netlist, so
the size of section 16 and the starting utilization of section 14 leave them
out.

The spare flops are no sinks of the clock tree and stand on no scan chain.
A spare flop's use is unknown until a fix, so on the tree it could not sit
behind any of the 165 clock gates and would hang on the free-running clock.
With the 221 flops on ``clk``, a trial of the tree stage in run 28 gave 325 more clock
buffers and 33.5 mm more clock wire, and the tree's estimated power at the
typical corner rose from 18.0 mW to 20.5 mW. The flops' own clock pins draw
3.16 uW each at 78 MHz (0.70 mW in all). That is about 3.2 mW on a clock that
never stops, against a logic power goal of 16.0 mW and release 1.2's 14.72 mW
(section 3.3). A scan chain needs a clocked flop as well, and in addition the
scan twin (sdfrtp_2, 6.3 um2 more a flop), the reset taken off the tie, 221
more loads on the ``scan_en`` tree, and the chains stitched again after the
groups are placed, which lengthens the ``clk`` chains by about 2.5%. A fix
that uses a spare flop therefore connects its clock pin to the leaf net of the
tree that clocks the registers it serves, and its reset to the reset net of
those registers, in metal. The flop's pin adds 1.8 fF to that leaf net, and
the new state bit stays off the scan chains, which the fix must list.

A fix nearly always changes what a register loads, so the groups follow the
registers. ``scripts/spare_map.py`` plans them on the placement, after the
port and SRAM drivers and before the clock tree. The candidate centres lie on
a 25 um grid in the core, outside every macro and a margin of 10 um around it.
One group at a time, the script takes the candidate that comes within the
planning radius (Manhattan) of the most registers not yet covered, and moves
it towards the mean of the registers that it newly covers wherever they all
stay covered. Groups that the others make redundant are then dropped. The
groups are created, legalized with every other cell held in place, fixed and
marked don't-touch with their tie nets, so that the tree, repair, legalization
and routing neither move, resize, buffer nor remove them.

A fix at an x1 register output needs its group within 100 um (section 18.4),
so the plan aims at every register within 100 um on the final layout. The
planning radius is 75 um. The margin covers the legalization of the groups,
which moves a centre by up to 5 um, and the registers that the tree and
repair stages move: at plans of 85 and 90 um, repair in the tree stage moved
and resized ``u_input_stage.fe_ready`` 114 um, beyond 100 um of its group.
The plans tried in run 28 are listed below. Area and leakage are those of the spare
cells from the cell library, the leakage at the typical corner of the power
analysis.

.. table:: Spare plans on the base layout's placement

   =============  ======  =====  ==========  ============  ==========================
   Plan radius    Groups  Cells  Area (um2)  Leakage (nW)  Registers within 100 um
   (um)                                                    after the tree
   =============  ======  =====  ==========  ============  ==========================
   100            137     1,918  16,800      7.4           99.84% at placement
   90             166     2,324  20,355      9.0           99.99% (farthest 122.0 um)
   85             192     2,688  23,543      10.4          99.99% (farthest 110.6 um)
   80             218     3,052  26,731      11.8          100% (farthest 86.5 um)
   75             221     3,094  27,099      12.0          100% (farthest 79.1 um)
   =============  ======  =====  ==========  ============  ==========================

The 221 groups take 0.53% of the core and add 5.1% to the area of the
placed logic cells. Their leakage is negligible, and their tie nets run
inside each group. ``make spare-check`` checks the final DEF: every planned
group must stand whole, and at least 99.9% of the registers must lie within
100 um of a group's centre and all of them within 250 um, measured from the
origin of every register to the centre of its nearest group. ``make
spare-check-cases`` shows it failing on copies of the placement with a group,
a flop, every odd group and all groups but one taken out. In release 1.4
(run 33) every register lies within 100 um, the farthest 77.1 um from its
group and the mean 41.6 um (base layout: 79.1 um and 41.5 um).

18.4 Spare reach
----------------

A metal-only fix takes a signal from the register side of a path, passes it
through a spare gate of the nearest group and brings the result back to a
register input. With the group D um (Manhattan) from the register, the fix
adds an out leg of about D um, driven by a cell already in the layout, and a
return leg of about D um, driven by the spare gate or by a buf_4 of the group.
Both legs are routed on met1 to met4 and must keep every pin under the 0.5 ns
slew limit of the constraints at ss_100C_1v60. The derivation of release 1.3's
first plan put both legs into one lumped load on the spare gate and found the
slew within the limit at 250 um. That is not so for the return leg alone
(finding R5-1 of the design review), and the out leg has a driver of its own.
The reach and cost of a fix are therefore measured here leg by leg.

``make spare-reach`` (runs 19 and 21) times straight legs of L um in a test
circuit at ss_100C_1v60, with the wire of the flow's placement estimate (1.75 ohm and
0.177 fF per um, one RC section for a leg) and a slew of 0.2 ns on every
input and on the clock. It also reads the ECO layout with its sign-off
parasitics at ss_100C_1v60, in func mode with the 5% derates of the
constraints, for the drivers of the register D pins and for the setup slack
of every endpoint. A leg's reach is the longest L, in steps of 10 um from 10
to 600 um, at which every pin of the net stays at or under the slew named.
The rule keeps to 0.45 ns, which leaves 10% of the limit for the routed wire.

Return leg
~~~~~~~~~~

The slew at the far pin and the delay from the gate's worst input to that pin
are given below for each spare master driving L um into one sdfxtp_1 D pin.
For dfrtp_2 the delay runs from the clock edge.

.. table:: Spare master driving one leg into a D pin (slew / delay in ns, reach in um)

   =========  =============  =============  =============  =============  =============  =========  ==========
   Master     L = 50         L = 100        L = 150        L = 200        L = 250        Reach 0.5  Reach 0.45
   =========  =============  =============  =============  =============  =============  =========  ==========
   inv_2      0.103 / 0.164  0.152 / 0.214  0.214 / 0.259  0.276 / 0.305  0.338 / 0.352  380        330
   nand2_2    0.121 / 0.212  0.187 / 0.268  0.258 / 0.322  0.329 / 0.376  0.401 / 0.431  310        280
   nor2_2     0.240 / 0.340  0.385 / 0.450  0.531 / 0.560  0.679 / 0.670  0.828 / 0.781  130        120
   a21oi_2    0.272 / 0.400  0.435 / 0.514  0.600 / 0.629  0.760 / 0.751  0.923 / 0.872  110        100
   o21ai_2    0.269 / 0.395  0.417 / 0.508  0.567 / 0.622  0.717 / 0.736  0.868 / 0.849  120        110
   mux2_2     0.138 / 0.797  0.198 / 0.855  0.264 / 0.893  0.332 / 0.932  0.399 / 0.972  320        280
   xor2_2     0.267 / 0.409  0.417 / 0.509  0.568 / 0.624  0.720 / 0.738  0.873 / 0.853  120        110
   buf_4      0.071 / 0.314  0.107 / 0.338  0.141 / 0.359  0.178 / 0.376  0.215 / 0.393  >= 600     550
   dfrtp_2 Q  0.122 / 0.908  0.179 / 0.962  0.241 / 0.998  0.302 / 1.035  0.365 / 1.072  360        310
   =========  =============  =============  =============  =============  =============  =========  ==========

The gates with two devices in series on their weak side (nor2_2, a21oi_2,
o21ai_2, xor2_2) reach 100 to 120 um, and a21oi_2 gives 0.84 ns at the
225.4 um of the farthest register. The buf_4 reaches 550 um, so a return leg
of any length in the layout can be driven through it.

Out leg
~~~~~~~

The out leg adds its wire to the net of a cell that is already there, and no
cell of the group can help it, because the group's buffers stand at the far
end. The table below gives the worst slew of that net when the driver keeps
one D pin 10 um away as its own load and gains a leg of L um to the A input
of xor2_2, the largest input of a group (9.4 fF). It lists every register
master and the commonest drivers of register D pins in the ECO layout, with
the number of D pins that each drives and the number of registers of each
master.

.. table:: Driver of an out leg (slew in ns, reach in um)

   ============  ======  =========  =====  =======  =======  =======  =========  ==========
   Driver        D pins  Registers  L = 0  L = 100  L = 200  L = 250  Reach 0.5  Reach 0.45
   ============  ======  =========  =====  =======  =======  =======  =========  ==========
   sdfxtp_1 Q    1,062   5,392      0.079  0.433    0.687    0.816    120        100
   sdfxtp_2 Q    162     1,700      0.058  0.239    0.373    0.441    290        250
   sdfxtp_4 Q    29      211        0.059  0.156    0.230    0.268    540        480
   sdfrtp_1 Q    22      983        0.084  0.389    0.611    0.724    140        120
   sdfrtp_2 Q    30      612        0.077  0.241    0.363    0.424    310        270
   sdfrtp_4 Q    2       54         0.101  0.184    0.251    0.286    560        490
   sdfstp_1 Q    0       2          0.075  0.417    0.661    0.784    130        110
   a22o_1        1,020   0          0.095  0.458    0.719    0.850    110        90
   fa_2 SUM      412     0          0.147  0.286    0.424    0.493    250        210
   a22o_2        362     0          0.076  0.262    0.399    0.468    270        230
   o21ai_0       359     0          0.291  1.588    2.510    2.972    < 10       < 10
   inv_1         349     0          0.082  0.361    0.573    0.679    160        140
   o21ai_1       310     0          0.190  0.928    1.454    1.717    10         < 10
   buf_2         275     0          0.051  0.231    0.364    0.430    300        260
   nand2_1       252     0          0.095  0.471    0.749    0.889    110        90
   inv_2         242     0          0.064  0.217    0.341    0.404    320        280
   clkbuf_1      215     0          0.085  0.542    0.861    1.021    80         70
   xnor2_1       209     0          0.214  1.046    1.638    1.935    < 10       < 10
   clkbuf_4      200     0          0.052  0.156    0.234    0.273    530        470
   clkbuf_8      177     0          0.046  0.105    0.147    0.169    >= 600     >= 600
   ============  ======  =========  =====  =======  =======  =======  =========  ==========

Drive 2 alone does not make a good tap (fa_2 reaches 210 um, and the nor2_2
of the table above 120 um). Of the 8,954 registers, the share whose D pin
driver or whose own output reaches L at 0.45 ns is given below. The D pins on
a tie cell (54) or an SRAM output (32) count as not reached.

.. table:: Registers whose tap reaches L

   ======  =============  ==========
   L (um)  D pin driver   Own output
   ======  =============  ==========
   100     53.2%          100.0%
   150     34.8%          28.8%
   200     34.7%          28.8%
   250     24.6%          28.8%
   ======  =============  ==========

A buf_4 of the group in front of the spare gate leaves the slew of the out
leg nearly as it is (0.014 ns lower at the median) and adds about 0.19 ns to
the fix, so the gate takes the leg at its own input.

Cost of a fix
~~~~~~~~~~~~~

The cost T of a fix is the setup slack that the register input loses, against
the same driver with its D pin 10 um away, when the driver feeds L um to the
group and the spare gate drives L um back by the rule below. It is timed with
the 5% derates of the constraints. The table gives the worst input of each
gate and the worst of the register and D pin drivers (the seven register
masters and the 16 commonest drivers) whose reach covers L.

.. table:: Cost T of a fix, L um out and L um back (ns)

   =======  ======  =======  =======  =======  =======
   Gate     L = 50  L = 100  L = 150  L = 200  L = 250
   =======  ======  =======  =======  =======  =======
   inv_2    0.322   0.525    0.713    0.813    0.845
   nand2_2  0.393   0.623    0.768    0.870    0.903
   nor2_2   0.341   0.537    0.749    0.853    0.886
   a21oi_2  0.415   0.637    0.798    0.903    0.936
   o21ai_2  0.427   0.650    0.807    0.910    0.943
   mux2_2   1.011   1.225    1.393    1.497    1.530
   xor2_2   0.639   0.771    0.942    1.036    1.039
   =======  ======  =======  =======  =======  =======

The worst fix at 250 um runs from an sdfxtp_2 output into the select input of
mux2_2, whose own delay is about 0.8 ns at ss_100C_1v60, and keeps every pin
at or under 0.386 ns. Every fix of the table keeps its pins under 0.5 ns.

Rule
~~~~

A fix through a spare group must keep to the following.

1. The fix takes its input from a net whose driver reaches the group at
   0.45 ns in the out leg table. A driver of the table whose reach falls short
   can't feed the group, and the fix must take its input from a stronger
   point of the path or use a nearer group.
2. The spare gate takes the out leg at its own input.
3. A return leg of up to 100 um is driven by the spare gate itself. A longer
   one is driven by a buf_4 of the group beside the gate.
4. The path must have a setup slack of at least T at the group's distance,
   1.53 ns at 250 um through mux2_2 and 1.04 ns through any other gate.

Slack around the fixes
~~~~~~~~~~~~~~~~~~~~~~

The share of setup endpoints of the ECO layout whose slack reaches each
figure is given below, in func mode at ss_100C_1v60 with 5% OCV and the
sign-off parasitics (run 21). Of 20,644 endpoints 20,219 are timed, among
them 8,900 register D pins, and the rest are open outputs: SRAM data bits
that nothing reads, the spare flops, gates that the RTL keeps by attribute,
and diodes. The worst slack is 0.868 ns at a register D pin and 0.575 ns over
all endpoints.

.. table:: Endpoints by setup slack

   ==============================  ======  ======  ======  =========  ======
   Endpoints                       0.5 ns  1.0 ns  1.5 ns  T 1.53 ns  2.0 ns
   ==============================  ======  ======  ======  =========  ======
   Register D pins (8,900)         100.0%  100.0%  97.8%   97.7%      94.9%
   All timed endpoints (20,219)    100.0%  99.9%   99.0%   98.9%      97.7%
   ==============================  ======  ======  ======  =========  ======

The register D pins of each unit with a slack of at least T (1.53 ns) are
given below.

.. table:: Register D pins with slack of at least T, by unit

   ===================  ======  ==========  ===========
   Unit                 D pins  Slack >= T  Worst (ns)
   ===================  ======  ==========  ===========
   u_demapper           2,727   95.5%       0.868
   u_viterbi_decoder    1,143   100.0%      2.033
   u_fft_engine         1,063   96.6%       0.970
   u_rs_decoder         933     100.0%      2.162
   u_register_file      862     100.0%      1.712
   u_channel_estimator  661     99.5%       1.359
   u_deinterleaver      621     99.5%       1.040
   u_input_stage        438     90.0%       1.273
   u_ahb_bridge         170     100.0%      3.126
   u_header_parser      164     100.0%      3.119
   u_byte_output        63      100.0%      2.249
   u_robo_combiner      54      100.0%      4.153
   u_reset_sync         1       100.0%      10.848
   ===================  ======  ==========  ===========

Radius
~~~~~~

The share of the 8,954 registers within each distance of their nearest group
is given below, measured as in section 18.3, with the groups that the plan
of section 18.3 takes on release 1.2's layout at that planning radius (without
the 25 um kept for legalization).

.. table:: Registers by distance to the nearest group

   ===============  ==========  ==============
   Distance (um)    Registers   Groups planned
   ===============  ==========  ==============
   100              44.2%       156
   120              58.7%       117
   150              76.7%       84
   200              95.5%
   250              100.0%      45 (at 225)
   ===============  ==========  ==============

Slack does not set the radius. At each register's own distance from its
group, 99.1% of the timed register D pins have a slack of at least T. The
drive of the out leg does. A fix through the nearest group can take its input
from the D pin's driver for 52.9% of the timed register D pins, and from the
register's own output for 62.5%. The 250 um radius therefore holds only for
fixes that tap a driver of the out leg table with a reach of 250 um or more
(x2 and larger registers, buffers and inverters, a22o_2). A fix at an x1
register output needs its group within 100 um (sdfxtp_1), which 44.2% of the
registers are today and which the plan covers with 156 groups.

Base layout and release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables above were measured on release 1.3's ECO layout, with 45 groups.
``make spare-reach`` measures the base layout (run 30) and release 1.4 (run
33) in the same way. The legs of the test circuit give the same figures.
Release 1.4's 201 groups leave every register within 77.1 um of its nearest
group (41.6 um on the mean), so the 100 um that a fix at an x1 register
output needs holds for all of them. The shares that the figures below give
are of the 8,900 timed register D pins.

.. table:: Fixes through the nearest group

   ========================================  ===========  ===========  ===========
   Figure                                    Release 1.3  Base layout  Release 1.4
   ========================================  ===========  ===========  ===========
   Registers within 100 um of a group        44.2%        100.0%       100.0%
   D pin driver reaches the group            52.9%        79.0%        77.2%
   Register's own output reaches the group   62.5%        100.0%       100.0%
   Slack covers T at the group's distance    99.1%        97.9%        95.1%
   Worst setup slack at a register D pin     0.868 ns     0.344 ns     0.301 ns
   ========================================  ===========  ===========  ===========

The D pins have less slack than in release 1.3, since release 1.4 closes with
+0.160 ns of setup (base layout +0.172 ns) against +0.612 ns, and its repair
sizes only the cells of failing paths. The share of D pins with at least
1.53 ns falls from 97.7% to 93.1%, lowest in the input stage (74.4%), the
demapper (86.5%) and the FFT (90.3%).

Limits of the figures
~~~~~~~~~~~~~~~~~~~~~

The legs are straight and carry the placement estimate of the flow, not
extracted wire. Extraction found the slew of the cone's long nets up to 37%
over that estimate (section 18.1), more than the 10% that the rule keeps, so
every fix must be timed again on its extracted route. The driver of an out
leg keeps one D pin 10 um away as its load, where a net of the layout may
have more pins and wire, which shortens its reach. Only taps at a register D
pin's driver and at a register output were measured, and the T of a fix does
not include what the out leg adds to the other paths through the tapped net.
The layout's slack comes from the sign-off extraction of the same layout.

18.5 Releases rebuilt and the RTL's proof
-----------------------------------------

Every signed-off release is rebuilt from its own commit by its own flow, in a
folder of ``build/``, and the current layout is compared with it or proved
against it. The targets are listed below.

.. table:: Rebuilt releases

   ==============================  =======  ===========================================  ===============================================
   Target                          Release  Work                                         Held to
   ==============================  =======  ===========================================  ===============================================
   ``make release-1.0``            1.0      ``make antenna`` at commit de8f75d           the base layout's ports, pins, pin order and
                                                                                         outline (sign-off's frozen check)
   ``make release-1.3``            1.3      release 1.2's layout, then ``make            the SHA-256 of run 23's ECO DEF and of run
                                            eco-revision`` at commit b2675e0             17's release 1.2 DEF
   ``make release-1.3-proof``      1.3      proof of the RTL against release 1.3's       every compare point decided and equal
                                            final netlist
   ==============================  =======  ===========================================  ===============================================

Release 1.3's commit copies the files that git tracks into its patched tree,
so the rebuild gives its archive an index of its own before the first build.
Release 1.2 is not rebuilt on its own: ``make release-1.3`` lays it out on the
way, and checks its routed DEF against the SHA-256 of run 17
(``runs/release_1_2_final_def.sha256``) as well.

The proof holds the RTL of the checkout against the netlist of release 1.3's
final ECO database, with the equivalence checker that proves every placed
netlist of the project (see ``tools/``). The RTL is built with
``PLCRX_REVISION`` at 8'h13, release 1.3's number, in place of the design
file's, so that the proof shows that a later release changes no function but
the number, and the target prints the defines that it used.
Test mode is off (``scan_en`` at 0, the scan outputs taken off both sides),
the design starts from reset, and the ten macros are compared at their pins.
Two kinds of cells of release 1.3 are set aside by name, each only while
nothing outside the set reads it: the 630 spare cells (``spare_group_*``),
and the 40 gates that release 1.3's RTL kept by attribute though nothing read
them, 16 of the input stage's prefix adders and 24 of the Viterbi decoder's
ACS adders. The RTL no longer forms these terms (section 18.6), but release
1.3's netlist still holds them, so the proof still sets them aside there.
Cells that read nothing that reaches a compare point
stay in the netlist and are listed in the proof's log. The target passes only
with the verdict EQUIVALENT, a certificate that the checker's own proof
checker accepted, and every compare point compared, and it fails on any
other outcome, an undecided point among them. Run 28 proved all 1,094
compare points (52 outputs, 547 macro pins and 495 register inputs) in 19 s.
The RTL of release 1.4, with its number set back to 8'h13, proves equal on
the same 1,094 points. With the number left at 8'h14 (``make
release-1.3-proof RELEASE_1_3_REVISION=8'h14``) the proof fails at
``hrdata[10]``.

18.6 Kept terms without a reader
--------------------------------

The carry-save rows and prefix adders of the input stage (section 17) and
the prefix that gives each ACS unit its carry into bit 7 carry a keep
attribute, so that synthesis holds their structure for timing. Synthesis
builds every kept term, also one that nothing reads. Release 1.3's RTL formed
the terms below, and every layout made from it held them as gates that drive
nothing. The RTL now forms only the terms that are read, with the same prefix
structure.

.. table:: Kept terms that nothing read

   =====================  ==============================================  ========================================
   Unit                   Terms                                           Reason
   =====================  ==============================================  ========================================
   ``input_stage``        level update: generate and propagate of bit     the carry out of bit 21 is dropped
                          21 in every stage
   ``input_stage``        level update: propagates of stage s below bit   stage s + 1 reads them only from bit 2^s,
                          2^s, and all those of stage 5                   and no stage follows stage 5
   ``input_stage``        level update: propagate of bit 0                no carry enters bit 0, and the division
                                                                          by 64 drops bit 0 of the sum
   ``input_stage``        blanking compare: propagate of group 0 in       group 0's generate holds the added one
                          every stage
   ``viterbi_decoder``    each ACS unit: propagate of bits 1:0,           the carry into bit 7 reads only groups
                          generate and propagate of bits 2:0,             3:0 and 6:4
                          propagate of bits 3:0
   =====================  ==============================================  ========================================

``scripts/unloaded_cells.py`` lists the cells of the synthesized netlist on
which no output port depends, and ``make check`` fails on any. It is seen to
fail on a copy of the netlist with an and2 and an inverter behind it that
drive nothing. The table below gives the cells that drive nothing, with the
cells, area and deepest stage (in cell levels) of the synthesized netlist.

.. table:: Cells that drive nothing in the synthesized netlist

   ============================  =========  ============  ======  ==========  ======
   RTL                           No reader  Behind those  Cells   Area (um2)  Levels
   ============================  =========  ============  ======  ==========  ======
   base layout, REVISION 0x13    42         40            37,750  2,328,130   28
   REVISION 0x14                 42         41            37,827  2,328,085   30
   REVISION 0x14, terms removed  0          0             37,966  2,328,631   27
   ============================  =========  ============  ======  ==========  ======

The 83 cells removed take 544 um2, yet the total rises by 139 cells and
546 um2, because synthesis draws the whole netlist anew on any change. The
release number alone moves 77 cells and puts the demapper's deepest stage
at 30 levels. Beyond the 40 gates of release 1.3, two inverters drove kept
copies of a generate in two ACS units, which the narrowed vectors no longer
hold.
