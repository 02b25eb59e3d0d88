==================================
Run 01: trial netlist to placement
==================================

The first full synthesis of every unit (``ACS_UNITS`` = 16) was taken through
the floorplan, scan replacement and stitching, global and detailed placement,
at three placement densities. Timing is at ss_100C_1v60 with 5% OCV, the SDC's
uncertainty and ideal clocks.

.. table:: Placement density against timing and congestion

   =======  ==========  ==========  ================  ==========
   Density  WNS clk     TNS         Tightest GCell    Overflow
   =======  ==========  ==========  ================  ==========
   0.60     +0.72 ns    0           104%              0
   0.45     +0.81 ns    0           108%              0
   0.35     +0.94 ns    0           115%              0
   =======  ==========  ==========  ================  ==========

The density of 0.45 was kept: lower densities spread the decoder across the
channel and raise the peak at the channel's mouths, higher ones lose setup
slack. With it the design has 37,032 cells after synthesis (10 macros, 7,858
flops), a die of 2788.4 x 1865.7 um at 45.04% starting utilization and 48%
after placement, with layer usage of 8.4% (met1), 13.5% (met2), 15.9% (met3)
and 7.4% (met4).

The only timing miss was the removal check of ``hresetn``, which now resets
the ``hclk`` flops directly: its minimum input delay of 0 ns against a removal
time of 0.63 ns gave -0.54 ns (TNS -3.6 ns). It is left to hold repair after the
clock tree, where delay cells can be added on that path. The shift mode met
setup by 21.13 ns and had the same removal miss.

The early sign-off passed every item (lock, constrained, exceptions, sdc,
placement taps), and the placed, scan-stitched netlist was proved equal to the
RTL. Not yet done in this run: strong drivers beside the SRAM pins, interface
registers moved to their pins, clock trees and routing.

After this run ``ACS_UNITS`` was set to 8, which comes nearest the planned
35,000 cells, so later runs start from a new synthesis.
