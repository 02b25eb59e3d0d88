#!/usr/bin/env python3
# ============================================================================
# logic_depth.py : the deepest register-to-register stages of a flat netlist
# ============================================================================
# Counts the cells on the longest combinational path into each register or
# macro input, from a register, a macro output or a port, and lists the
# deepest stages with their unit, start and end. Buffers and inverters count
# as levels. Cell pin directions and which cells hold state come from the
# Liberty files of the technology set-up.
#
# Exit status: 0 when the list was written and no stage is deeper than
# --max-levels (if given), 1 when one is, 2 when the inputs can't be read.

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT_DECL = re.compile(r"^\s*input\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?(\\\S+|\w+)", re.M)


def read_liberty(paths):
    """Pin directions of each cell, and the cells that hold state."""
    pins = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
            if match:
                cell = match.group(1)
                pins.setdefault(cell, {})
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
            if match:
                pin = re.sub(r"\[.*", "", match.group(1))
                continue
            match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
            if match and pin:
                pins[cell].setdefault(pin, match.group(1))
                continue
            if re.match(r"(ff|ff_bank|latch|latch_bank|statetable)\s*\(", text) or \
               re.match(r"clock_gating_integrated_cell\s*:", text):
                sequential.add(cell)
    return pins, sequential


def unit_of(name):
    match = re.match(r"\\?(u_[A-Za-z0-9_]+)\.", name)
    return match.group(1) if match else "top"


def clean(name):
    return name.strip().lstrip("\\")


def main():
    parser = argparse.ArgumentParser(description="List the deepest register-to-register stages.")
    parser.add_argument("netlist")
    parser.add_argument("--tech", required=True, help="make include of the technology set-up")
    parser.add_argument("--count", type=int, default=20, help="stages to list")
    parser.add_argument("--max-levels", type=int, help="fail if a stage is deeper than this")
    parser.add_argument("--out", help="also write the table to this file")
    args = parser.parse_args()

    libs = []
    try:
        for line in Path(args.tech).read_text().splitlines():
            key, _, value = line.partition(":=")
            if key.strip() in ("LIB_SLOW", "MACRO_LIB"):
                libs += value.split()
        pins, sequential = read_liberty(libs)
        text = Path(args.netlist).read_text()
    except OSError as error:
        print(f"logic_depth: {error}", file=sys.stderr)
        return 2
    if not pins:
        print("logic_depth: no Liberty cells read", file=sys.stderr)
        return 2

    cells = []                      # (master, name, inputs, outputs)
    driver = {}                     # net -> cell index
    unknown = set()
    for master, name, body in INSTANCE.findall(text):
        if master not in pins:
            unknown.add(master)
            continue
        inputs, outputs = [], []
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            direction = pins[master].get(pin)
            if direction == "output":
                outputs.append(net)
            elif direction == "input":
                inputs.append((pin, net))
        index = len(cells)
        cells.append((master, clean(name), inputs, outputs))
        for net in outputs:
            driver[net] = index
    if unknown:
        print(f"logic_depth: cells without a Liberty view: {' '.join(sorted(unknown))}", file=sys.stderr)
        return 2
    if not cells:
        print("logic_depth: no cell instances read", file=sys.stderr)
        return 2

    # Longest path by memoized depth-first search over the combinational
    # cells. depth[i] is the number of cells from a start point through cell
    # i; start[i] names where that path begins.
    is_state = [master in sequential or master.startswith("sky130_sram") for master, *_ in cells]
    depth = [None] * len(cells)
    start = [None] * len(cells)
    sys.setrecursionlimit(100000)

    def source_of(net):
        """Depth and start point that a net carries."""
        index = driver.get(net)
        if index is None:
            return 0, f"port or constant {clean(net)}"
        if is_state[index]:
            return 0, cells[index][1]
        return visit(index)

    def visit(index):
        if depth[index] is not None:
            if depth[index] < 0:
                raise RuntimeError(f"combinational loop through {cells[index][1]}")
            return depth[index], start[index]
        depth[index] = -1
        best, origin = 0, "constant"
        for _, net in cells[index][2]:
            level, name = source_of(net)
            if level > best or origin == "constant":
                best, origin = level, name
        depth[index] = best + 1
        start[index] = origin
        return depth[index], start[index]

    clock_pins = {"CLK", "CLK_N", "GATE", "GATE_N", "clk0", "clk1"}
    stages = []
    try:
        for index, (master, name, inputs, _) in enumerate(cells):
            if not is_state[index]:
                continue
            best = None
            for pin, net in inputs:
                if pin in clock_pins or pin.startswith("clk"):
                    continue
                level, origin = source_of(net)
                if best is None or level > best[0]:
                    best = (level, origin, pin)
            if best and best[0] > 0:
                stages.append((best[0], unit_of(name), best[1], f"{name}/{best[2]}"))
    except RuntimeError as error:
        print(f"logic_depth: {error}", file=sys.stderr)
        return 2

    stages.sort(key=lambda row: (-row[0], row[3]))
    # One row per end register: the deepest bit of each stage is what counts
    lines = [f"{'levels':>6}  {'unit':<20}  {'start':<60}  end"]
    for level, unit, origin, end in stages[:args.count]:
        lines.append(f"{level:>6}  {unit:<20}  {origin:<60}  {end}")
    lines.append(f"{len(stages)} register and macro inputs read; deepest {stages[0][0] if stages else 0} levels")
    report = "\n".join(lines)
    print(report)
    if args.out:
        Path(args.out).write_text(report + "\n")
    if args.max_levels is not None and stages and stages[0][0] > args.max_levels:
        print(f"logic_depth: FAIL: {sum(1 for s in stages if s[0] > args.max_levels)} stages over "
              f"{args.max_levels} levels")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
