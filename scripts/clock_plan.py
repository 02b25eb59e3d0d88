#!/usr/bin/env python3
# ============================================================================
# clock_plan.py : sketch of the free-running clock tree over the floorplan
# ============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict

TREE_CELL = re.compile(r"sky130_fd_sc_hd__(clkbuf|clkinv|buf|inv|clkdlybuf4s\d+)_\d+$")
GATE_CELL = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
MACRO_CELL = re.compile(r"sky130_sram_")
OUTPUT_PINS = {"X", "Y", "GCLK"}


def fail(message):
    print(f"clock_plan: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    """Die, pins, components and nets of a DEF, in um."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        fail(f"{path}: no COMPONENTS section")
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        if place:
            cells[name.replace("\\", "")] = (master, int(place.group(1)) / scale, int(place.group(2)) / scale)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section is None:
        fail(f"{path}: no PINS section")
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section.group(1), re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        if place:
            pins[match.group(1)] = (int(place.group(1)) / scale, int(place.group(2)) / scale)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section is None:
        fail(f"{path}: no NETS section")
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1), re.M | re.S):
        body = match.group(2).split("+ ROUTED")[0]
        nets[match.group(1).replace("\\", "")] = [
            (cell.replace("\\", ""), pin) for cell, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
    return die, pins, cells, nets


def tree(cells, nets, port):
    """Edges of the free-running tree from a port, and the sinks that it reaches."""
    loads_of = {}
    for name, members in nets.items():
        for cell, pin in members:
            if cell != "PIN" and pin in OUTPUT_PINS:
                loads_of[(cell, pin)] = name
    root = next((name for name, members in nets.items() if ("PIN", port) in members), None)
    if root is None:
        fail(f"no net on the port {port}")

    edges = []
    gates = []
    macros = set()
    free_flops = 0
    queue = [(root, None, 0)]
    while queue:
        net, driver, level = queue.pop()
        for cell, pin in nets[net]:
            if cell == "PIN" or pin in OUTPUT_PINS or cell not in cells:
                continue
            master = cells[cell][0]
            edges.append((driver, cell, level))
            if TREE_CELL.search(master):
                output = loads_of.get((cell, "X")) or loads_of.get((cell, "Y"))
                if output:
                    queue.append((output, cell, level + 1))
            elif GATE_CELL.search(master):
                gates.append(cell)
            elif MACRO_CELL.match(master):
                macros.add(cell)
            else:
                free_flops += 1
    return edges, gates, macros, free_flops, loads_of


def behind(gate, cells, nets, loads_of):
    """Registers behind a gate, through its branch."""
    count = 0
    queue = [loads_of.get((gate, "GCLK"))]
    while queue:
        net = queue.pop()
        if net is None:
            continue
        for cell, pin in nets[net]:
            if cell == "PIN" or pin in OUTPUT_PINS or cell not in cells:
                continue
            if TREE_CELL.search(cells[cell][0]):
                queue.append(loads_of.get((cell, "X")) or loads_of.get((cell, "Y")))
            else:
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF with the clock tree")
    parser.add_argument("--port", default="clk")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros, for their sizes")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True, help="SVG to write")
    args = parser.parse_args()

    die, pins, cells, nets = read_def(args.def_file)
    sizes = {}
    for path in args.lef:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    if args.port not in pins:
        fail(f"no pin {args.port}")
    edges, gates, macros, free_flops, loads_of = tree(cells, nets, args.port)
    if not gates:
        fail(f"the tree of {args.port} reaches no clock gate")

    width = 1000.0
    scale = width / (die[2] - die[0])
    height = (die[3] - die[1]) * scale

    def at(x, y):
        return (x - die[0]) * scale, height - (y - die[1]) * scale

    def place(cell):
        if cell is None:
            return at(*pins[args.port])
        return at(cells[cell][1], cells[cell][2])

    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + 56:.0f}" '
             f'font-family="DejaVu Sans, sans-serif" font-size="12">',
             f"<!-- Written by scripts/clock_plan.py from {args.def_file} -->",
             f'<rect x="0" y="0" width="{width:.0f}" height="{height:.0f}" fill="white" stroke="black"/>']
    for name, (master, x, y) in sorted(cells.items()):
        if MACRO_CELL.match(master):
            if master not in sizes:
                fail(f"no LEF gives the size of {master}")
            size = sizes[master]
            left, top = at(x, y + size[1])
            lines.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{size[0] * scale:.1f}" '
                         f'height="{size[1] * scale:.1f}" fill="#d8d8d8" stroke="#909090"/>')
    depth = max(level for _, _, level in edges) or 1
    for driver, cell, level in edges:
        x1, y1 = place(driver)
        x2, y2 = place(cell)
        shade = int(200 * level / depth)
        lines.append(f'<line x1="{x1:.1f}" y1="{y1:.1f}" x2="{x2:.1f}" y2="{y2:.1f}" '
                     f'stroke="rgb({shade},{shade},255)" stroke-width="1.2"/>')
    for gate in gates:
        x, y = place(gate)
        radius = 1.5 + math.sqrt(behind(gate, cells, nets, loads_of)) * 0.35
        lines.append(f'<circle cx="{x:.1f}" cy="{y:.1f}" r="{radius:.1f}" fill="#e06000" fill-opacity="0.6"/>')
    x, y = at(*pins[args.port])
    lines.append(f'<polygon points="{x - 8:.1f},{y:.1f} {x + 8:.1f},{y:.1f} {x:.1f},{y - 12:.1f}" fill="black"/>')
    captions = [f"{args.title} Pin {args.port} (triangle), free-running cells and wires (blue),",
                f"{len(gates)} clock gates (orange, area by the registers behind), macros (grey).",
                f"{len(edges)} connections, {len(macros)} macros, {free_flops} free-running flops, {depth + 1} levels."]
    for index, caption in enumerate(captions):
        lines.append(f'<text x="8" y="{height + 16 * (index + 1):.0f}">{caption.strip()}</text>')
    lines.append("</svg>")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"clock_plan: {len(gates)} gates, {len(macros)} macros, {free_flops} free flops, "
          f"{len(edges)} connections, written to {args.out}")


if __name__ == "__main__":
    main()
