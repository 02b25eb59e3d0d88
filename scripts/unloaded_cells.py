#!/usr/bin/env python3
# ============================================================================
# unloaded_cells.py : cells of a flat netlist that drive nothing
# ============================================================================
# A cell drives nothing when no output port depends on any of its outputs.
# Those without any reader are listed first, then those whose readers all
# drive nothing themselves.
#
# Exit status: 0 when every cell drives a reader, 1 when one does not, 2 when
# the inputs can't be read.

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+")
OUTPUT_DECL = re.compile(r"^\s*output\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)


def read_liberty(paths):
    """Output pins of each cell."""
    outputs = defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
            if match:
                cell = match.group(1)
                pin = None
                continue
            match = re.match(r'(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
            if match and cell:
                pin = re.sub(r"\[.*", "", match.group(1))
                continue
            match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
    return outputs


def connections(body):
    """Each pin of an instance with the nets of its expression."""
    position = 0
    while True:
        match = PIN.search(body, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            if body[index] == "\\":
                while not body[index].isspace():
                    index += 1
                continue
            if body[index] == "(":
                depth += 1
            elif body[index] == ")":
                depth -= 1
            index += 1
        expression = body[match.end():index - 1]
        nets = [re.sub(r"\s+", "", net) for net in NET.findall(expression) if "'" not in net]
        yield match.group(1), nets
        position = index


def plain(name):
    return name.lstrip("\\").strip()


def unit_of(name):
    match = re.match(r"\\?(u_[A-Za-z0-9_]+)\.", name)
    return match.group(1) if match else "top"


def vector_of(net):
    """The named vector that a net belongs to, with the generate indexes as *."""
    name = re.sub(r"\[\d+\]$", "", plain(net))
    if re.fullmatch(r"_\d+_", name):
        return "unnamed nets"
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description="List the cells of a flat netlist that drive nothing.")
    parser.add_argument("netlist")
    parser.add_argument("--tech", required=True, help="make include of the technology set-up")
    parser.add_argument("--out", help="also write the list to this file")
    args = parser.parse_args()

    libraries = []
    try:
        for line in Path(args.tech).read_text().splitlines():
            key, _, value = line.partition(":=")
            if key.strip() in ("LIB_SLOW", "MACRO_LIB"):
                libraries += value.split()
        output_pins = read_liberty(libraries)
        text = Path(args.netlist).read_text()
    except OSError as error:
        print(f"unloaded_cells: {error}", file=sys.stderr)
        return 2

    # Ports that the block drives
    port_nets = set()
    for high, low, name in OUTPUT_DECL.findall(text):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                port_nets.add(f"{name}[{bit}]")
        else:
            port_nets.add(name)

    # Drivers and readers of every net
    cells = []
    driver = {}
    inputs = defaultdict(list)
    readers = defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        if master not in output_pins:
            print(f"unloaded_cells: {args.netlist}: no Liberty cell {master}", file=sys.stderr)
            return 2
        index = len(cells)
        outputs = []
        for pin, nets in connections(body):
            if pin in output_pins[master]:
                outputs += nets
                for net in nets:
                    driver[net] = index
            else:
                inputs[index] += nets
                for net in nets:
                    readers[net].append(index)
        cells.append((master, name, outputs))

    # Live cells, back from the output ports
    live = set()
    queue = [driver[net] for net in port_nets if net in driver]
    while queue:
        index = queue.pop()
        if index in live:
            continue
        live.add(index)
        queue += [driver[net] for net in inputs[index] if net in driver]

    unloaded = []
    for index, (master, name, outputs) in enumerate(cells):
        if outputs and index not in live:
            read = any(readers[net] or net in port_nets for net in outputs)
            units = [unit_of(net) for net in outputs + inputs[index]]
            unit = next((unit for unit in units if unit != "top"), "top")
            unloaded.append((read, unit, name, master, outputs[0]))
    unloaded.sort()

    lines = [f"{'cell':<12} {'master':<28} {'readers':<9} net"]
    for read, unit, name, master, net in unloaded:
        lines.append(f"{plain(name):<12} {master:<28} {'unloaded' if read else 'none':<9} {plain(net)}")
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")

    without_reader = sum(1 for read, *_ in unloaded if not read)
    print(f"unloaded_cells: {args.netlist}: {len(cells)} cells, {len(unloaded)} drive nothing "
          f"({without_reader} without a reader, {len(unloaded) - without_reader} read only by those)")
    by_vector = Counter((unit, vector_of(net)) for _, unit, _, _, net in unloaded)
    for (unit, vector), count in sorted(by_vector.items()):
        print(f"  {count:5d}  {unit:<20} {vector}")
    return 1 if unloaded else 0


if __name__ == "__main__":
    sys.exit(main())
