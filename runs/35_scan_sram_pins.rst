=====================================================
Run 35: scan of the final netlist and SRAM pin slews
=====================================================

Release 1.4's layout was rebuilt from commit 54b5c0d in an empty build
folder (``make gds final-picture``, 8 threads, about 40 minutes). Its final
DEF equals that of runs 33 and 34 (MD5 3197ba51...). Two checks of the
release were then run on it, since neither had been run on the database that
is handed off.

Scan shift on the final database
================================

``make signoff`` ran the shift simulation on ``build/flow/placed.odb``, which
comes before the port buffers, the spare groups, the clock tree, the repair
passes, the ECO rounds and the antenna diodes. The target now runs it on
``build/flow/final.odb`` (``make scan-inverted SCAN_DB=build/flow/final.odb``).
The chain tracer also fails a chain that inverts, and no longer hands the
polarity it found to the testbench, which therefore expects every chain to
keep its polarity. A third broken copy of the netlist, with an inverter ahead
of the middle flop of chain 3, joins the cut and bypassed copies.

.. code-block:: text

   chain  flops  inverted  clock   first and last flop
       0   1266        no  clk     u_rs_decoder.stage2_odd1[0]$_DFFE_PP_ .. u_rs_decoder.g_stack[1].entry_value[51]$_DFF_P_
       ...
       7     87        no  hclk    u_ahb_bridge.wdata_held[23]$_DFF_P_ .. u_ahb_bridge.wdata_held[25]$_DFF_P_
   scan flops: 8954, on chains: 8954, on none: 0
   clk chains: 1266 to 1267 flops, spread 0.08% (target 5%)
   scan shift  build/scan/netlist.v  BENCH PASS as it must, in 1 s
   scan_chains: chain 3 is cut after u_fft_engine.p2_top[1]$_DFF_P_, after 633 flops
   scan shift  build/scan/cases/cut/netlist.v  BENCH FAIL as it must, in 1 s
   scan shift  build/scan/cases/bypass/netlist.v  BENCH FAIL as it must, in 1 s
   scan_chains: chain 3 inverts ahead of u_fft_engine.g_fifo_entry[2].entry_data[4]$_DFF_P_
   chain 3  scan_out[3] never returns the pattern of scan_in[3] (1266 flops expected)
   scan shift  build/scan/cases/inverted/netlist.v  BENCH FAIL as it must, in 0 s

Every chain of the final netlist is continuous, keeps its polarity and has
the length of the stitch, and each broken copy fails. With the testbench as it
was, the inverted copy would have passed, since the tracer gave it the
inversion that it found.

SRAM address and mask pins
==========================

The waiver of these pins gave 62 to 76 ps from run 07. Sign-off's electrical
check on this layout (``signoff run --only electrical``, its own extraction)
passed and listed the same pins against the view's 40 ps, the worst at
74.4 ps:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 118 s
           note: 201 listed macro pins are held to the SDC's limits in place of their own
   u_deint_mem2.u_macro/addr1[4]           0.040000    0.074415   -0.034415 (VIOLATED)

The aim was an SDC limit just above the measured worst on these pins
alone. The timer refuses one, in the layout tool and in the open tool that
sign-off runs alike:

.. code-block:: text

   [ERROR STA-0100] set_max_transition: a Pin can't be used here.
   [ERROR STA-0100] unsupported object type Pin.

``set_max_transition`` takes the design, ports or clocks, and sign-off holds
the listed pins to the SDC's limits, which can therefore only be the
design-wide 0.5 ns. The timing summary now lists every such pin at both
corners on sign-off's parasitics and fails when one exceeds 0.10 ns; a limit
of 0.05 ns makes it fail, as the target checks each time. On this layout:

.. table:: Slew at the SRAM address and mask pins

   ============  ====  ==========  ============  ==========  =============================
   Corner        Pins  Tied pins   Least driven  Worst (ns)  Worst pin
   ============  ====  ==========  ============  ==========  =============================
   ss_100C_1v60  201   29          0.062         0.074       ``u_deint_mem2.u_macro/addr1[4]``
   ff_n40C_1v95  201   29          0.028         0.033       ``u_deint_mem2.u_macro/addr1[4]``
   ============  ====  ==========  ============  ==========  =============================

The 29 tied pins are write masks held by tie cells. At ss the 82 ``addr0``
pins lie at 62 to 70 ps, the 82 ``addr1`` pins at 63 to 74 ps and the 8
driven ``wmask0`` pins at 64 to 66 ps. The worst lies 26 ps under the new
limit, so no driver needed mending and the layout is unchanged. The waiver's
reason and the integration notes carry these figures. The item stays in
``tb/pending`` as a ``tool:`` row, because sign-off itself still holds the
pins only to 0.5 ns.

Not checked here: the setup and hold figures of these pins still rest on the
view's characterization up to 40 ps of input slew.
