======================================
plcrx_lane: interface and integration
======================================

1 Front-end stream
==================

The front end offers one sample a cycle on ``fe_*`` and the lane takes it in a
cycle where ``fe_valid`` and ``fe_ready`` are both high. The front end may hold
``fe_valid`` low between any two samples, including inside a symbol.

.. table:: Front-end signals

   ===============  =====  ===================================================
   Signal           Width  Meaning
   ===============  =====  ===================================================
   ``fe_valid``     1      a sample is offered
   ``fe_i``         16     in-phase sample, two's complement
   ``fe_q``         16     quadrature sample, two's complement
   ``fe_chan``      2      channel 0 to 3
   ``fe_type``      2      0 preamble, 1 header, 2 payload, 3 unused
   ``fe_first``     1      first sample of a symbol
   ``fe_last``      1      last sample of a symbol
   ``fe_ready``     1      the lane takes the sample in this cycle
   ===============  =====  ===================================================

A symbol must be offered whole, without samples of another channel inside it.
The symbol rules and the outcome of every violation are in section 4.1 of the
specification.

1.1 Timing of fe_ready
----------------------

``fe_ready`` is low while a transform runs once the FFT memory is full, while
the half of the FFT memory that the next sample would write is still being read
out, and while the frame sequencer stalls (section 8 of the specification). The
front end must treat a sample as taken only in a cycle where ``fe_valid`` and
``fe_ready`` are both high, and must rely on no other timing of ``fe_ready``.
The table below lists what the lane fixes, which a testbench may check, and
what it leaves free, which no testbench may depend on.

.. table:: Timing of fe_ready

   ==========================  ==================================================  ==================================================
   Case                        Fixed                                               Free
   ==========================  ==================================================  ==================================================
   Every cycle                 ``fe_ready`` is a register and does not depend on   the cycle in which ``fe_ready`` falls or rises
                               ``fe_valid`` in the same cycle                      within the cases below
   Reset of the clk domain     low in every cycle in which ``rst_n`` is low        the cycle in which it rises after ``rst_n`` is
                                                                                   released
   Transform, readout, stall   it rises again without any action of the front end  whether the one sample offered in the cycle after
                               while ``dec_ready`` is high; with ``dec_ready``     the lane became full is taken, which the lane's
                               held low it may stay low indefinitely               own buffer then absorbs
   Real-time traffic           four FCC-band channels at their line rate are       the cycles of each wait, within the bound below
                               taken without loss, at the sustained rate of
                               section 13 of the specification
   256-point symbols without   ``fe_ready`` is low for at most 1,132 cycles at a   the length of each wait up to that bound
   gaps, ``dec_ready`` high,   time (section 4.1 of the specification)
   in traffic in which the
   sequencer does not stall
   (section 8 of the
   specification), such as
   real-time traffic
   Symbol that is dropped      the outcome of section 4.1 of the specification     whether a sample of a symbol that the input stage
                                                                                   drops waits in the same cases as a sample of a
                                                                                   good symbol; the last sample of such a symbol may
                                                                                   be taken at once or held like any other
   ==========================  ==================================================  ==================================================

2 Byte stream
=============

The lane offers one decoded byte a cycle on ``dec_*``, and a byte moves in a
cycle where ``dec_valid`` and ``dec_ready`` are both high. While ``dec_valid``
is high and ``dec_ready`` low, every ``dec_*`` output holds its value. All
outputs are registers, and ``dec_ready`` reaches only their load enables, so the
host may drop ``dec_ready`` for any number of cycles, and may hold it low
indefinitely: the lane then stops taking samples once its buffers are full, and
nothing is lost or repeated.

.. table:: Byte-stream signals

   ================  =====  ====================================================
   Signal            Width  Meaning
   ================  =====  ====================================================
   ``dec_valid``     1      a byte is offered
   ``dec_data``      8      decoded byte
   ``dec_chan``      2      channel of the block
   ``dec_first``     1      first byte of a block
   ``dec_last``      1      last byte of a block
   ``dec_status``    4      {result, kind} of the block, constant over it
   ``dec_ready``     1      the host takes the byte in this cycle
   ================  =====  ====================================================

Blocks of one channel leave in the order in which their frames arrived. Blocks
of different channels leave in the order of the decoder queue: each time the
decoder is free, it takes the waiting header block that completed first, or
else the waiting block that completed first. The order between channels
therefore depends on when blocks complete against the decoder's work, and the
host must sort the stream by ``dec_chan``.

3 AHB-Lite slave
================

3.1 Transfers
-------------

The slave follows AHB-Lite with these limits: transfers are 32 bits
(``hsize`` = 2), bursts are taken as single transfers, and ``hprot`` and
``hmastlock`` are not connected. A transfer is seen in a cycle with ``hsel``,
``hready`` and ``htrans[1]`` high.

