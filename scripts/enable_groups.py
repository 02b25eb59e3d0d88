#!/usr/bin/env python3
# ============================================================================
# enable_groups.py : RTL register groups on a shared load enable
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

GATE_CELLS = [f"sky130_fd_sc_hd__sdlclkp_{size}" for size in (1, 2, 4)]
ENABLE_FLOPS = {"$dffe", "$adffe", "$sdffe", "$sdffce", "$aldffe", "$dffsre"}
PLAIN_FLOPS = {"$dff", "$adff", "$sdff", "$aldff", "$dffsr"}

# Black boxes for the kit cells under the wrappers, so that the clock gate
# output stays a visible driver after flattening
STUBS = "".join(f"""
(* blackbox *)
module {cell} (input CLK, input GATE, input SCE, output GCLK);
endmodule""" for cell in GATE_CELLS) + """
(* blackbox *)
module sky130_sram_1kbyte_1rw1r_32x256_8 (input clk0, input csb0, input web0, input [3:0] wmask0,
  input [7:0] addr0, input [31:0] din0, output [31:0] dout0, input clk1, input csb1,
  input [7:0] addr1, output [31:0] dout1);
endmodule
(* blackbox *)
module sky130_sram_1kbyte_1rw1r_8x1024_8 (input clk0, input csb0, input web0, input [0:0] wmask0,
  input [9:0] addr0, input [7:0] din0, output [7:0] dout0, input clk1, input csb1,
  input [9:0] addr1, output [7:0] dout1);
endmodule
"""


def unit_of(name):
    match = re.match(r"\\?(u_[A-Za-z0-9_]+)\.", name)
    return match.group(1) if match else "top"


