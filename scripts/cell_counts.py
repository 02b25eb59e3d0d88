#!/usr/bin/env python3
# ============================================================================
# cell_counts.py : cells and area of a flat netlist by unit
# ============================================================================

import argparse
import re
from collections import Counter, defaultdict, deque
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
CELL_START = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
CELL_AREA = re.compile(r"^\s*area\s*:\s*([\d.]+)")


def unit_of(name):
    match = re.match(r"\\?(u_[A-Za-z0-9_]+)\.", name)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description="Count cells of a flat netlist by unit.")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[], help="Liberty files for the areas")
    parser.add_argument("--tech", help="make include of the technology set-up, for its Liberty files")
    args = parser.parse_args()

    if args.tech:
        for line in Path(args.tech).read_text().splitlines():
            key, _, value = line.partition(":=")
            if key.strip() in ("LIB_SLOW", "MACRO_LIB"):
                args.lib += value.split()

    area = {}
    for lib in args.lib:
        cell = None
        for line in Path(lib).read_text().splitlines():
            start = CELL_START.match(line)
            if start:
                cell = start.group(1)
                continue
            size = CELL_AREA.match(line)
            if size and cell and cell not in area:
                area[cell] = float(size.group(1))

    cells = []
    drivers = {}
    loads = defaultdict(list)
    for master, name, body in INSTANCE.findall(Path(args.netlist).read_text()):
        index = len(cells)
        cells.append((master, name))
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if pin in OUTPUT_PINS:
                drivers.setdefault(net, index)
            else:
                loads[net].append(index)

    outputs = defaultdict(list)
    for net, index in drivers.items():
        outputs[index].append(net)

    # Cells that synthesis named keep their unit. A made-up cell belongs to
    # the unit that its nearest named reader lies in.
    owner = [unit_of(name) for _, name in cells]
    queue = deque(index for index, unit in enumerate(owner) if unit)
    readers_of = defaultdict(list)
    for net, readers in loads.items():
        if net in drivers:
            for reader in readers:
                readers_of[reader].append(drivers[net])
    while queue:
        index = queue.popleft()
        for source in readers_of[index]:
            if owner[source] is None:
                owner[source] = owner[index]
                queue.append(source)

    counts = Counter()
    areas = Counter()
    for (master, _), unit in zip(cells, owner):
        unit = unit or "top"
        counts[unit] += 1
        areas[unit] += area.get(master, 0.0)

    width = max(len(unit) for unit in counts)
    print(f"{'unit':<{width}}  {'cells':>7}  {'area_um2':>11}")
    for unit in sorted(counts, key=lambda name: -counts[name]):
        print(f"{unit:<{width}}  {counts[unit]:>7}  {areas[unit]:>11.1f}")
    print(f"{'total':<{width}}  {sum(counts.values()):>7}  {sum(areas.values()):>11.1f}")


if __name__ == "__main__":
    main()
