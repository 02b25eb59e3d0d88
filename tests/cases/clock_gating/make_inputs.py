#!/usr/bin/env python3
# ============================================================================
# make_inputs.py : bad netlists for the clock gating check
# ============================================================================

import re
import sys
from pathlib import Path

GATE = re.compile(r"^\s*sky130_fd_sc_hd__s?dlclkp_\d+\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
NET = re.compile(r"\(\s*(\\\S+\s|[^()\s]+)\s*\)")

EMPTY = """module plcrx_lane (clk, rst_n);
  input clk;
  input rst_n;
endmodule
"""


def main():
    netlist = Path(sys.argv[1]).read_text()
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)

    # Every clock gate removed, with its flops clocked straight from its input
    bypass = {}
    for match in GATE.finditer(netlist):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(2))}
        bypass[pins["GCLK"]] = pins["CLK"]
    if not bypass:
        sys.exit("make_inputs: the netlist holds no clock gate")
    ungated = GATE.sub("", netlist)
    ungated = NET.sub(lambda match: f"({bypass.get(match.group(1).strip(), match.group(1).strip())})", ungated)
    (out / "ungated.v").write_text(ungated)

    # Every clock gate kept, with its enable tied high
    tied = GATE.sub(lambda match: re.sub(r"\.GATE\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".GATE(1'b1)", match.group(0)),
                    netlist)
    (out / "tied.v").write_text(tied)

    # Cut off inside a cell instance, as a write that stopped would leave it,
    # and once more with the module closed after the cut
    cut = netlist.index(");", len(netlist) // 2)
    (out / "truncated.v").write_text(netlist[:cut])
    (out / "unparsed.v").write_text(netlist[:cut] + "\nendmodule\n")

    (out / "empty.v").write_text(EMPTY)
    (out / "binary.v").write_bytes(bytes(range(128, 256)) * 64)


if __name__ == "__main__":
    main()