def elaborate(files, top, work):
    stubs = work / "stubs.sv"
    stubs.write_text(STUBS)
    netlist = work / "elaborated.json"
    script = (f"read_slang --ignore-assertions {stubs} {' '.join(files)} --top {top}; "
              f"hierarchy -top {top}; proc; flatten; opt_clean; opt -fast; opt_dff; opt_clean; "
              f"write_json {netlist}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit("enable_groups: elaboration failed")
    return json.loads(netlist.read_text())


def main():
    parser = argparse.ArgumentParser(description="List register groups by load enable and unit.")
    parser.add_argument("--design", default="design.json", help="design description with the RTL files")
    parser.add_argument("--json", help="elaborated netlist already written by a previous run")
    parser.add_argument("--work", default="build/flow/enable_groups", help="folder for the elaborated netlist")
    parser.add_argument("--min-width", type=int, default=8, help="smallest group listed")
    parser.add_argument("--ungated", action="store_true", help="list only groups on an ungated clock")
    parser.add_argument("--every-cycle", action="store_true",
                        help="also list flops without a load enable, grouped by process")
    parser.add_argument("--out", help="also write the table to this file")
    args = parser.parse_args()

    if args.json:
        design = json.loads(Path(args.json).read_text())
    else:
        description = json.loads(Path(args.design).read_text())
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        design = elaborate(description["files"], description["top"], work)

    modules = design["modules"]
    top = next(name for name, body in modules.items() if body.get("attributes", {}).get("top"))
    module = modules[top]

    # Net names, preferring source names inside the units
    names = {}
    ranked = sorted(module["netnames"].items(),
                    key=lambda item: (item[1].get("hide_name", 0), -item[0].count("."), len(item[0])))
    all_names = defaultdict(list)
    for name, net in ranked:
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                all_names[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index}]")
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
    signal_names = {}
    ranked = sorted(module["netnames"].items(),
                    key=lambda item: (item[1].get("hide_name", 0), item[0].count("."), len(item[0])))
    for name, net in ranked:
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in signal_names:
                signal_names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

    # Drivers, to spell out enables that only have generated names
    drivers = {}
    for cell in module["cells"].values():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        drivers[bit] = cell

    def spell(bit, depth=2):
        name = signal_names.get(bit, str(bit))
        cell = drivers.get(bit)
        if not name.startswith("$") or cell is None or depth == 0:
            return name.rsplit(".", 1)[-1] if not name.startswith("$") else name
        operator = cell["type"].lstrip("$")
        inputs = [cell["connections"][port] for port in ("A", "B", "S") if port in cell["connections"]]
        terms = []
        for bits in inputs:
            if len(bits) <= 2:
                terms += [spell(bit, depth - 1) if isinstance(bit, int) else str(bit) for bit in bits]
            else:
                terms.append(f"{len(bits)} bits")
        return f"{operator}({', '.join(terms)})"

    # Clock gate outputs and their enables
    gate_of_clock = {}
    gate_enable = defaultdict(list)
    for cell_name, cell in module["cells"].items():
        if cell["type"] in GATE_CELLS:
            gclk = cell["connections"]["GCLK"][0]
            gate_of_clock[gclk] = (cell_name, cell["connections"]["CLK"][0])
            gate_enable[cell["connections"]["GATE"][0]].append(cell_name)

    groups = defaultdict(lambda: {"flops": 0, "registers": set()})
    flop_count = 0
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind not in ENABLE_FLOPS and kind not in PLAIN_FLOPS:
            continue
        width = int(cell["parameters"]["WIDTH"], 2)
        flop_count += width
        if kind not in ENABLE_FLOPS and not args.every_cycle:
            continue
        clock_bit = cell["connections"]["CLK"][0]
        enable_bit = cell["connections"].get("EN", [None])[0]
        polarity = int(cell["parameters"].get("EN_POLARITY", "1"), 2)
        gated = clock_bit in gate_of_clock
        root = gate_of_clock[clock_bit][1] if gated else clock_bit
        output_bit = cell["connections"]["Q"][0]
        register = names.get(output_bit, cell_name)
        source = cell["attributes"].get("src", "").split("|")[0]
        unit = unit_of(register)
        stem = Path(source.split(":")[0]).stem
        if stem == top:
            unit = "top"
        elif any(name.startswith(f"u_{stem}.") for name in module["netnames"]):
            unit = f"u_{stem}"
            register = next((name for name in all_names[output_bit] if name.startswith(f"{unit}.")), register)
        if enable_bit is None:
            key = (unit, names.get(root, str(root)), "every cycle", 1, gated, source)
        else:
            key = (unit, names.get(root, str(root)), spell(enable_bit), polarity, gated, enable_bit)
        group = groups[key]
        group["flops"] += width
        group["registers"].add(re.sub(r"\[\d+\]$", "", register))
        group.setdefault("source", source)
        if kind in ("$sdffe", "$dffsre", "$aldffe"):
            group["note"] = f"{kind[1:]}: reset or load outside the enable"

    rows = []
    for key, group in groups.items():
        unit, clock, enable, polarity, gated, enable_bit = key
        if group["flops"] < args.min_width or (args.ungated and gated):
            continue
        shared = ",".join(sorted(gate_enable.get(enable_bit, []))) if polarity else ""
        enable = enable if polarity else f"!{enable}"
        registers = " ".join(sorted(name.split(".", 1)[-1] for name in group["registers"]))
        rows.append((unit, clock, enable, group["flops"], "gated" if gated else "ungated",
                     shared or "-", group.get("note", ""), registers, group["source"]))
    rows.sort(key=lambda row: (row[0], -row[3]))

    lines = [f"{'unit':<18} {'clock':<5} {'flops':>5}  {'state':<8} {'source':<28} registers"]
    for unit, clock, enable, flops, state, shared, note, registers, source in rows:
        clock = clock.rsplit(".", 1)[-1]
        lines.append(f"{unit:<18} {clock:<5} {flops:>5}  {state:<8} {source:<28} {registers}")
        lines.append(f"{'':<39} enable {enable}")
        if shared != "-":
            lines.append(f"{'':<39} gate on the same enable {shared}")
        if note:
            lines.append(f"{'':<39} {note}")
    lines.append(f"groups {len(rows)}, flops in them {sum(row[3] for row in rows)}, flops in the design {flop_count}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    if flop_count == 0:
        sys.exit("enable_groups: no flops in the elaborated design")


if __name__ == "__main__":
    main()
