===================================
plcrx_lane: integration notes
===================================

.. The figures below come from the routed layout of run 33 (release 1.4)
   unless a table says otherwise.

1 Block
=======

This note describes release 1.4 of ``plcrx_lane``, a power and area release
that replaces release 1.3 in the chip as it stands: the outline, pins, pin
order, power hook-up and function are release 1.3's, with the revision
field of PARAMS at 0x14 (``PARAMS`` reads 0x00001408). Its release run on a
clean checkout of commit 0dfdf20 (run 34) gave SIGNOFF PASS, so release 1.4
is signed off and the chip takes it in place of release 1.3 (commit b2675e0),
whose views stay in ``views/release-1.3``. The release run of commit e5ebc91
(run 37) signed the same layout off again with the scan shift simulation on
the final database and the limit on the SRAM pins' slews of section 10.

What the chip sees change against release 1.3:

- the clock arrivals at the registers (section 6): ``clk`` about 0.45 ns
  later at ss and 0.13 ns later at ff on the mean, ``hclk`` about 0.03 ns
  later at ss, so the chip's clock tree must be balanced anew on the figures
  below;
- the logic power on the workload, 13.62 mW against 14.72 mW;
- the order of the flops within each scan chain (section 9), which the
  chip's test patterns must follow;
- the timing models' least margins (section 7), which are smaller, since the
  layout keeps less setup slack in hand (+0.160 ns at ss against +0.612 ns);
- 201 groups of spare cells placed in the layout (release 1.3: 45), so that a
  later metal-only fix finds a group within 100 um of every register.

``plcrx_lane`` is placed in the chip as one hard block of class BLOCK, 2783.005
um wide and 1862.095 um high, with its long edge south. All 166 signal pins sit
on the south edge, and the supply enters on met5 at the west and east edges.
The block has two asynchronous clocks, ``clk`` (78 MHz) and ``hclk`` (50 MHz),
a reset for each, and eight scan chains. It holds ten SRAM macros, which the
chip never sees, and its own power grid on met1, met4 and met5. The ports,
transfers and registers are specified in the interface document
(plcrx_lane: interface and integration), and the measured latencies in section
13 of the specification.

2 Views
=======

The views below are built by ``make views`` from the routed layout into
``build/views``. The LEF and the four Liberty models of release 1.4 are
committed in ``views/``, those of release 1.3 in ``views/release-1.3`` and
those of release 1.2 in ``views/release-1.2``. Sign-off holds release 1.4's
set equal to a rebuild. The sets of the releases are
kept as their release runs signed them off, and ``make release-1.3`` rebuilds
release 1.3's layout from its commit.

.. table:: Hand-off views

   =================================  =========================================  ==========================================
   View                               File                                       Rests on
   =================================  =========================================  ==========================================
   Routed GDS                         ``build/views/plcrx_lane.gds``             the merged layout
   Abstract                           ``views/plcrx_lane.lef``                   the routed database
   Timing models                      ``views/plcrx_lane_MODE_CORNER.lib``,      the layout, its extraction, the SDC of
                                      MODE ``func`` or ``shift``, CORNER         the mode without driving cells; SRAMs
                                      ``ss_100C_1v60`` or ``ff_n40C_1v95``       at their typical view (estimates)
   Netlist                            ``build/views/plcrx_lane.v``               the routed database, without fill cells
   Parasitics                         ``build/views/plcrx_lane_CORNER.spef``     maximum RC (ss) and minimum RC (ff)
   Constraints                        ``build/views/plcrx_lane_MODE.sdc``        the mode's SDC, port delays referred to
                                                                                 the register nearest the mean arrival
   =================================  =========================================  ==========================================

Each model was written in a session with its one corner loaded. Its arcs keep
the 5% on-chip variation of the block's SDC (10% on the SRAMs), so a derate that
the chip applies to the model counts twice. This was checked on run 07's
model, whose setup arc of ``scan_in[5]`` equalled the derated path of the timer
(-1.4406 ns, falling input, ss). The SRAM macros have a typical view only, so
every figure that passes through an SRAM, such as the minimum period of
``clk``, is an estimate.
No port arc passes through an SRAM. The model writer leaves out path exceptions
with ``-through`` or ``-to``, and so can be tighter than the block. The
crossing bounds between ``clk`` and ``hclk`` are internal and are not in the
models.

