=====================================
Run 19: sign-off of the revision ECO
=====================================

``make eco-signoff`` ran the whole ECO configuration on the layout of run 18.
Beside the open ``equiv`` item it failed seven checks on three faults of the
ECO stage, and none of the RTL's.

.. code-block:: text

   FAIL  structure    fail undriven: 45 undriven nets and pins not listed under
                      [[allow]] what = "undriven": spare_group_0_flop.CLK, ...
   FAIL  parasitics   8 of 56068 loaded nets have no or partial parasitics
                      (unrouted or open?): eco_revision_net_145, ...
   FAIL  constrained  45 register clock pins have no clock: spare_group_0_flop/CLK, ...
   ERROR power        the parasitics do not fit the layout (instance
                      u_register_file.u_revision.g_bit\[0\].u_cell:HI not found)
   FAIL  routing      rules/Cut_Spacing/mcon: 2 ... spare_group_1_low at
                      1647.490 550.800 um, spare_group_6_low at 1026.490 1277.040 um
   FAIL  drc          rule/ct.2: 2 of 'ct.2 : min. mcon spacing : 0.19um'

The causes and fixes, all in ``flow/eco_change.tcl``:

- The spare flops' clock pins were open. The script tied only the inputs that
  the library marks as signal pins, and CLK is a clock pin. Every input of a
  group, the clock included, now sits on the group's tie-low net, and the
  constrained check accepts a tied clock pin.
- Both markers lie inside a spare xor2_2, whose A and B inputs were on one
  net, so the router dropped two contacts of that net closer than 0.19 um. B
  now sits on the tie's HI output.
- The revision tie cells were created with the RTL's names, whose brackets
  the database stores escaped for every other cell. The extraction and the
  netlist then named them apart. The cells now get the escaped name.

``make eco-revision`` then rebuilt the ECO layout (1.5 minutes), and
``make eco-views-commit`` renewed 1.3's timing models (no figure moved by more
than 0.1%). The checks that the layout touches ran again on it in ``--only`` runs, and
then the whole configuration (below).

.. table:: ECO sign-off checks, before and after the fixes

   ===========================  =========================  =========================
   Check                        Layout of run 18           Layout of run 19
   ===========================  =========================  =========================
   structure                    fail (45 open clock pins)  pass
   parasitics                   fail (8 tie nets)          pass
   constrained                  fail (45 spare flops)      pass
   power, ir                    error (tie cell names)     pass, 0.47% drop
   routing                      fail (2 mcon spacings)     pass
   drc                          fail (2 of ct.2)           pass
   lvs                          pass                       pass
   equiv                        open (1 register)          open (1 register)
   slack, corners, electrical   pass                       pass
   frozen                       pass                       pass
   grid, antenna, placement,    pass                       pass
   macros, crossings, clocks,
   sdc, exceptions, rebuilt
   bench, coverage, mutants,    pass                       pass
   gatesim, rtl
   faults                       not applicable             pass (new fault)
   goals                        error (no power figure)    pass, 8 of 8
   record                       no row for the ECO         21 figures written
   ===========================  =========================  =========================

The figures of the new layout against release 1.2's are given below.

.. table:: Figures of the ECO layout

   ========================  ==============  ==============
   Figure                    1.2 (run 16)    1.3 (run 19)
   ========================  ==============  ==============
   setup slack, func ss      +0.613 ns       +0.608 ns
   hold slack                +0.063 ns       +0.064 ns
   logic power, workload     14.72 mW        14.73 mW
   IR drop, each rail        0.47%           0.47%
   cells added               none            1,471
   cells moved, removed,     none            none
   resized
   nets rerouted             none            1,817
   synthesized cells         37,984          37,740
   ========================  ==============  ==============

``equiv`` was tried again with sign-off 1.6d and leaves
``u_rs_decoder.stage2_omega1[3]`` undecided, as in run 18. Its leftover miter
holds 472 AND gates, and ABC, given it with a limit of 5,000,000 conflicts in
place of the check's 50,000, found it unsatisfiable after 487,131 conflicts
(10.6 s). The check's limit is fixed, so the item stays a tool row, and
``make eco-proof`` proves the final netlist equal to the patched RTL.