.. table:: Responses

   ==========================================  ==========================================
   Transfer                                    Response
   ==========================================  ==========================================
   IDLE or BUSY, or ``hsel`` low               OKAY with no wait state
   read or write of a mapped register          wait states until the clk domain answers,
                                               then OKAY (read data with the last cycle)
   unmapped address                            as above; a read returns 0, a write is lost
   ``hsize`` other than 2                      two-cycle ERROR, no access
   any transfer while the clk domain is in     two-cycle ERROR, no access
   reset
   transfer waiting when the clk domain        two-cycle ERROR; a write may have been done
   enters reset                                before the reset cleared the register. A
                                               transfer whose acknowledge had already
                                               risen when ``rst_n`` fell ends OKAY within
                                               the 3 ``hclk`` cycles that the bridge takes
                                               to see the reset, and a read then returns
                                               the value from before the reset
   ==========================================  ==========================================

The data phase of a mapped transfer lasts until its request has passed the
two-flop synchronizer into the clk domain, the register file has answered, and
the acknowledge has passed the synchronizer back. Its length therefore depends
on the phase of the two clocks. At 78 MHz and 50 MHz a single read or write that
finds the slave idle lasts 8 or 9 ``hclk`` cycles from its address phase to its
last data-phase cycle (6 or 7 wait states), and up to 10 when a synchronizer
flop resolves late. Section 11.1 of the specification derives the range for
other clock periods, and ``make latencies`` checks it. The slave answers one
transfer at a time; a transfer in the address phase during the wait states of
another is taken when ``hready`` rises.

3.2 Registers that can meet an event
------------------------------------

.. table:: Collisions on one register

   ====================================  ===================================================
   Case                                  Outcome
   ====================================  ===================================================
   counter write and counted event in    the event is kept: the counter reads 1 afterwards
   one cycle
   counter at 0xFFFF and an event        the counter stays at 0xFFFF
   configuration write while the         a unit takes a channel's settings when it starts a
   channel carries traffic               symbol or a block; a change in the middle of a
                                         frame may mix old and new settings in that frame, so
                                         the host changes a channel only while it is idle
   tone map write while a block uses it  the same: tone maps are read carrier by carrier, so
                                         a map must not change while a channel uses it
   ====================================  ===================================================

3.3 Release number
------------------

PARAMS (offset 0x004) is read-only. It holds the release that the layout
carries in [15:8] (REVISION), with the major number in [15:12] and the minor
number in [11:8], and the number of ACS units in [7:0] (``ACS_UNITS``). Bits
[31:16] read 0, and a write to PARAMS is ignored and ends OKAY. The values of
every release are listed below.

.. table:: PARAMS by release

   =======  =======  =======  ======  ==========
   Release  [15:12]  [11:8]   [7:0]   PARAMS
   =======  =======  =======  ======  ==========
   1.0      0        0        8       0x00000008
   1.1      0        0        8       0x00000008
   1.2      0        0        8       0x00000008
   1.3      1        3        8       0x00001308
   1.4      1        4        8       0x00001408
   =======  =======  =======  ======  ==========

The base layout made from the RTL after release 1.3 (run 29) is no release
and reads 0x00001308.

REVISION is a constant of the layout and has no reset. Every read of PARAMS
that ends OKAY returns the value of the table, from the first transfer after
power-up on, and a read while the clk domain is in reset ends with ERROR like
any other (section 3.1). The releases before 1.3 read 0 in [15:8], so this
field cannot tell them apart. A later release that changes only the metal sets
the new number in [15:8] and leaves the rest of PARAMS as it is.

4 Resets
========

Each domain has its own reset, and the lengths and effects are in section 3.2
of the specification. In short, for integration:

- Hold ``rst_n`` low for at least 8 ``clk`` and 4 ``hclk`` cycles, and
  ``hresetn`` for at least 2 ``hclk`` cycles, released synchronously to
  ``hclk``. At power-up both are low together.
- After ``rst_n`` the configuration registers, which are in the ``clk``
  domain, are back at their reset values, so the host writes them again. Every
  channel waits for a preamble.
- After ``hresetn`` alone the configuration is kept.

5 Test ports
============

``test_mode`` = 1 bypasses the reset synchronizer, so ``rst_n`` resets the clk
domain directly, and ``scan_en`` = 1 shifts the eight scan chains. Chains 0 to
6 hold the ``clk`` flops and chain 7 the ``hclk`` flops. ``scan_in`` and
``scan_out`` have 10 ns of input and output delay against their chain's clock
in both modes, and shift runs at 20 MHz. ``rst_n`` stays high from one shift
period before the first shift edge of a load to the last edge of the unload.

6 Hand-off views
================

The block is delivered as its routed GDS, an abstract LEF with the pin order of
section 2 of the specification, Liberty timing models of each mode (``func``
and ``shift``) at ss_100C_1v60 and ff_n40C_1v95, the final netlist, SPEF at
maximum and minimum RC and the SDC of each mode. ``make views`` builds those
of release 1.4 from its routed layout into ``build/views``. The models leave
out the crossing bounds between ``clk`` and ``hclk``, which are internal paths.
The LEF and the models of release 1.4 are committed in ``views/``, and those
of releases 1.3 and 1.2 in ``views/release-1.3`` and ``views/release-1.2``.
The integration notes describe the block as the chip sees it: outline and
pins, power hook-up, clocks, resets and scan.