3 Outline and pins
==================

Every signal pin is a rectangle 0.3 um wide and 2.0 um deep from the south
edge, on met2 and met4 in turn. The groups run from west to east in the order
of section 2 of the specification, and bit 0 of every bus is its westmost pin.
The pin positions of each group are listed below, as pin centres from the west
edge (run 16 LEF, equal to that of release 1.0).

.. table:: Pin groups on the south edge

   ===============  ====  ===================  ==============
   Group            Pins  Centres (um)         Pitch (um)
   ===============  ====  ===================  ==============
   Front end        40    77.05 to 993.14      23.23 to 24.15
   Clock, reset     2     1053.17 and 1094.34  41.17
   Byte stream      18    1154.37 to 1545.83   22.77 to 23.69
   AHB-Lite         88    1590.45 to 2518.50   10.35 to 11.27
   Test             18    2556.91 to 2726.42   9.43 to 10.35
   ===============  ====  ===================  ==============

The pins average 16.1 um apart over the whole edge. ``scripts/check_views.py``
holds the abstract to this order on every ``make views``.

4 Power
=======

The block's met5 straps run east to west, 1.6 um wide, with a VPWR and VGND
pair every 27.2 um. The first VPWR centre lies 13.6 um above the south edge and
the first VGND centre 27.2 um above it, so the straps lie on the chip's 27.2 um
grid when the block's south edge does. The LEF gives each strap end as a pin
shape of 1.6 um by 1.6 um at the west edge (x = 0) and the east edge
(x = 2781.405), 68 for VPWR and 68 for VGND, and the chip's met5 straps must
end on them at both edges. Sign-off feeds the grid at exactly these points.

The static drop of release 1.4's layout, measured by sign-off on its workload
with every SRAM counted at 8 mW and the supply fed at the strap ends, is
given below. It is an estimate, since the SRAM power is not taken from a
view. The drops of the chip and the block add, so the chip's own grid must
keep its drop at the strap ends within the share of the 3% limit that the
block leaves.

.. table:: Static IR drop (run 37, estimate)

   ====  ===============  ========================  ===========================
   Rail  Block's drop     Worst point               Left to the chip
   ====  ===============  ========================  ===========================
   VPWR  8.26 mV (0.46%)  ``u_deint_mem2``          2.54% of 1.8 V (45.7 mV)
   VGND  8.50 mV (0.47%)  ``u_deint_mem0``          2.53% of 1.8 V (45.5 mV)
   ====  ===============  ========================  ===========================

5 Routing over the block
========================

The abstract obstructs every layer from li1 to met5 over the whole outline,
because the block routes signals on met1 to met4 and its grid fills met4 and
met5 at the macros. The chip routes no wire over the block and joins it only at
the south-edge pins and the strap ends.

6 Clocks
========

The port budgets count from the mean clock arrival at the block's registers, so
the chip clocks the registers that face the block's ports at that arrival. The
arrivals of each clock at both corners are listed below: the least, mean and
greatest late arrival at the flop clock pins from the project's timing summary
on sign-off's parasitics, derates included, and the least and greatest tree
path of the timing models, read at clock-pin transitions of 0.01 to 0.22 ns.
The figures are the same in both modes.

.. table:: Clock arrival at the registers (run 33)

   ========  ============  ======================  ======  ======================
   Clock     Corner        Flops, least to most    Mean    Model, least to most
   ========  ============  ======================  ======  ======================
   ``clk``   ss_100C_1v60  4.185 to 4.465 ns       4.312   3.592 to 4.023 ns
   ``clk``   ff_n40C_1v95  1.531 to 1.691 ns       1.610   1.338 to 1.482 ns
   ``hclk``  ss_100C_1v60  1.579 to 1.694 ns       1.664   1.354 to 1.548 ns
   ``hclk``  ff_n40C_1v95  0.580 to 0.632 ns       0.618   0.495 to 0.562 ns
   ========  ============  ======================  ======  ======================

