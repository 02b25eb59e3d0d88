=========================
plcrx_lane: design review
=========================

1 Findings
==========

The plan was reviewed by reading only, against the requirements, in three
passes: normal operation across the units, limits, errors and mode changes, and
budgets recomputed from the kit's views. A second review added the cases R2-1
to R2-3, and a review of the clock gating of release 1.2, by reading and by
short simulations, added R4-1 to R4-7, the stronger tests of release 1.3
added R6-1 to R6-3, the fold-in of release 1.3 into the RTL added R7-1 to
R7-4, and the runs of release 1.4 (runs 32 and 33) found R8-1 to R8-3. Each
row below gives the failing case,
its severity, the fix in the specification, and the test or run that covers
it. Tests named ``tb:NAME`` are
runs of the top-level testbench, ``unit:NAME`` are unit testbenches in
``tb/unit``, and runs are recorded in ``runs/``.

.. table:: Review findings

   ====  ========  ================================================  ==============================================  =============================
   No.   Severity  Failing case                                      Fix                                             Covered by
   ====  ========  ================================================  ==============================================  =============================
   1     serious   With ``dec_ready`` low while a header completes,  The lane decodes the header itself and loads    ``tb:backpressure``,
                   the payload was demapped with the previous        the payload settings from it; the first         ``tb:g3_modes``
                   frame's host-written settings.                    payload symbol waits for its header
                                                                     (specification, section 8).
   2     serious   A missing ``fe_last`` or an oversized payload     The header gives the payload length, a block    ``tb:oversize``
                   filled the 2,048-value buffer and stalled all     closes at 2,048 values with an aborted
                   channels, or a wrap overwrote the block.          record, the rest of the frame is dropped and
                                                                     counted (sections 8 and 9.5).
   3     serious   After a 255-sample symbol every later symbol      ``fe_first`` and ``fe_last`` mark every         ``tb:malformed``
                   was one sample off, and ``fe_type`` = 3 was       symbol, and the input stage drops and counts
                   undefined.                                        inconsistent symbols (section 4.1).
   4     serious   Loading during a transform stretched a            The transform owns both ports of both banks,    ``unit:fft_tb``
                   256-point transform to 1,300 cycles, and the      the bank is the XOR of all address bits         (``fft256_cycles``),
                   address LSB as bank put 896 of 1,024              (section 5).                                    ``tb:prime_mixed``
                   butterflies in one bank.
   5     serious   ``hresetn`` in mid-handshake changed the held     The held address, data, write flag and read     ``unit:ahb_bridge_tb``,
                   address and data under the ``clk`` side, which    data have no reset, and an access already       ``tb:reset_sweep``
                   then wrote reset values.                          seen by the ``clk`` side completes
                                                                     (section 3.2).
   6     serious   A registered ``hreadyout`` was a cycle late, and  ``hreadyout``/``hresp`` decode the address      ``unit:ahb_bridge_tb``,
                   a late ``dec_ready`` sent a byte twice or lost    phase from the pins, ``dec_ready`` drives the   ``tb:backpressure``
                   one.                                              output registers' load enables (section 2).
   7     serious   The scan ports had no delays in ``func``, so      ``scan_in`` and ``scan_out`` have 10 ns in      ``signoff run --early``
                   16 paths into scan data pins were                 both modes against their chain's clock.         (CI)
                   unconstrained.
   8     serious   The SRAM address pins cannot meet their 40 ps     A strong driver beside each pin; any pin still  sign-off ``electrical``
                   slew limit at the slow corner.                    over the limit is listed with its measured      after routing, and the
                                                                     slew and held to the SDC's limit.               timing summary's 0.10 ns
                                                                                                                     (run 35: a buf_8 beside each
                                                                                                                     pin gives 62 to 74 ps)
   9     minor     With 24 ACS units one cycle's decisions fell in   ``ACS_UNITS`` is 8, 16 or 32.                   ``unit:viterbi_tb`` at 8, 16
                   both survivor words of a step.                                                                    and 32
   10    minor     The west end of the middle channel was 77%        The FFT arithmetic moves south of the lower     first placement's density map
                   full with FFT, estimator and demapper.            row beside the FFT write pins.                  and picture (``runs/``)
   R2-1  serious   A lost header symbol left the header block open,  A dropped symbol or a kind out of sequence      ``tb:malformed``
                   the payload waited for ever and ``fe_ready``      closes the channel's open block with an
                   stayed low on every channel.                      aborted record and discards up to the next
                                                                     preamble; every channel starts discarding
                                                                     after reset (section 8).
   R2-2  serious   A time-differential header overwrote the          The estimate keeps H from the preamble only     ``tb:diff_switch``
                   channel estimate that a coherent payload needs,   and stores the last symbol's phase beside it
                   and a coherent header left no reference for a     (sections 6 and 7).
                   differential payload.
   R2-3  serious   A two-flop synchronizer on ``hresetn`` lost a     ``hresetn`` resets the ``hclk`` flops           ``unit:ahb_bridge_tb``,
                   NONSEQ transfer in the first cycle after the      directly; its release is timed as recovery      ``tb:reset_sweep``
                   reset.                                            and removal (section 3.2).
   R3-1  minor     Re-pipelined demapper (15 carrier stages):        None in the demapper, whose depth does not      ``unit:fe_ready_bound_tb``,
                   after an 8PSK symbol ``fe_ready`` stays low       move it (1,056 cycles with the earlier          ``tb:diff_switch``
                   1,056 cycles, over the 1,044 that section 4.1     demapper too). Section 4.1 now bounds the
                   stated, because the next transform waits for      low time at 1,132 cycles, the transform plus
                   the readout. Phase, sector and reference          the rest of the previous readout. The marker
                   feedback, the stall bound and the section 13      order keeps every feedback write ahead of the
                   budget hold.                                      next symbol.
   R4-1  minor     Clock gating of every register (release 1.2):     None in the RTL. The bar is 90%, and the        sign-off ``coverage``
                   the false arm of a load condition inside a        uncovered arms are listed in the coverage       (run 16)
                   block that its own gate clocks is reached only    report.
                   with the test enable, so branch coverage fell
                   from 96.1% to 92.6%.
   R4-2  minor     The specification still described the gating of   Sections 3.3, 3.4 and 17 give the new gated     ``make gating``,
                   release 1.1 (502 free flops, groups that load     share, the eight free flops and the reason.     ``make enable-groups``
                   in every cycle left ungated).
   R4-3  minor     Port registers (``fe_ready``, the pin             The gates' setup checks and the port            sign-off ``slack`` and
                   registers, ``hreadyout``, ``hresp``) now stand    registers' arrival spread are judged on the     ``clocks`` (run 16)
                   behind new gates, whose enables come from         routed layout.
                   ``fe_valid``, ``hsel``, ``htrans`` and
                   ``hresetn`` within the port budgets.
   R4-4  minor     The idle-gate testbench saw neither a test        The testbench checks every gate's test enable   ``unit:gate_idle_tb``,
                   enable other than ``scan_en``, nor an enable      against ``scan_en``, holds each gate's share    ``make gate-idle-tests``
                   too wide during work, nor an idle stretch after   of the workload under a ceiling, and goes
                   a reset of one clock or after backpressure.       idle after those cases too (section 3.3).
   R4-5  note      Ten gate enables carry the asserted reset, so     Kept and stated in section 3.3: a shortened     ``make xprop``,
                   that a simulation starting in reset clocks the    pulse at reset assertion reaches only flops     sign-off ``gatesim``
                   gated flops; a reset asserted while the clock     that the reset clears or whose data is unused   (run 16)
                   is high can shorten one gated pulse.              until new data arrives.
   R4-6  note      Some registers keep a wider load condition than   Stated in section 3.3. The port traces of all   sign-off ``equiv`` and
                   their gate's enable, or none.                     twelve testbench runs are equal to release      ``rtl`` (run 16)
                                                                     1.1's, and the proofs hold.
   R4-7  note      Some enables are wider than their registers'      Measured by the power breakdown; each gate of   ``make power-breakdown``
                   work needs (the deinterleaver's queue group,      under eight flops replaces flops that ran       (run 16)
                   the RS decoder's flags), and four new gates       free, and costs one gate cell on the
                   hold fewer than eight flops.                      free-running clock.
   R5-1  serious   Spare radius: a return leg of 225 um from an      Measured leg by leg (section 18.4). A return    ``make spare-reach``
                   a21oi_2 spare into 44 fF gives 0.87 ns of slew    leg over 100 um takes the group's buf_4, and    (run 19); a weakness stays:
                   at ss against the 0.5 ns limit, so the 250 um     a fix needs 1.53 ns of slack at 250 um. The     a tap at an x1 output needs
                   derivation does not hold.                         out leg's driver sets the reach, so 250 um      a group within 100 um, which
                                                                     holds only for taps of x2 or stronger.          44.2% of the registers have
   R5-2  serious   Spare flops are plain dfrtp_2, which the          The floorplan check leaves out cells named      ``check_floorplan.py`` on the
                   floorplan check rejects as flops off the chains.  ``spare_group_*``.                              ECO's DEF
   R5-3  serious   ``make signoff`` did not run the ECO.             The target runs ``eco-views``, ``eco-signoff``  run 19 (``make eco-signoff``
                                                                     and ``eco-checks`` after release 1.2's parts.   and ``--only`` runs)
   R5-4  serious   The ECO configuration had no targets, and the     ``[[goal]]`` rows for cells added, nets         ``--only`` runs of the ECO
                   cone's first trial missed setup by 1.837 ns.      rerouted, setup and hold. The cone is repaired  (run 18): setup +0.608 ns
                                                                     twice with every start cell held.
   R5-5  minor     1.2's and 1.3's views shared ``views/``.          1.2's views move to ``views/release-1.2``.      ``rebuilt`` of both
   R5-6  minor     The cone is not minimal: 266 old gates and the    The cone keeps the old logic of each changed    run 21 (cone report,
                   old D nets' buffers are left driving nothing.     input and ORs the new term onto it: 18 cells,   ``make eco-proof``,
                                                                     and no gate loses its last load (section        sign-off ``frozen``);
                                                                     18.1). The input carried in run 23 leaves one   run 23
                                                                     old gate without a load.
   R5-7  minor     A change of minor 3 to 4 flips three tie nets,    Port anchors are mapped to their nets in the    not covered
                   not one; a port anchor would not be found.        layout script.
   R6-1  serious   No testbench run put a header behind payloads of  Section 10.1 states the block that each take    ``tb:bad_header`` with
                   other channels as the decoder took its next       picks. The case ``queue_order`` holds three     ``+then=queue_order``;
                   block, so a queue that drops or repeats an entry  blocks in the queue twice, the header last and  ``make mutant-tests``
                   there passed (mutant 109 of the ECO's draw).      in the middle, and the testbench checks every   (``m109_queue_select``);
                                                                     block's first byte against the order.           runs 25 to 27
   R6-2  minor     ``make mutant-tests`` ran neither in              ``make signoff`` runs it, and the patch was     runs 25 to 27
                   ``make signoff`` nor in CI, and mutant 107's      renewed to the gated RS decoder.
                   patch had not applied since the RS decoder's
                   gating.
   R6-3  note      Twelve survivors of the draws with seeds 2 and    Ten fail unit benches, some of them extended,   ``make mutant-tests``
                   3 passed every testbench run, mostly changes      of which two (seed 2's 9 and 93) cannot reach   (runs 25 to 27);
                   that the cases' decoding margin hides.            a port in the lane. Seed 2's 103 is proved      arguments in
                                                                     unobservable and seed 3's 104 is argued so.     ``tb/mutants.mk``
   R7-1  serious   The RTL and testbench still described release     The RTL takes REVISION from the design's        ``make release-1.3-proof``,
                   1.2, with release 1.3's change held as patches,   define, the testbenches check it against their  ``make revision-tests``,
                   so every layout made from ``rtl/`` lost the       own define, and the RTL is proved equal to      ``check_revision.py``;
                   revision field.                                   release 1.3's final netlist (section 18.5).     runs 28 to 30
   R7-2  minor     The spare groups stood only in the ECO layout,    The flow places 221 groups before the clock     ``make spare-check`` and its
                   45 of them, with 44.2% of the registers within    tree, every register within 100 um of a         bad cases; runs 28 to 30
                   the 100 um that a fix at an x1 output needs.      group (section 18.3).
   R7-3  note      The unloaded gates kept by attribute were         Section 18.5 and the README give 16 gates of    ``make release-1.3-proof``
                   counted as 41 of the input stage. They are 16     the input stage and 24 of the Viterbi           (run 28)
                   there and 24 in the Viterbi decoder, and the      decoder, set aside by name in the proof.
                   41st unloaded cell is a clock leaf buffer.
   R7-4  note      The added PARAMS read moved the bench's timing,   ``make mutant-tests`` lists the mutant under    ``make mutant-tests``
                   and ``m103_queue_channel`` had been caught only   the ``queue_order`` run, which caught it at     (runs 28 to 30)
                   by the long-stall run's timing.                   every seed tried.
   R8-1  note      The placer's own repair left 5,464 cells, 3,306   The timing-driven placer keeps none of its      ``make layout-buffers``
                   of them needed by no limit or path at sign-off,   repair buffers; placement's repair_design and   (run 33)
                   and 3,082 of those were inverters, which the      the repairs behind the tree buffer what limits
                   removal of idle placer buffers could not take.    and setup need.
   R8-2  note      ``make layout-buffers`` counted the spare         The spares stage is one of the script's stages  ``make layout-buffers``,
                   groups' 884 buffers and inverters as clock tree   and the spare cells are counted apart.          its bad case without the
                   buffers on untimed nets.                                                                          spares stage
   R8-3  serious   Sign-off's mutant draw on the rewritten ACS       A bench beside the locked ones checks every     ``make survivor-tests``
                   compare left survivor 4 (a wrong carry into       ACS decision against the sign of its            (tests/benches)
                   bit 2 on near-ties), which the top-level bench    candidates' difference in every cycle.
                   does not see.
   ====  ========  ================================================  ==============================================  =============================

2 Checked and found to hold
===========================

The reviews recomputed these and found them sound: the outline of about 2.78 mm
by 1.85 mm at 45% utilization with both macro rows and their gaps; 166 pins at
about 16.7 um average pitch; the FFT's stage-to-stage gap of at least 64
butterflies (128 at 512 points); the path metric bound of 98 below 128; the ACS
recursion at about 9.4 ns with a carry-save compare; the SRAM read stage at
about 4.7 ns for a 4-bit select; the port budgets; a static IR drop of about
11 mV against 54 mV on the met5 grid fed at both edges; and the cell estimate of
about 35,000.

The review of the clock gating of release 1.2 read every new or changed load
condition against its gate's enable and found that none misses a cycle in
which its register must change and none can hold its own group closed (reset,
``blk_ready``, ``soft_ready``, ``vb_ready``, ``rb_ready`` and the bridge's
hold-off each reopen their gate). The synchronizers are unchanged and
ungated, no enable mixes the two clocks, and every gate's test enable is
``scan_en``. Every output port was traced in all twelve runs of the top-level
testbench on release 1.1 and on the gated RTL, and the traces are equal cycle
for cycle. The unit testbenches and the four-state reset check pass.
