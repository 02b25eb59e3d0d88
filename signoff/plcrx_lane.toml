# ============================================================================
# plcrx_lane.toml : sign-off configuration of the receive lane
# ============================================================================

include = "signoff/plcrx_lane.limits.toml"
design = "design.json"

# The rtl check's proof of this design takes about 130 s against a time-out
# of about 120 s. Cut off, it leaves 503 compare points to random runs, and
# 231 when it finishes.
patience = 2

[files]
synth = "build/flow/synth/plcrx_lane.v"
def = "build/flow/final.def"
gds = "build/flow/plcrx_lane.gds"

# ----------------------------------------------------------------------------
# Drop-in replacement
# ----------------------------------------------------------------------------
# Release 1.1 takes the place of 1.0 in the chip, so its ports, pin shapes,
# pin order and outline are those of 1.0's routed layout, which make rebuilds
# from its commit (make release-1.0)
[frozen]
start = "build/release-1.0/src/build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Ports beyond the locked budgets
# ----------------------------------------------------------------------------
[[timing.port]]
name = ["clk", "hclk"]
driver = "sky130_fd_sc_hd__clkbuf_8"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = ["fe_ready"]
modes = ["func"]
output_ns = [0.0, 5.8]

[[timing.port]]
name = ["dec_ready"]
modes = ["func"]
input_ns = [0.0, 5.1]

[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 10.0]

# Shift mode keeps the functional budgets against the 50 ns shift clocks
[[timing.port]]
name = ["fe_valid", "fe_i*", "fe_q*", "fe_chan*", "fe_type*", "fe_first", "fe_last", "dec_ready"]
modes = ["shift"]
input_ns = [0.0, 5.1]

[[timing.port]]
name = ["fe_ready", "dec_valid", "dec_data*", "dec_chan*", "dec_first", "dec_last", "dec_status*"]
modes = ["shift"]
output_ns = [0.0, 5.8]

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hready", "hwdata*"]
modes = ["shift"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/tech/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/tech/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

# Each driven pin has a buf_8 of its own beside it, and no buffer size of the
# library brought any pin under 40 ps. The SDC cannot hold a pin to a limit
# of its own, so the timing summary holds these pins to 0.10 ns.
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the typical-only Liberty limits these pins to 40 ps, which no cell meets at ss_100C_1v60 (release 1.4, run 35: 62 to 74 ps at the 172 driven pins, with a buf_8 beside each); the SDC holds them to its design-wide 0.5 ns and make timing-summary to 0.10 ns"

# ----------------------------------------------------------------------------
# Inputs that the logic does not read
# ----------------------------------------------------------------------------
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "the bridge serves word accesses only, so the byte address bits are not decoded, and it serves NONSEQ and SEQ transfers alike"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout replaces every flop with its scan twin and stitches eight chains onto scan_in and scan_out, which the RTL leaves unread and tied low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses reset_sync, so rst_n clears the flops straight from its pin while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.req", "u_ahb_bridge.ack", "u_reset_sync.stage2"]
reason = "the bridge request, its acknowledge and the clk domain's reset status each pass a two-flop sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.address_held", "u_ahb_bridge.write_held", "u_ahb_bridge.wdata_held", "u_ahb_bridge.rdata_held"]
reason = "held stable while the request or acknowledge is up, and loaded on the far side only after the synchronized handshake"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# make views rebuilds these from the routed layout, and the committed copies
# must equal the rebuild. The views of earlier releases stay in their own
# folders of views/.
[[rebuilt]]
committed = "views/plcrx_lane.lef"
built = "build/views/plcrx_lane.lef"