Release 1.3 gave a mean of 3.853 ns (``clk``, ss), 1.481 ns (``clk``, ff) and
1.633 ns (``hclk``, ss) on the same summary. The skew over the ``clk`` flops
is 0.279 ns at ss and 0.160 ns at ff, that over the ``hclk`` flops 0.116 ns and
0.052 ns. The registers at the ports lie within 0.148 ns (``clk``) and
0.115 ns (``hclk``) of each other at ss. The macros' clock pins arrive from
4.112 to 4.390 ns at ss. The model's tree paths count from the clock pin and
the summary's arrivals from the clock source, so the summary's figures also
hold the pin's own driver and wire.

7 Port timing
=============

The chip's side of every port keeps the input and output delays of section 15
of the specification. ``make views`` holds each model to them: every input's
setup plus the greatest tree path, and every output's clock-to-output at 20 fF
less the least tree path, must fit the period less the port's delay and the
setup uncertainty. Hold must fit the 0 ns minimum delays at both corners. The
least margins that the check found are listed below.

.. table:: Least margins of the timing models (run 33, make views)

   =====  ============  ===================================  ========================
   Mode   Corner        Least budget margin (setup, output)  Least hold margin
   =====  ============  ===================================  ========================
   func   ss_100C_1v60  0.228 ns, ``scan_in[1]`` setup       0.109 ns, ``fe_q[10]``
   func   ff_n40C_1v95  not judged                           0.013 ns, ``fe_q[10]``
   shift  ss_100C_1v60  33.970 ns, ``hsize[0]`` setup        0.109 ns, ``fe_q[10]``
   shift  ff_n40C_1v95  not judged                           0.013 ns, ``fe_q[10]``
   =====  ============  ===================================  ========================

Release 1.2's models, which release 1.3 kept within 4.3 ps, gave 0.510 ns
(``scan_out[1]``) and 0.029 ns (``scan_in[0]``).

The check takes the model's tree-path bounds for the chip's clock. Sign-off
instead launches each input's delay from the late, derated arrival of the SDC's
reference register, which lies after the model's greatest tree path, so at a
scan input it finds less slack than the check (+0.562 ns on ``scan_in[5]`` in
the timing summary of run 16). A chip that clocks the register driving a port
later than the model's greatest tree path takes the difference from the
margin above. The minimum period of ``clk`` in the ``func`` model at ss is
12.093 ns, 0.727 ns under the period, and rests on the typical SRAM view.

The ports without arcs in the models are ``scan_en`` and ``test_mode``, which
each mode holds constant, and ``haddr[1:0]`` and ``htrans[0]``, which the bridge
does not decode (32-bit transfers only, with ``htrans[1]`` telling NONSEQ and
SEQ from IDLE and BUSY). ``rst_n`` has a setup arc to ``clk`` and no hold arc,
since its assertion is asynchronous and its release passes a synchronizer.
``hresetn`` has recovery and removal arcs to ``hclk``, written as setup and
hold.

8 Resets
========

Each clock domain has its own reset, and a reset of one domain alone returns
that domain to idle and leaves the other running. The minimum lengths and the
effect of each reset alone are summarized below from section 3.2 of the
specification, which governs.

.. table:: Resets

   ===========  ==============================  =====================================================
   Reset        Minimum low time                Effect alone
   ===========  ==============================  =====================================================
   ``rst_n``    8 ``clk`` and 4 ``hclk``        clk domain idle, configuration at reset values,
                cycles                          ``fe_ready`` and ``dec_valid`` low, AHB transfers end
                                                with ERROR until 3 ``hclk`` cycles after the
                                                internal reset is released
   ``hresetn``  2 ``hclk`` cycles, released     bridge idle, configuration kept, a request already
                synchronously to ``hclk``       seen by the clk side completes with its own data
   both         ``rst_n`` 8 ``clk`` and 4       power-up
                ``hclk``, ``hresetn`` 4
                ``hclk`` cycles
   ===========  ==============================  =====================================================

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer, which ``test_mode`` = 1 bypasses. Its path is bounded to one
``clk`` period in the SDC.

9 Scan
======

The block has full scan on eight chains, each clocked by one clock. Shift mode
(``test_mode`` = 1, ``scan_en`` = 1) runs both clocks at 20 MHz (50 ns).
``scan_in`` and ``scan_out`` take 10 ns of input and output delay against the
clock of their chain in both modes. The chains are stitched by location on
each placement, so their order of flops changes with the layout; their ports,
clocks and lengths are those of release 1.0. The chains of the final netlist,
traced by ``scripts/scan_chains.py`` and shifted through by the simulation
that ``make signoff`` runs on the final database, are listed below.