A new fault, ``tests/faults/revision_value.patch``, sets REVISION to 0x14 in
the RTL patch, and the patched testbench fails on it (``--only faults``,
passed). ``make spare-reach`` measured the reach of a fix through the spare
groups (section 18.4 of the specification). The 250 um radius holds only for
taps of x2 or stronger drive, and a tap at an x1 register output needs its
group within 100 um, which 44.2% of the registers have.

In the first run the mutants check passed with a fourth survivor beside the
three of release 1.2: mutant 109, ``i >= int'(select)`` stuck at 1 in the
deinterleaver's channel select (``u_deinterleaver.next_chan``). The
testbench is held at release 1.2's by the lock, so no test was added for it,
and it stays listed.

A ``make -n signoff`` in this run ran release 1.2's whole sign-off, because
each part of the target was one shell line with a recursive make in it. Its
fault check then failed, since the fault's own build inherited the dry-run
flag and built nothing. The target now gives each part a line of its own,
and ``make -n signoff`` only prints. The same sign-off passed every other
check but ``rebuilt``, whose views the dry run had not built.

``make eco-checks`` on the new layout found two more faults, both fixed
before the release run. The AHB bridge unit testbench of the patched copy
still expected PARAMS to hold ``ACS_UNITS`` alone, and failed (``BENCH
FAIL``). ``eco/revision/tb.patch`` now makes it expect REVISION in [15:8] as
the top-level testbench does, and the copy's unit, four-state and latency runs
then passed. The timing summary stopped because ``make eco-revision`` copied
the final layout again on every call, which made it newer than the extraction
that sign-off had just made. The copy is now made only when the layout
changed. The proof of the final netlist against the patched RTL, scan, clock
gating, the power breakdown, the spare check, the 512x32 check and the
floorplan check passed.

The timing summary of the ECO layout shows the ``clk`` tree a little later
than release 1.2's, although the frozen check finds the tree's cells and
connections unchanged.

.. table:: clk arrivals at the flip-flops at ss_100C_1v60, sign-off's parasitics

   ==========  ============  ============
   Figure      1.2 (run 16)  1.3 (run 19)
   ==========  ============  ============
   min         3.740 ns      3.740 ns
   mean        3.853 ns      3.857 ns
   max         4.021 ns      4.046 ns
   skew        0.281 ns      0.306 ns
   port skew   0.230 ns      0.256 ns
   ==========  ============  ============

Per flop, 1,137 of 8,887 clock pins moved by over 5 ps, and the tonemap
flops of the register file most (``g_tonemap[2]`` 0.069 ns later). Along
their path the clock nets of the register file carry up to 10 fF more
(``clkbuf_leaf_1__00634_`` 45 to 55 fF), from two causes: the ECO's detailed
route moved 44 of the 1,380 clock nets around the new cells, and the new nets
of the cone and its repair run beside clock wires that they did not pass
before. The mean is thus 4 ps worse than release 1.2's and the skew misses its
0.30 ns by 6 ps. One attempt was made in a copy of the tree, outside the
release: every clock net's wiring was marked FIXED before the ECO's routes and
set back to ROUTED after them. No clock net then moved, the router still
finished with 0 violations, and setup read +0.605 ns, but the arrivals rose
further (by 7 ps on the mean over all clock pins, macros included, and 88 ps at
the worst flop over release 1.2's, against 5 and 69 ps), so the coupling of the
new nets beside the clock wires is the main cause, and the change was not kept.
Keeping the new nets a track away from the clock wires was not tried, and the
item is listed in ``tb/pending``.

Last, the whole ECO configuration ran once more on the final layout with
``--record`` (``-j 12``, 28 minutes), which wrote its row of
``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1667 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 68 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN plcrx_lane_eco (not signed off): 31 passed; open: equiv;
                not applicable: levels, record

The release bars and the record cannot be asked for in one run (``SIGNOFF
ERROR: CI and releases compare figures with the record``), so a first release
run with both stopped at once and was ended. The release run itself is run
20.