[[rebuilt]]
committed = "views/plcrx_lane_*.lib"
built = "build/views/plcrx_lane_*.lib"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The chip's met5 straps enter at the west and east edges of the block
[power]
sources.VPWR = [
    ["met5", 0.80, 13.60], ["met5", 2782.20, 13.60], ["met5", 0.80, 40.80], ["met5", 2782.20, 40.80],
    ["met5", 0.80, 68.00], ["met5", 2782.20, 68.00], ["met5", 0.80, 95.20], ["met5", 2782.20, 95.20],
    ["met5", 0.80, 122.40], ["met5", 2782.20, 122.40], ["met5", 0.80, 149.60], ["met5", 2782.20, 149.60],
    ["met5", 0.80, 176.80], ["met5", 2782.20, 176.80], ["met5", 0.80, 204.00], ["met5", 2782.20, 204.00],
    ["met5", 0.80, 231.20], ["met5", 2782.20, 231.20], ["met5", 0.80, 258.40], ["met5", 2782.20, 258.40],
    ["met5", 0.80, 285.60], ["met5", 2782.20, 285.60], ["met5", 0.80, 312.80], ["met5", 2782.20, 312.80],
    ["met5", 0.80, 340.00], ["met5", 2782.20, 340.00], ["met5", 0.80, 367.20], ["met5", 2782.20, 367.20],
    ["met5", 0.80, 394.40], ["met5", 2782.20, 394.40], ["met5", 0.80, 421.60], ["met5", 2782.20, 421.60],
    ["met5", 0.80, 448.80], ["met5", 2782.20, 448.80], ["met5", 0.80, 476.00], ["met5", 2782.20, 476.00],
    ["met5", 0.80, 503.20], ["met5", 2782.20, 503.20], ["met5", 0.80, 530.40], ["met5", 2782.20, 530.40],
    ["met5", 0.80, 557.60], ["met5", 2782.20, 557.60], ["met5", 0.80, 584.80], ["met5", 2782.20, 584.80],
    ["met5", 0.80, 612.00], ["met5", 2782.20, 612.00], ["met5", 0.80, 639.20], ["met5", 2782.20, 639.20],
    ["met5", 0.80, 666.40], ["met5", 2782.20, 666.40], ["met5", 0.80, 693.60], ["met5", 2782.20, 693.60],
    ["met5", 0.80, 720.80], ["met5", 2782.20, 720.80], ["met5", 0.80, 748.00], ["met5", 2782.20, 748.00],
    ["met5", 0.80, 775.20], ["met5", 2782.20, 775.20], ["met5", 0.80, 802.40], ["met5", 2782.20, 802.40],
    ["met5", 0.80, 829.60], ["met5", 2782.20, 829.60], ["met5", 0.80, 856.80], ["met5", 2782.20, 856.80],
    ["met5", 0.80, 884.00], ["met5", 2782.20, 884.00], ["met5", 0.80, 911.20], ["met5", 2782.20, 911.20],
    ["met5", 0.80, 938.40], ["met5", 2782.20, 938.40], ["met5", 0.80, 965.60], ["met5", 2782.20, 965.60],
    ["met5", 0.80, 992.80], ["met5", 2782.20, 992.80], ["met5", 0.80, 1020.00], ["met5", 2782.20, 1020.00],
    ["met5", 0.80, 1047.20], ["met5", 2782.20, 1047.20], ["met5", 0.80, 1074.40], ["met5", 2782.20, 1074.40],
    ["met5", 0.80, 1101.60], ["met5", 2782.20, 1101.60], ["met5", 0.80, 1128.80], ["met5", 2782.20, 1128.80],
    ["met5", 0.80, 1156.00], ["met5", 2782.20, 1156.00], ["met5", 0.80, 1183.20], ["met5", 2782.20, 1183.20],
    ["met5", 0.80, 1210.40], ["met5", 2782.20, 1210.40], ["met5", 0.80, 1237.60], ["met5", 2782.20, 1237.60],
    ["met5", 0.80, 1264.80], ["met5", 2782.20, 1264.80], ["met5", 0.80, 1292.00], ["met5", 2782.20, 1292.00],
    ["met5", 0.80, 1319.20], ["met5", 2782.20, 1319.20], ["met5", 0.80, 1346.40], ["met5", 2782.20, 1346.40],
    ["met5", 0.80, 1373.60], ["met5", 2782.20, 1373.60], ["met5", 0.80, 1400.80], ["met5", 2782.20, 1400.80],
    ["met5", 0.80, 1428.00], ["met5", 2782.20, 1428.00], ["met5", 0.80, 1455.20], ["met5", 2782.20, 1455.20],
    ["met5", 0.80, 1482.40], ["met5", 2782.20, 1482.40], ["met5", 0.80, 1509.60], ["met5", 2782.20, 1509.60],
    ["met5", 0.80, 1536.80], ["met5", 2782.20, 1536.80], ["met5", 0.80, 1564.00], ["met5", 2782.20, 1564.00],
    ["met5", 0.80, 1591.20], ["met5", 2782.20, 1591.20], ["met5", 0.80, 1618.40], ["met5", 2782.20, 1618.40],
    ["met5", 0.80, 1645.60], ["met5", 2782.20, 1645.60], ["met5", 0.80, 1672.80], ["met5", 2782.20, 1672.80],
    ["met5", 0.80, 1700.00], ["met5", 2782.20, 1700.00], ["met5", 0.80, 1727.20], ["met5", 2782.20, 1727.20],
    ["met5", 0.80, 1754.40], ["met5", 2782.20, 1754.40], ["met5", 0.80, 1781.60], ["met5", 2782.20, 1781.60],
    ["met5", 0.80, 1808.80], ["met5", 2782.20, 1808.80], ["met5", 0.80, 1836.00], ["met5", 2782.20, 1836.00],
]
sources.VGND = [
    ["met5", 0.80, 27.20], ["met5", 2782.20, 27.20], ["met5", 0.80, 54.40], ["met5", 2782.20, 54.40],
    ["met5", 0.80, 81.60], ["met5", 2782.20, 81.60], ["met5", 0.80, 108.80], ["met5", 2782.20, 108.80],
    ["met5", 0.80, 136.00], ["met5", 2782.20, 136.00], ["met5", 0.80, 163.20], ["met5", 2782.20, 163.20],
    ["met5", 0.80, 190.40], ["met5", 2782.20, 190.40], ["met5", 0.80, 217.60], ["met5", 2782.20, 217.60],
    ["met5", 0.80, 244.80], ["met5", 2782.20, 244.80], ["met5", 0.80, 272.00], ["met5", 2782.20, 272.00],
    ["met5", 0.80, 299.20], ["met5", 2782.20, 299.20], ["met5", 0.80, 326.40], ["met5", 2782.20, 326.40],
    ["met5", 0.80, 353.60], ["met5", 2782.20, 353.60], ["met5", 0.80, 380.80], ["met5", 2782.20, 380.80],
    ["met5", 0.80, 408.00], ["met5", 2782.20, 408.00], ["met5", 0.80, 435.20], ["met5", 2782.20, 435.20],
    ["met5", 0.80, 462.40], ["met5", 2782.20, 462.40], ["met5", 0.80, 489.60], ["met5", 2782.20, 489.60],
    ["met5", 0.80, 516.80], ["met5", 2782.20, 516.80], ["met5", 0.80, 544.00], ["met5", 2782.20, 544.00],
    ["met5", 0.80, 571.20], ["met5", 2782.20, 571.20], ["met5", 0.80, 598.40], ["met5", 2782.20, 598.40],
    ["met5", 0.80, 625.60], ["met5", 2782.20, 625.60], ["met5", 0.80, 652.80], ["met5", 2782.20, 652.80],
    ["met5", 0.80, 680.00], ["met5", 2782.20, 680.00], ["met5", 0.80, 707.20], ["met5", 2782.20, 707.20],
    ["met5", 0.80, 734.40], ["met5", 2782.20, 734.40], ["met5", 0.80, 761.60], ["met5", 2782.20, 761.60],
    ["met5", 0.80, 788.80], ["met5", 2782.20, 788.80], ["met5", 0.80, 816.00], ["met5", 2782.20, 816.00],
    ["met5", 0.80, 843.20], ["met5", 2782.20, 843.20], ["met5", 0.80, 870.40], ["met5", 2782.20, 870.40],
    ["met5", 0.80, 897.60], ["met5", 2782.20, 897.60], ["met5", 0.80, 924.80], ["met5", 2782.20, 924.80],
    ["met5", 0.80, 952.00], ["met5", 2782.20, 952.00], ["met5", 0.80, 979.20], ["met5", 2782.20, 979.20],
    ["met5", 0.80, 1006.40], ["met5", 2782.20, 1006.40], ["met5", 0.80, 1033.60], ["met5", 2782.20, 1033.60],
    ["met5", 0.80, 1060.80], ["met5", 2782.20, 1060.80], ["met5", 0.80, 1088.00], ["met5", 2782.20, 1088.00],
    ["met5", 0.80, 1115.20], ["met5", 2782.20, 1115.20], ["met5", 0.80, 1142.40], ["met5", 2782.20, 1142.40],
    ["met5", 0.80, 1169.60], ["met5", 2782.20, 1169.60], ["met5", 0.80, 1196.80], ["met5", 2782.20, 1196.80],
    ["met5", 0.80, 1224.00], ["met5", 2782.20, 1224.00], ["met5", 0.80, 1251.20], ["met5", 2782.20, 1251.20],
    ["met5", 0.80, 1278.40], ["met5", 2782.20, 1278.40], ["met5", 0.80, 1305.60], ["met5", 2782.20, 1305.60],
    ["met5", 0.80, 1332.80], ["met5", 2782.20, 1332.80], ["met5", 0.80, 1360.00], ["met5", 2782.20, 1360.00],
    ["met5", 0.80, 1387.20], ["met5", 2782.20, 1387.20], ["met5", 0.80, 1414.40], ["met5", 2782.20, 1414.40],
    ["met5", 0.80, 1441.60], ["met5", 2782.20, 1441.60], ["met5", 0.80, 1468.80], ["met5", 2782.20, 1468.80],
    ["met5", 0.80, 1496.00], ["met5", 2782.20, 1496.00], ["met5", 0.80, 1523.20], ["met5", 2782.20, 1523.20],
    ["met5", 0.80, 1550.40], ["met5", 2782.20, 1550.40], ["met5", 0.80, 1577.60], ["met5", 2782.20, 1577.60],
    ["met5", 0.80, 1604.80], ["met5", 2782.20, 1604.80], ["met5", 0.80, 1632.00], ["met5", 2782.20, 1632.00],
    ["met5", 0.80, 1659.20], ["met5", 2782.20, 1659.20], ["met5", 0.80, 1686.40], ["met5", 2782.20, 1686.40],
    ["met5", 0.80, 1713.60], ["met5", 2782.20, 1713.60], ["met5", 0.80, 1740.80], ["met5", 2782.20, 1740.80],
    ["met5", 0.80, 1768.00], ["met5", 2782.20, 1768.00], ["met5", 0.80, 1795.20], ["met5", 2782.20, 1795.20],
    ["met5", 0.80, 1822.40], ["met5", 2782.20, 1822.40], ["met5", 0.80, 1849.60], ["met5", 2782.20, 1849.60],
]

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# A withdrawn 512x32 macro in a memory wrapper, declared so that the RTL
# still elaborates, is caught by the design's list of macros
[[fault]]
patch = "tests/faults/sram_512x32_macro.patch"
fails = "design:macros"

# The crossing needs no layout, so the fault's synthesized netlist stands in
# for the final DEF
[[fault]]
patch = "tests/faults/unsynchronized_request.patch"
build = "make fault-netlist-def THREADS=2"
needs = ["build/flow/final.def"]
fails = "crossings:synchroniser/u_ahb_bridge.req"

# The design keeps release 1.3's number (0x13) while the testbench expects
# 0x14 from its own define, so every run fails on its PARAMS read after
# power-up
[[fault]]
patch = "tests/faults/revision_value.patch"
fails = "bench"