.. table:: Scan chains of the final netlist (run 35)

   =====  ===========================================  ========  ======
   Chain  Ports                                        Clock     Flops
   =====  ===========================================  ========  ======
   0      ``scan_in[0]``, ``scan_out[0]``              ``clk``   1266
   1      ``scan_in[1]``, ``scan_out[1]``              ``clk``   1267
   2      ``scan_in[2]``, ``scan_out[2]``              ``clk``   1267
   3      ``scan_in[3]``, ``scan_out[3]``              ``clk``   1266
   4      ``scan_in[4]``, ``scan_out[4]``              ``clk``   1267
   5      ``scan_in[5]``, ``scan_out[5]``              ``clk``   1267
   6      ``scan_in[6]``, ``scan_out[6]``              ``clk``   1267
   7      ``scan_in[7]``, ``scan_out[7]``              ``hclk``  87
   =====  ===========================================  ========  ======

In shift mode ``test_mode`` bypasses the reset synchronizer, so ``rst_n``
reaches the flops straight from its pin. It must be held high from at least one
shift period before the first shift edge of a load to the last edge of the
unload, because its release is not timed against the shift clocks.

No chain inverts, which the tracer and the simulation both check, and the
SRAMs are not on a chain. The longest chain holds
1,267 flops, so a full load takes 1,267 shift cycles (63.4 us at 20 MHz).

10 SRAM views at run time
=========================

The technology set-up (``scripts/tech_setup.py``) makes a run-time copy of the
views of the two released SRAM macros, sky130_sram_1kbyte_1rw1r_32x256_8 and
sky130_sram_1kbyte_1rw1r_8x1024_8, and leaves the withdrawn 512x32 macro out of
the set. A chip that places these macros itself needs the same edits, which are
listed below.

.. table:: Edits to the SRAM views

   =======  ==================================================  ===================================================
   View     Edit                                                Reason
   =======  ==================================================  ===================================================
   LEF      ``ANTENNAGATEAREA 0.06`` on every input pin         the kit's LEF has no antenna data, so the router
                                                                cannot see the gates behind the pins and a net into
                                                                them can break the antenna rule in the GDS
   Liberty  the 0.04 ns ``max_transition`` on the address and   no cell meets it at ss_100C_1v60, so sign-off lists
            mask pins is removed                                them and holds them to the SDC's 0.5 ns, and the
                                                                timing summary holds them to 0.10 ns
   =======  ==================================================  ===================================================

The driven address and mask pins reach 62 to 74 ps at ss_100C_1v60 and 28 to
33 ps at ff_n40C_1v95, with a buf_8 beside each, the worst at
``u_deint_mem2.u_macro/addr1[4]`` (run 35). The other 29 mask pins are tied.
The view characterizes the pins' setup and hold only up to 40 ps, so the
macros' timing at these slews is an estimate.

The Liberty view is the kit's only one (TT, 1.8 V, 25 C). It serves both
corners under a 10% derate, so the SRAM figures are estimates.

11 Release number and spare cells
=================================

Software reads the release of the layout from PARAMS (offset 0x004). Bits
[15:12] hold the major number and [11:8] the minor number, so release 1.4 reads
0x00001408 with its 8 ACS units in [7:0]. Releases 1.0, 1.1 and 1.2 read 0 in
[15:8] (0x00000008). Software that compares the whole word with 0x00000008
must compare [7:0] only. The interface document (section 3.3) lists the values
of every release.

The layout holds eight tie cells that drive REVISION
(``u_register_file.u_revision.g_bit[i].u_cell``) and 201 groups of 14 spare
cells (``spare_group_N_*``), so that a later fix or release number needs a
change of metal only (section 18 of the specification). The chip-level flow
must not remove, move, resize or re-tie any of them. This holds as long as the
chip takes the block's GDS as it is. A flow that reads the block's netlist must
keep these cells as they are. The spare flops (``spare_group_N_flop``) are no
clock sinks and stand on no scan chain, so the chip's clock tree and test
insertion must not connect them. Their clock, data and reset pins sit on their
group's tie-low net.
