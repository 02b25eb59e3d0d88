==========================================
Run 25: stronger tests of release 1.3
==========================================

Release 1.3's layout is unchanged in this run. Only the testbenches, their
cases and the project's mutant tests were added to, and the sign-off checks
that need no layout were run on them: ``signoff run ... --only
lock,design,bench,mutants,coverage`` for both configurations, the mutant
draws with seeds 2 and 3 before and after the new tests, and ``make unit``,
``make gate-idle-tests``, ``make mutant-tests`` and ``make model-tests``.

1 The queue's header-first pick
===============================

Mutant 109 of the ECO's draw makes the second queue entry take the channel
of the third on every take. It changes the lane only when the decoder takes a
header from behind two waiting blocks, which no testbench run did, so it
survived run 24. Section 10.1 of the specification now states the pick: the
waiting header that completed first, else the waiting block that completed
first, with the rest kept in completion order.

The generated case ``queue_order`` (44 symbols, 14 blocks, 323 bytes) runs
after ``bad_header`` in the same run (``+then=queue_order``). Twice, three
one-symbol blocks of the other channels complete while the decoder works on a
120-byte payload (966 trellis steps), with the header last (queue 1P, 2P, 3H)
and then in the middle (2P, 1H, 0P). The case folder holds ``order.hex``, the
first byte of every block in the order that section 10.1 gives, and the
testbench compares every block's first byte with it as it arrives. Bytes and
status are still compared whole, channel by channel.

.. code-block:: text

   m109_queue_select          PASS       FAIL  ERROR at 1360477.6 ns: block 5: got first byte 0xc202, order.hex expects 0x4660
   ECO, --only mutants:  survivors 6, 31, 91   mutants_percent=93.333 control_mutants_percent=95

The check was seen to fail on a copy of the case with two lines of
``order.hex`` swapped, and the model's tests check that the file lists
exactly the expected blocks' first bytes in an order that keeps each
channel's order. In the ECO's default draw the control share rose from 90% to
95%. Release 1.2's default draw holds the same change as its own mutant 109,
which run 24 caught only by chance in the run with long byte-stream stalls,
whose timing the ECO's added ``PARAMS`` read moves. Both draws now catch it
in the ``queue_order`` run. The survivors of both default draws stay 6, 31 and
91. Their arguments in the README still hold, since none of them changes a
block's order or content, and each still survives the new case.

2 Two more draws
================

``signoff run signoff/plcrx_lane.toml --only mutants --seed N`` drew 50
mutants each. The sign-off check runs only the top-level testbench, so the
same mutants survive it after the new tests. Each is now answered in ``make
mutant-tests`` by a patch that mirrors it and a run that fails on it, or by an
argument in ``tb/mutants.mk``.

.. table:: Survivors of the extra draws

   ====  ======  ========================================  ==================================================
   Seed  Mutant  Change                                    Answer
   ====  ======  ========================================  ==================================================
   2     4       channel 0's repetition code, bit 1        ``deint_path_tb``, every repetition count on every
                                                           channel (added)
   2     9       header beat count wraps past 7            ``header_parser_tb`` (new); a lane header is 6
                                                           bytes, so no port shows it
   2     18      sign row of one FFT product               ``fft_tb``
   2     19      one bit of a staged path metric           ``viterbi_tb`` at 8 ACS units (survivor words)
   2     93      RS header-half select inverted            ``rs_tb``; no beat follows a header's last beat in
                                                           the next cycle in the lane
   2     94      slot 3 of channel 3's packed words        ``deint_path_tb``
   2     103     ``chan_remaining[3]`` without reset       proof by invariant: the count is loaded before it
                                                           is read after any reset
   3     2       one bit of the sine magnitude             ``fft_tb``
   3     6       input check sample forced                 ``input_stage_tb`` with the new ``input_restart``
                                                           folder (added)
   3     104     bridge settle bit inverted                argument from the clock periods and the reset
                                                           minimum, not a proof
   3     105     block count bit 10 forced                 ``demapper_tb`` (short header block)
   3     109     demapper credit count never loaded        ``demapper_tb``
   ====  ======  ========================================  ==================================================

.. table:: Sign-off's mutant check on release 1.2's RTL

   =============  ========  ===============  ===============================
   Draw           Share     Control share    Survivors
   =============  ========  ===============  ===============================
   default        93.3%     95%              6, 31, 91
   seed 2         86.7%     85%              4, 9, 18, 19, 93, 94, 103
   seed 3         93.3%     85%              2, 6, 104, 105, 109
   =============  ========  ===============  ===============================

``make mutant-tests`` passed with all 19 mutants caught (4 min 36 s at
``-j 6``, with mutant 107's renewed patch run again). It had run in no target, and mutant 107's patch had not applied
since the RS decoder's gating of release 1.2, so the patch was renewed and
``make signoff`` now runs the target.

3 gate_idle_tb
==============

The monitor's fault hooks are built again only for the bad cases, so the
shipped run watches no forced enables. ``make gate-idle-tests`` requires the
good run's PASS and the hook build's PASS on the good design, and rejects all
six bad cases. The unit table now gives each run's simulation seconds apart
from its build, since the 120 s time-out applies to the simulation alone.

.. table:: gate_idle_tb run time

   =================================================  ==========  ==================
   Where                                              Simulation  Build and run
   =================================================  ==========  ==================
   alone, beside two 6-thread mutant runs             15.3 s      47 s
   ``make -j 6 unit``                                 15 s        59 s
   before, idle machine (runs 19 to 24)               31 to 37 s
   before, release 1.2's unit runs of run 24                      97 s
   =================================================  ==========  ==================

4 Bench time and what was not run
=================================

The twelve runs took 39.7 s in all on a quiet machine (``--only
design,bench -j 4``), of which the ``bad_header`` run with ``queue_order``
took 3.1 s (1.6 s before), and 43 s beside another sign-off. Run 24's release
run noted 49 s for the runs before this change. The whole sign-off,
``gatesim`` with the new case and the project's checks on the layouts were
not run here. They are run 26.

Weaknesses found and left: no top-level case has a 6-repetition header on
channel 0 or 3, a short header block or a blanked sample that starts a cut
symbol, so those mutants are caught by unit benches only; the cases' decoding
margin hides one wrong soft value in eight and one-step metric or twiddle
errors at the top level; the order check is off in runs with long byte-stream
stalls and in the header cuts; the demapper bench's resets in mid-frame never
land while a block command waits, so a lost reset of that command's valid
still passes it.
