#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power table by class and unit
# ============================================================================

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ("internal", "switching", "leakage", "total")

# A row's total may differ from the sum of its parts by this fraction, because
# the table carries single-precision sums
ROW_TOLERANCE = 1e-5

CLASSES = [
    ("macros", "Macros"),
    ("clock_buffers", "Clock buffers"),
    ("clock_gates", "Clock gates"),
    ("flops", "Flops"),
    ("hold_buffers", "Hold buffers"),
    ("repair_buffers", "Repair buffers"),
    ("combinational", "Combinational"),
    ("physical", "Physical"),
]

# ----------------------------------------------------------------------------
# Cell name rules
# ----------------------------------------------------------------------------
MACRO = re.compile(r"sky130_sram_\w+$")
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap|diode|fakediode)_\d+$")
GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
FLOP = re.compile(r"sky130_fd_sc_hd__(s?e?df|dl[rx])\w*_\d+$")
DELAY = re.compile(r"sky130_fd_sc_hd__(dlygate|dlymetal|clkdlybuf)\w*_\d+$")
SYNTHESIS_NAME = re.compile(r"_\d+_")
HOLD_NAME = re.compile(r"hold\d+")


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the {what} {path}: {error}")


# ----------------------------------------------------------------------------
# Power table
# ----------------------------------------------------------------------------
def read_table(path):
    lines = read_text(path, "power table").split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    if header != COLUMNS:
        missing = [name for name in COLUMNS if name not in header]
        detail = f"missing {', '.join(missing)}" if missing else f"expected {' '.join(COLUMNS)}"
        fail(f"{path}: header is {' '.join(header)}, {detail}")

    rows = {}
    sums = dict.fromkeys(PARTS, 0.0)
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
            fail(f"{path} line {number}: unparsed line {line!r}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path} line {number}: unparsed line {line!r}")
        if not all(math.isfinite(value) for value in values):
            fail(f"{path} line {number}: unparsed line {line!r}")
        internal, switching, leakage, total = values
        parts = internal + switching + leakage
        if abs(total - parts) > ROW_TOLERANCE * max(abs(total), abs(parts)) + 1e-18:
            fail(f"{path} line {number}: total_w {total:.6e} of {fields[0]} is not the sum "
                 f"of its parts, {parts:.6e}")
        if fields[0] in rows:
            fail(f"{path} line {number}: instance {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], dict(zip(PARTS, values)))
        for part, value in zip(PARTS, values):
            sums[part] += value
    if not rows:
        fail(f"{path} holds no instances")
    return rows, sums


# ----------------------------------------------------------------------------
# Liberty: pin directions, clock pins, state and buffer functions
# ----------------------------------------------------------------------------
LIB_GROUP = re.compile(r'\s*(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)')
LIB_ATTRIBUTE = re.compile(r'\s*(direction|clock|function)\s*:\s*"?([^";]*)"?\s*;')
LIB_STATE = re.compile(r"\s*(ff|ff_bank|latch|latch_bank|statetable)\s*\(")
LIB_GATING = re.compile(r"\s*clock_gating_integrated_cell\s*:")


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in read_text(path, "Liberty file").splitlines():
            group = LIB_GROUP.match(line)
            if group:
                kind, name = group.groups()
                if kind == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "state": False, "gating": False})
                    pin = None
                elif cell is not None:
                    pin = cell["pins"].setdefault(name, {"direction": None, "clock": False, "function": None})
                continue
            if cell is None:
                continue
            if LIB_STATE.match(line):
                cell["state"] = True
            elif LIB_GATING.match(line):
                cell["gating"] = True
            attribute = LIB_ATTRIBUTE.match(line)
            if attribute and pin is not None:
                key, value = attribute.group(1), attribute.group(2).strip()
                if key == "clock":
                    pin["clock"] = pin["clock"] or value == "true"
                elif pin[key] is None:
                    pin[key] = value
    return cells


