#!/usr/bin/env python3
# ============================================================================
# make_inputs.py : small power tables and netlists, good and bad
# ============================================================================

import sys
from pathlib import Path

NETLIST = """module power_case (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire clknet_0_clk;
  wire gated_clk;
  wire enable;
  wire state;
  wire next;
  wire din_buffered;
  wire state_delayed;
  sky130_fd_sc_hd__clkbuf_4 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
  sky130_fd_sc_hd__sdlclkp_1 \\u_core.u_gate.u_cell  (.CLK(clknet_0_clk),
    .GATE(enable),
    .SCE(1'b0),
    .GCLK(gated_clk));
  sky130_fd_sc_hd__dfxtp_1 \\u_core.state$_DFF_P_  (.CLK(gated_clk),
    .D(next),
    .Q(state));
  sky130_fd_sc_hd__nand2_1 _101_ (.A(state),
    .B(din_buffered),
    .Y(next));
  sky130_fd_sc_hd__buf_2 input1 (.A(din),
    .X(din_buffered));
  sky130_fd_sc_hd__dlygate4sd3_1 hold1 (.A(state),
    .X(state_delayed));
  sky130_fd_sc_hd__buf_1 output2 (.A(state_delayed),
    .X(dout));
  sky130_fd_sc_hd__conb_1 \\u_core.tie  (.HI(enable),
    .LO());
  sky130_sram_1kbyte_1rw1r_8x1024_8 \\u_mem.u_macro  (.clk0(clknet_0_clk),
    .csb0(1'b1),
    .addr0({state, 9'b0}));
  sky130_fd_sc_hd__tapvpwrvgnd_1 TAP_1 ();
  sky130_fd_sc_hd__diode_2 ANTENNA_1 (.DIODE(din));
endmodule
"""

HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"

# Instance, cell, internal, switching and leakage power in W
ROWS = [
    ("clkbuf_0_clk", "sky130_fd_sc_hd__clkbuf_4", 2.0e-6, 3.0e-6, 1.0e-11),
    ("u_core.u_gate.u_cell", "sky130_fd_sc_hd__sdlclkp_1", 1.5e-6, 2.0e-8, 8.0e-12),
    ("u_core.state$_DFF_P_", "sky130_fd_sc_hd__dfxtp_1", 1.2e-6, 1.0e-8, 9.0e-12),
    ("_101_", "sky130_fd_sc_hd__nand2_1", 4.0e-8, 6.0e-8, 3.0e-12),
    ("input1", "sky130_fd_sc_hd__buf_2", 5.0e-8, 9.0e-8, 4.0e-12),
    ("hold1", "sky130_fd_sc_hd__dlygate4sd3_1", 3.0e-8, 2.0e-8, 5.0e-12),
    ("output2", "sky130_fd_sc_hd__buf_1", 6.0e-8, 4.0e-7, 3.0e-12),
    ("u_core.tie", "sky130_fd_sc_hd__conb_1", 0.0, 0.0, 3.0e-12),
    ("u_mem.u_macro", "sky130_sram_1kbyte_1rw1r_8x1024_8", 2.9e-3, 3.0e-7, 9.0e-6),
    ("TAP_1", "sky130_fd_sc_hd__tapvpwrvgnd_1", 0.0, 0.0, 0.0),
    ("ANTENNA_1", "sky130_fd_sc_hd__diode_2", 1.0e-13, 0.0, 6.0e-15),
    ("FILLER_0_1", "sky130_fd_sc_hd__fill_1", 0.0, 0.0, 0.0),
]


def line(row, total=None):
    name, cell, internal, switching, leakage = row
    if total is None:
        total = internal + switching + leakage
    return "\t".join([name, cell] + [repr(value) for value in (internal, switching, leakage, total)])


def table(rows):
    return "\n".join([HEADER] + rows) + "\n"


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    good = [line(row) for row in ROWS]
    (out / "netlist.v").write_text(NETLIST)
    (out / "good.tsv").write_text(table(good))

    # A row with a word where a figure belongs
    unparsed = list(good)
    fields = unparsed[3].split("\t")
    unparsed[3] = "\t".join(fields[:3] + ["n/a"] + fields[4:])
    (out / "unparsed.tsv").write_text(table(unparsed))

    # A row whose total is 10% above the sum of its parts
    mismatch = list(good)
    internal, switching, leakage = ROWS[2][2:]
    mismatch[2] = line(ROWS[2], 1.1 * (internal + switching + leakage))
    (out / "mismatch.tsv").write_text(table(mismatch))

    # The leakage column left out
    columns = ["\t".join(text.split("\t")[:4] + text.split("\t")[5:]) for text in [HEADER] + good]
    (out / "columns.tsv").write_text("\n".join(columns) + "\n")

    # The synthesized NAND gate missing from the table
    (out / "lacking.tsv").write_text(table([text for text in good if not text.startswith("_101_\t")]))

    # A cell of another library, which no Liberty file of the set-up describes
    foreign = NETLIST.replace("endmodule", "  sky130_fd_sc_hs__buf_1 rebuffer3 (.A(din),\n    .X());\nendmodule")
    (out / "foreign.v").write_text(foreign)
    foreign_row = ("rebuffer3", "sky130_fd_sc_hs__buf_1", 4.0e-8, 1.0e-8, 2.0e-12)
    (out / "foreign.tsv").write_text(table(good + [line(foreign_row)]))


if __name__ == "__main__":
    main()
