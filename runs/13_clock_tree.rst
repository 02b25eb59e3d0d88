====================================================
Run 13: clock tree designed for the floorplan, FAIL
====================================================

Run 13 is ``make signoff SIGNOFF_OPTIONS="--record -j 14"`` on the build folder
of commit ab24972, the first layout with the new ``clk`` tree of section 3.4 of
the specification. Synthesis and placement are those of release 1.0 (their
stamps were unchanged), so the tree, the repairs after it and the ECO round
are the only changes. The run took 31 minutes. It gave SIGNOFF FAIL on the
logic power goal alone, since the pending list then held only the locked
``*`` row, which names no item.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1429 s
   PASS  lvs          11 of 11 items passed, 790 s
   PASS  rtl          7 of 7 items passed, 511 s
         note: not a full proof: 233 of 27461 compare points rest on 20000 random cycles
   PASS  frozen       4 of 4 items passed, 236 s
   FAIL  goals        3 of 4 items passed, 0 s
         fail logic_power_mw: 19.688 (at most 16)
   SIGNOFF FAIL plcrx_lane (not signed off): 31 passed; failed: goals; not applicable: levels, record

Every project check passed (floorplan and scan targets, unit benches, four-state
check, scan shift, latencies, gating, views with their bad cases, 512x32 check,
timing summary).

Cause
=====

The tree of release 1.0 (run 12) had 1,814 cells, 16 levels and 263 mm of wire
for 8,887 sinks, and its flops arrived 5.35 to 5.91 ns after the ``clk`` pin at
ss. Its layout showed three causes, which section 3.4 of the specification
describes: clock gates placed between the pin and their enable logic, up to
1 mm from their registers, with trees of up to 2.4 ns behind them (the tree
builder's log: ``clk reaches a clock gate or divider 2384.5 ps before its last
register``); the balancing delay that this forced onto the free-running flops
and macro pins; and buffer stages of about 0.22 ns each at a fanout of two to
four.

Fix
===

- ``flow/clock_gates.tcl`` gives every local group of a gate's registers (at
  most 400 within 500 um) its own copy of the gate at the group's centre: 100
  copies, 232 gates in all.
- The tree is built of clkinv_8, clkinv_16, clkbuf_8 and clkbuf_16, with a leaf
  slew of 0.18 ns at ss.
- ``flow/clock_balance.tcl``, in the ECO stage, delays every leaf net whose
  flops arrive 0.08 ns or more before the mean by a clkbuf_16 while the spread
  exceeds 0.28 ns. Run 13 judged the spread on the layout tool's own
  extraction, which said 0.359 ns before and 0.260 ns after (56 leaf nets).

Results
=======

The project's timing summary on sign-off's parasitics found the ``clk`` flops
at 3.416 to 3.810 ns at ss, mean 3.551 ns, skew 0.394 ns. The layout tool's
extraction had put them 0.09 to 0.26 ns earlier, so the balance had aimed at
the wrong arrivals. Run 14 corrects that.

.. table:: Release 1.0 against the first layout of the new tree and run 13

   ===================================  ===============  ====================  ===============
   Figure                               Run 12 (1.0)     New tree, no balance  Run 13
   ===================================  ===============  ====================  ===============
   ``clk`` clock cells                  1,814            1,167                 1,223
   ``clk`` clock gates                  132              232                   232
   ``clk`` mean insertion at ss [1]_    5.632 ns         3.398 ns [2]_         3.551 ns
   ``clk`` skew at ss [1]_              0.560 ns         0.359 ns [2]_         0.394 ns
   Setup slack, func at ss              +0.080 ns        +0.792 ns             +0.363 ns
   Hold slack, worst (ff)               +0.064 ns        +0.025 ns             +0.060 ns
   Clock power                          8.50 mW          7.61 mW               8.08 mW
   Logic power (goal 16.0 mW)           19.75 mW         19.20 mW              19.69 mW
   ===================================  ===============  ====================  ===============

.. [1] Timing summary, late arrival with derates, on sign-off's parasitics
.. [2] On the layout tool's extraction; its sign-off parasitics were not summarized

The power of run 12 and of the new tree before the balance, split by class
(``make power-breakdown``), is given below. Run 13's own table was emptied by
run 14 before it was split; its sign-off figures are clock 8.08 mW, flops
5.76 mW and the rest 5.85 mW.

.. table:: Power on the workload by class, mW

   ==============  ===================  ========================
   Class           Run 12 (1.0)         New tree, no balance
   ==============  ===================  ========================
   Clock buffers   8.199 (1,848 cells)  7.054 (1,185 cells)
   Clock gates     0.304 (132)          0.551 (232)
   Flops           5.761                5.759
   Hold buffers    0.074 (1,572 cells)  0.034 (194 cells)
   Repair buffers  2.809 (16,009)       3.100 (17,295)
   Combinational   2.608                2.700
   Logic in all    19.755               19.198
   ==============  ===================  ========================

Attempts at the logic power goal
================================

The goal was missed by every attempt below, each a full layout with sign-off's
power, slack and clocks checks (``--only power,slack,clocks``). Those marked
4 threads placed the design at 4 threads, so their placement differs from the
other runs, which ran at 8. The tree of the final layout is that of the first
row plus the balance.

.. table:: Logic power attempts

   =========================================================  ===========  ===========  ============================
   Attempt                                                    Logic power  Clock power  Other effect
   =========================================================  ===========  ===========  ============================
   New tree (gate copies, inverters, 0.18 ns leaves)          19.20 mW     7.61 mW      insertion 3.40 ns [2]_
   Placement without the placer's own timing repair (4 thr.)  19.37 mW     8.36 mW      setup +0.020 ns
   Placement giving spare slack to power (4 thr.)             19.60 mW     8.05 mW
   Power recovery after the global-route repair (4 thr.)      19.01 mW     7.61 mW      setup +0.516 ns
   Placement lining registers up by clock                     19.78 mW     8.58 mW
   The same with a vectorless power test                      20.51 mW     9.19 mW
   0.21 ns leaves, smaller cells, groups of 16 (4 thr.)       18.94 mW     7.70 mW      insertion 4.04 ns [2]_
   Gate groups of at least 16 registers, balance at the tree  19.15 mW     7.97 mW      insertion 3.59 ns [2]_
   Synthesis-inferred gates for small enable groups           not built                 no gate inferred
   =========================================================  ===========  ===========  ============================

Synthesis inferred no gate, because it keeps every register with its enable
(the register policy that the register check needs). The limiting cause shows
in the power table of run 13. The part of the ``clk`` tree that switches on
every edge draws 5.6 mW (276 cells), of which 1.4 mW are 109 leaf cells that
drive only the 490 free-running flops, 0.7 mW leaf cells of gates alone and
3.2 mW the levels above them. Those flops draw 1.8 mW (3.6 uW each, against
0.47 uW for a gated flop). About 3 mW
of the 3.7 mW still to recover can only come from gating those registers in
the RTL, and no RTL change was made for this release. The goal stays pending.

Not run
=======

The release bars were not run. The power table of run 13 itself was not split
by class.