def buffer_kind(cell):
    """'buffer' or 'inverter' for a one-input cell that copies its input, else None."""
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell["state"]:
        return None
    function = (outputs[0]["function"] or "").replace(" ", "").strip("()")
    if function == inputs[0]:
        return "buffer"
    if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        return "inverter"
    return None


# ----------------------------------------------------------------------------
# Flat Verilog netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"(//[^\n]*|/\*.*?\*/)|(\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
                   r"|\d+|[^\s\w\\])|(\S)", re.S)
CONSTANT = re.compile(r"(\d+)'")


class NetlistReader:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path, "netlist")
        self.tokens = []
        self.positions = []
        for match in TOKEN.finditer(self.text):
            if match.group(3):
                self.fail_at(match.start(), f"unexpected character {match.group(3)!r}")
            if match.group(2):
                self.tokens.append(match.group(2))
                self.positions.append(match.start())
        self.index = 0

    def fail_at(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        fail(f"{self.path} line {line}: {message}")

    def fail(self, message):
        index = min(self.index, len(self.positions) - 1)
        self.fail_at(self.positions[index] if index >= 0 else 0, message)

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def next(self):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        self.index += 1
        return token

    def expect(self, token):
        if self.next() != token:
            self.index -= 1
            self.fail(f"expected {token!r}, found {self.peek()!r}")

    def name(self):
        token = self.next()
        if not (token[0].isalpha() or token[0] in "_\\"):
            self.index -= 1
            self.fail(f"expected a name, found {token!r}")
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.next()
        if not token.isdigit():
            self.index -= 1
            self.fail(f"expected a number, found {token!r}")
        return int(token)


def bit_range(reader):
    reader.expect("[")
    first = reader.number()
    last = first
    if reader.peek() == ":":
        reader.next()
        last = reader.number()
    reader.expect("]")
    step = 1 if last >= first else -1
    return list(range(first, last + step, step))


def expression(reader, vectors):
    """The nets of a connection or assignment, bit by bit, None for a constant bit."""
    token = reader.peek()
    if token == "{":
        reader.next()
        bits = expression(reader, vectors)
        while reader.peek() == ",":
            reader.next()
            bits += expression(reader, vectors)
        reader.expect("}")
        return bits
    constant = CONSTANT.match(token or "")
    if constant:
        reader.next()
        return [None] * int(constant.group(1))
    name = reader.name()
    if reader.peek() == "[":
        return [f"{name}[{bit}]" for bit in bit_range(reader)]
    return vectors.get(name, [name])


def read_netlist(path):
    reader = NetlistReader(path)
    ports = {}
    vectors = {}
    cells = {}
    alias = {}

    reader.expect("module")
    reader.name()
    if reader.peek() == "(":
        reader.next()
        while reader.peek() != ")":
            reader.name()
            if reader.peek() == ",":
                reader.next()
        reader.next()
    reader.expect(";")

    while True:
        keyword = reader.peek()
        if keyword is None:
            reader.fail("no endmodule")
        if keyword == "endmodule":
            reader.next()
            break
        if keyword == "module":
            reader.fail("a second module; the netlist must be flat")

        # Declarations
        if keyword in ("input", "output", "inout", "wire", "supply0", "supply1"):
            reader.next()
            bits = bit_range(reader) if reader.peek() == "[" else None
            while True:
                name = reader.name()
                if bits is not None:
                    vectors[name] = [f"{name}[{bit}]" for bit in bits]
                if keyword in ("input", "output", "inout"):
                    for net in vectors.get(name, [name]):
                        ports[net] = keyword
                if reader.peek() != ",":
                    break
                reader.next()
            reader.expect(";")
            continue

        # Assignments join two nets into one
        if keyword == "assign":
            reader.next()
            left = expression(reader, vectors)
            reader.expect("=")
            right = expression(reader, vectors)
            reader.expect(";")
            if len(left) != len(right):
                reader.fail("assignment of unequal widths")
            for target, source in zip(left, right):
                if target is not None and source is not None:
                    alias[target] = source
            continue

        # Cell instances, connected by name only
        master = reader.name()
        instance = reader.name()
        reader.expect("(")
        pins = []
        while reader.peek() != ")":
            if reader.peek() != ".":
                reader.fail(f"{instance}: connection by position or an unknown statement")
            reader.next()
            pin = reader.name()
            reader.expect("(")
            nets = [] if reader.peek() == ")" else expression(reader, vectors)
            reader.expect(")")
            pins.append((pin, nets))
            if reader.peek() == ",":
                reader.next()
        reader.next()
        reader.expect(";")
        if instance in cells:
            reader.fail(f"instance {instance} appears twice")
        cells[instance] = (master, pins)

    if reader.peek() is not None:
        reader.fail("text after endmodule")

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    return ports, cells, resolve


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
def connect(cells, libraries, resolve):
    drivers = {}
    loads = defaultdict(list)
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for instance, (master, pins) in cells.items():
        library = libraries.get(master)
        for pin, nets in pins:
            direction = None
            if library is not None:
                entry = library["pins"].get(pin)
                direction = entry["direction"] if entry else None
                if direction is None:
                    fail(f"{instance} ({master}): pin {pin} has no direction in the Liberty files")
            for net in nets:
                if net is None:
                    continue
                net = resolve(net)
                if direction == "output":
                    if net in drivers:
                        fail(f"net {net} has two drivers, {drivers[net]} and {instance}")
                    drivers[net] = instance
                    outputs[instance].append(net)
                elif direction is not None:
                    loads[net].append((instance, pin))
                    inputs[instance].append(net)
    return drivers, loads, outputs, inputs


def gather(starts, neighbours, fixed, walkable):
    """Union of the fixed masks reached from each start through walkable cells."""
    memo = {}
    for start in starts:
        if start in memo:
            continue
        memo[start] = None
        masks = {start: 0}
        stack = [(start, iter(neighbours(start)))]
        while stack:
            cell, pending = stack[-1]
            for other in pending:
                if other in fixed:
                    masks[cell] |= fixed[other]
                elif other in memo:
                    # A cell still on the stack closes a loop and adds nothing
                    if memo[other] is not None:
                        masks[cell] |= memo[other]
                elif other in walkable:
                    memo[other] = None
                    masks[other] = 0
                    stack.append((other, iter(neighbours(other))))
                    break
            else:
                stack.pop()
                memo[cell] = masks.pop(cell)
                if stack:
                    masks[stack[-1][0]] |= memo[cell]
    return memo


# ----------------------------------------------------------------------------
# Table against netlist
# ----------------------------------------------------------------------------
def check_instances(rows, cells, libraries):
    mismatched = [name for name, (master, _) in cells.items() if name in rows and rows[name][0] != master]
    if mismatched:
        name = mismatched[0]
        fail(f"{len(mismatched)} instances have another cell in the table, such as {name} "
             f"({cells[name][0]} in the netlist, {rows[name][0]} in the table)")

    # Physical cells may be missing from either side: the netlist leaves out
    # fill, and their power is about zero
    lacking = sorted(name for name, (master, _) in cells.items()
                     if name not in rows and not PHYSICAL.match(master))
    if lacking:
        fail(f"{len(lacking)} instances of the netlist are not in the table, such as {', '.join(lacking[:5])}")
    unplaced = sorted(name for name, (master, _) in rows.items()
                      if name not in cells and not PHYSICAL.match(master))
    if unplaced:
        fail(f"{len(unplaced)} instances of the table are not in the netlist, such as {', '.join(unplaced[:5])}")
    unknown = sorted({master for master, _ in cells.values()
                      if master not in libraries and not PHYSICAL.match(master)})
    if unknown:
        more = f" and {len(unknown) - 5} more" if len(unknown) > 5 else ""
        fail(f"no Liberty cell for {', '.join(unknown[:5])}{more}")


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
def classify(cells, libraries):
    """Class of each instance by its cell, with buffers and inverters left as 'buffer'."""
    kind = {}
    for instance, (master, _) in cells.items():
        library = libraries.get(master)
        if MACRO.match(master):
            # Macros: the SRAMs
            kind[instance] = "macros"
        elif PHYSICAL.match(master):
            # Physical cells: fill, tap, decap and diodes
            kind[instance] = "physical"
        elif GATE.match(master):
            # Clock gates: dlclkp and sdlclkp
            if not library["gating"]:
                fail(f"{master} is named as a clock gate but is not one in its Liberty view")
            kind[instance] = "clock_gates"
        elif FLOP.match(master):
            # Flops and latches: df, sdf, edf, sedf, dlr and dlx
            if not library["state"]:
                fail(f"{master} is named as a flop but holds no state in its Liberty view")
            kind[instance] = "flops"
        elif library["state"] or library["gating"]:
            fail(f"{master} holds state but no class rule covers it")
        elif buffer_kind(library):
            kind[instance] = "buffer"
        else:
            # Combinational: every other cell, synthesized or rebuilt by repair
            kind[instance] = "combinational"
    return kind


def clock_network(roots, cells, libraries, kind, loads, outputs):
    """Buffers, inverters and gates from the clock ports to the clock pins."""
    clock_cells = set()
    visited = set()
    pending = list(roots)
    data_pins = 0
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for instance, pin in loads[net]:
            if kind[instance] == "physical":
                continue
            clock_pin = libraries[cells[instance][0]]["pins"][pin]["clock"]
            if (clock_pin and kind[instance] == "clock_gates") or kind[instance] == "buffer":
                clock_cells.add(instance)
                pending += outputs[instance]
            elif not clock_pin:
                data_pins += 1
    return clock_cells, data_pins


def classify_buffers(cells, kind, clock_cells):
    for instance, (master, _) in cells.items():
        if kind[instance] != "buffer":
            continue
        if instance in clock_cells:
            # Clock buffers: on the clock network, whatever their name
            kind[instance] = "clock_buffers"
        elif DELAY.match(master) or HOLD_NAME.fullmatch(instance):
            # Hold buffers: delay cells on data nets, and what hold repair named hold*
            kind[instance] = "hold_buffers"
        elif SYNTHESIS_NAME.fullmatch(instance) or "." in instance:
            # Buffers and inverters of synthesis belong to the logic
            kind[instance] = "combinational"
        else:
            # Repair buffers: every other buffer on a data net came from the layout
            kind[instance] = "repair_buffers"


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
def attribute_units(rows, cells, kind, clock_cells, drivers, loads, outputs, inputs):
    """Unit of each instance of the table, and how it was found."""
    unit_names = sorted({instance.split(".", 1)[0] for instance in cells if "." in instance})
    bit = {unit: 1 << index for index, unit in enumerate(unit_names)}
    named = {instance: bit[instance.split(".", 1)[0]] for instance in cells if "." in instance}

    def decide(mask):
        if mask == 0:
            return None
        if mask & (mask - 1):
            return "shared"
        return unit_names[mask.bit_length() - 1]

    # Clock cells: the units of the sinks below them
    def clock_loads(instance):
        return [load for net in outputs[instance] for load, _ in loads[net] if kind[load] != "physical"]

    sink_units = {instance: mask for instance, mask in named.items()
                  if instance not in clock_cells or kind[instance] == "clock_gates"}
    flat_clock = [instance for instance in clock_cells if instance not in named]
    sinks = gather(flat_clock, clock_loads, sink_units, clock_cells)

    # Data cells: the units of the named cells that read them, else of those
    # that drive them, through other flat cells
    fixed = dict(named)
    for instance in flat_clock:
        if decide(sinks[instance]) not in (None, "shared"):
            fixed[instance] = sinks[instance]
    walkable = {instance for instance in cells
                if instance not in fixed and instance not in clock_cells
                and kind[instance] not in ("physical", "flops", "macros", "clock_gates")}

    def readers(instance):
        return [load for net in outputs[instance] for load, _ in loads[net]]

    def sources(instance):
        return [drivers[net] for net in inputs[instance] if net in drivers]

    read_by = gather(sorted(walkable), readers, fixed, walkable)
    driven_by = gather(sorted(walkable), sources, fixed, walkable)

    unit = {}
    method = {}
    for instance in rows:
        if kind[instance] == "physical":
            unit[instance] = instance.split(".", 1)[0] if "." in instance else "top"
            method[instance] = "physical cells, not attributed"
            continue
        if instance in named:
            unit[instance] = instance.split(".", 1)[0]
            method[instance] = "instance name"
            continue
        if instance in clock_cells:
            choice = decide(sinks[instance])
            found = "clock sinks"
        elif instance in walkable:
            choice = decide(read_by[instance])
            found = "readers"
            if choice in (None, "shared"):
                source = decide(driven_by[instance])
                if source not in (None, "shared"):
                    choice = source
                    found = "drivers"
                elif choice is None:
                    choice = source
        else:
            choice = None
        unit[instance] = choice or "top"
        method[instance] = unit[instance] if unit[instance] in ("shared", "top") else found
    return unit, method


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def rst_table(caption, headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])]
        cells += [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return ("   " + "  ".join(cells)).rstrip()

    text = [f".. table:: {caption}", "", rule, line(headers), rule]
    text += [line(row) for row in rows]
    text += [rule, ""]
    return "\n".join(text)


def milliwatts(value):
    return f"{1e3 * value:.3f}"


def report(rows, sums, kind, unit, method, sources, data_pins):
    by_class = {name: dict.fromkeys(PARTS, 0.0) for name, _ in CLASSES}
    counts = defaultdict(int)
    by_unit = defaultdict(lambda: defaultdict(float))
    by_method = defaultdict(lambda: [0, 0.0])
    for instance, (_, values) in rows.items():
        name = kind[instance]
        counts[name] += 1
        for part in PARTS:
            by_class[name][part] += values[part]
        by_unit[unit[instance]][name] += values["total"]
        by_method[method[instance]][0] += 1
        by_method[method[instance]][1] += values["total"]

    # Every row in exactly one class
    for part in PARTS:
        classed = sum(by_class[name][part] for name, _ in CLASSES)
        if abs(classed - sums[part]) > 1e-9 * max(abs(sums[part]), 1e-12):
            fail(f"{part} power by class is {classed:.9e} W, the table sums to {sums[part]:.9e} W")
    if sum(counts.values()) != len(rows):
        fail(f"{sum(counts.values())} instances classified of {len(rows)} in the table")
    total = sums["total"]
    if total <= 0.0:
        fail(f"total power of the table is {total:.3e} W")

    # By class
    class_rows = []
    for name, title in CLASSES:
        figures = by_class[name]
        class_rows.append([title, counts[name]] + [milliwatts(figures[part]) for part in PARTS]
                          + [f"{100.0 * figures['total'] / total:.1f}%"])
    class_rows.append(["Total", len(rows)] + [milliwatts(sums[part]) for part in PARTS] + ["100.0%"])
    text = [f".. Written by scripts/power_breakdown.py from {sources}", ""]
    text.append("The table below splits the power of every instance of the sign-off table by class.")
    text.append("")
    text.append(rst_table("Power by class",
                          ["Class", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share"],
                          class_rows))

    # By unit and class
    def order(name):
        return (name in ("shared", "top"), -sum(by_unit[name].values()), name)

    unit_rows = []
    for name in sorted(by_unit, key=order):
        unit_rows.append([name] + [milliwatts(by_unit[name][key]) for key, _ in CLASSES]
                         + [milliwatts(sum(by_unit[name].values()))])
    unit_rows.append(["Total"] + [milliwatts(by_class[key]["total"]) for key, _ in CLASSES] + [milliwatts(total)])
    text.append("The total power of each class is split by unit below, in mW.")
    text.append("")
    text.append(rst_table("Power by unit and class", ["Unit"] + [title for _, title in CLASSES] + ["Total"],
                          unit_rows))

    # Attribution
    method_names = ["instance name", "clock sinks", "readers", "drivers", "shared", "top",
                    "physical cells, not attributed"]
    method_rows = [[name, by_method[name][0], milliwatts(by_method[name][1])] for name in method_names]
    method_rows.append(["Total", len(rows), milliwatts(total)])
    text.append("A cell with a flat name takes the unit of the clock sinks below it, of the named cells")
    text.append("that read it, or else of those that drive it, as counted below.")
    text.append("")
    text.append(rst_table("Unit attribution", ["Unit taken from", "Cells", "Total mW"], method_rows))

    # Totals
    text.append("Macros are counted with the power of their own Liberty views. Sign-off's power_mw adds")
    text.append("the allowance for each macro that its [power] limits give, which these totals leave out.")
    text.append("")
    text.append(rst_table("Totals", ["Figure", "mW"],
                          [["macro_mw", milliwatts(by_class["macros"]["total"])],
                           ["total_mw", milliwatts(total)],
                           ["logic_power_mw", milliwatts(total - by_class["macros"]["total"])]]))
    if data_pins:
        text.append(f"Note that the clock nets reach {data_pins} pins that are not clock pins.")
        text.append("")
    return "\n".join(text)


def write_csv(path, rows, kind, unit):
    sums = defaultdict(lambda: [0] + [0.0] * len(PARTS))
    for instance, (_, values) in rows.items():
        entry = sums[(kind[instance], unit[instance])]
        entry[0] += 1
        for index, part in enumerate(PARTS, start=1):
            entry[index] += values[part]
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["class", "unit", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
        for (name, owner), entry in sorted(sums.items()):
            writer.writerow([name, owner, entry[0]] + [f"{1e3 * value:.6f}" for value in entry[1:]])


def main():
    parser = argparse.ArgumentParser(description="Split sign-off's per-instance power by class and unit.")
    parser.add_argument("table", help="per-instance power table of sign-off (tab-separated)")
    parser.add_argument("netlist", help="routed flat Verilog netlist")
    parser.add_argument("--tech", help="make include of the technology set-up, for its Liberty files")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file for pin directions")
    parser.add_argument("--clock", action="append", default=[], help="clock port, at least one")
    parser.add_argument("--out", help="also write the tables to this file")
    parser.add_argument("--csv", help="write class, unit and figures to this CSV file")
    args = parser.parse_args()

    if not args.clock:
        fail("no --clock port given")
    libs = list(args.lib)
    if args.tech:
        for line in read_text(args.tech, "technology set-up").splitlines():
            key, _, value = line.partition(":=")
            if key.strip() in ("LIB_TYPICAL", "MACRO_LIB"):
                libs += value.split()
    if not libs:
        fail("no Liberty files given (--tech or --lib)")

    rows, sums = read_table(args.table)
    libraries = read_liberty(libs)
    ports, cells, resolve = read_netlist(args.netlist)
    check_instances(rows, cells, libraries)
    drivers, loads, outputs, inputs = connect(cells, libraries, resolve)

    # Classes
    kind = classify(cells, libraries)
    for port in args.clock:
        if ports.get(port) != "input":
            fail(f"clock {port} is not an input port of {args.netlist}")
        if not loads.get(resolve(port)):
            fail(f"clock port {port} drives nothing")
    roots = [resolve(port) for port in args.clock]
    clock_cells, data_pins = clock_network(roots, cells, libraries, kind, loads, outputs)
    classify_buffers(cells, kind, clock_cells)
    for instance in rows:
        if instance not in cells:
            kind[instance] = "physical"

    # Units and report
    unit, method = attribute_units(rows, cells, kind, clock_cells, drivers, loads, outputs, inputs)
    text = report(rows, sums, kind, unit, method, f"{args.table} and {args.netlist}", data_pins)
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    if args.csv:
        write_csv(args.csv, rows, kind, unit)


if __name__ == "__main__":
    main()
