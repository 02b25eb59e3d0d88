#!/usr/bin/env python3
# ============================================================================
# make_inputs.py : small layout buffer cases, good and bad
# ============================================================================

import sys
from pathlib import Path

NETLIST = """module buffer_case (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire clknet_0_clk;
  wire din_buffered;
  wire state;
  wire state_far;
  wire state_slow;
  wire next;
  wire result;
  wire spare_group_0_low;
  wire spare_group_0_high;
  sky130_fd_sc_hd__clkbuf_4 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
  sky130_fd_sc_hd__buf_2 input1 (.A(din),
    .X(din_buffered));
  sky130_fd_sc_hd__dfxtp_1 \\u_core.state$_DFF_P_  (.CLK(clknet_0_clk),
    .D(next),
    .Q(state));
  sky130_fd_sc_hd__buf_4 load_slew2 (.A(state),
    .X(state_far));
  sky130_fd_sc_hd__inv_2 rebuffer3 (.A(state_far),
    .Y(state_slow));
  sky130_fd_sc_hd__nand2_1 _101_ (.A(state_slow),
    .B(din_buffered),
    .Y(next));
  sky130_fd_sc_hd__dlygate4sd3_1 hold4 (.A(state),
    .X(result));
  sky130_fd_sc_hd__buf_1 output5 (.A(result),
    .X(dout));
  sky130_fd_sc_hd__conb_1 spare_group_0_tie (.HI(spare_group_0_high),
    .LO(spare_group_0_low));
  sky130_fd_sc_hd__inv_2 spare_group_0_0 (.A(spare_group_0_low));
  sky130_fd_sc_hd__buf_4 spare_group_0_1 (.A(spare_group_0_low));
endmodule
"""

HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"

# Instance, cell, internal, switching and leakage power in W
ROWS = [
    ("clkbuf_0_clk", "sky130_fd_sc_hd__clkbuf_4", 2.0e-6, 3.0e-6, 1.0e-11),
    ("input1", "sky130_fd_sc_hd__buf_2", 5.0e-8, 9.0e-8, 4.0e-12),
    ("u_core.state$_DFF_P_", "sky130_fd_sc_hd__dfxtp_1", 1.2e-6, 1.0e-8, 9.0e-12),
    ("load_slew2", "sky130_fd_sc_hd__buf_4", 3.0e-7, 4.0e-7, 6.0e-12),
    ("rebuffer3", "sky130_fd_sc_hd__inv_2", 1.0e-7, 2.0e-7, 3.0e-12),
    ("_101_", "sky130_fd_sc_hd__nand2_1", 4.0e-8, 6.0e-8, 3.0e-12),
    ("hold4", "sky130_fd_sc_hd__dlygate4sd3_1", 3.0e-8, 2.0e-8, 5.0e-12),
    ("output5", "sky130_fd_sc_hd__buf_1", 6.0e-8, 4.0e-7, 3.0e-12),
    ("spare_group_0_tie", "sky130_fd_sc_hd__conb_1", 0.0, 0.0, 2.0e-12),
    ("spare_group_0_0", "sky130_fd_sc_hd__inv_2", 0.0, 0.0, 3.0e-12),
    ("spare_group_0_1", "sky130_fd_sc_hd__buf_4", 0.0, 0.0, 6.0e-12),
]

# Stage by stage, the instances that each stage DEF holds
STAGES = [
    ("placed", ["clkbuf_0_clk", "u_core.state$_DFF_P_", "_101_", "load_slew2"]),
    ("drivers", ["input1", "output5"]),
    ("spares", ["spare_group_0_tie", "spare_group_0_0", "spare_group_0_1"]),
    ("cts", ["rebuffer3", "hold4"]),
]

TIMING_HEADER = ("instance\tdriver\tdriver_cell\tdriver_input_slew\tinput_fanout\tinput_pin_cap\tinput_wire_cap\t"
                 "output_fanout\toutput_pin_cap\toutput_wire_cap\tsetup_slack\thold_slack")

# The load_slew buffer carries 0.3 pF of wire behind a dfxtp_1, the inverter
# sits on a path with 0.2 ns of slack, and the hold cell is a delay cell
TIMING = [
    "input1\tdin\tport\t0.0\t1\t0.002\t0.001\t1\t0.002\t0.004\t6.1\t0.3",
    "load_slew2\tu_core.state$_DFF_P_/Q\tsky130_fd_sc_hd__dfxtp_1\t0.2\t2\t0.004\t0.002\t1\t0.004\t0.300\t2.0\t0.4",
    "rebuffer3\tload_slew2/X\tsky130_fd_sc_hd__buf_4\t0.1\t1\t0.004\t0.010\t1\t0.002\t0.004\t0.2\t0.4",
    "hold4\tu_core.state$_DFF_P_/Q\tsky130_fd_sc_hd__dfxtp_1\t0.2\t2\t0.004\t0.002\t1\t0.002\t0.002\t5.0\t0.1",
    "output5\thold4/X\tsky130_fd_sc_hd__dlygate4sd3_1\t0.1\t1\t0.002\t0.001\t1\t0.020\t0.003\t5.0\t0.1",
]


def line(row):
    name, cell, internal, switching, leakage = row
    total = internal + switching + leakage
    return "\t".join([name, cell] + [repr(value) for value in (internal, switching, leakage, total)])


def stage_def(names, cells):
    text = ["VERSION 5.8 ;", "DESIGN buffer_case ;", "UNITS DISTANCE MICRONS 1000 ;",
            f"COMPONENTS {len(names)} ;"]
    text += [f"    - {name} {cells[name]} + PLACED ( {1000 * index} 0 ) N ;" for index, name in enumerate(names)]
    text += ["END COMPONENTS", "END DESIGN", ""]
    return "\n".join(text)


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    cells = {row[0]: row[1] for row in ROWS}
    (out / "netlist.v").write_text(NETLIST)
    (out / "power.tsv").write_text("\n".join([HEADER] + [line(row) for row in ROWS]) + "\n")
    held = []
    for stage, names in STAGES:
        held += names
        (out / f"{stage}.def").write_text(stage_def(held, cells))
    (out / "case.sdc").write_text("set_max_transition 0.5 [current_design]\n")
    (out / "timing.tsv").write_text("\n".join([TIMING_HEADER] + TIMING) + "\n")

    # A slack with a word where a figure belongs
    unparsed = list(TIMING)
    unparsed[2] = unparsed[2].replace("\t0.2\t0.4", "\tn/a\t0.4")
    (out / "unparsed.tsv").write_text("\n".join([TIMING_HEADER] + unparsed) + "\n")

    # The inverter missing from the timing
    (out / "lacking.tsv").write_text("\n".join([TIMING_HEADER] + TIMING[:2] + TIMING[3:]) + "\n")

    # A stage DEF cut off inside its components
    text = stage_def(held, cells)
    (out / "cut.def").write_text(text[:text.index("END COMPONENTS")])

    # The hold cell in no stage: the last stage left out
    short = [name for name in held if name != "hold4"]
    (out / "short.def").write_text(stage_def(short, cells))


if __name__ == "__main__":
    main()
