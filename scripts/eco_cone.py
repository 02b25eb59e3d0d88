#!/usr/bin/env python3
# ============================================================================
# eco_cone.py : changed logic cone between two synthesized netlists
# ============================================================================
# Registers, macros and ports pair by name. Each register, macro or port
# input of the new netlist is simulated against its partner on random
# values of the shared sources, and an input that differs in any pattern is
# changed. The cells listed with --free (the revision tie cells) count as
# sources of their own, so every bit that reads them changes, whatever its
# value. The new netlist's fan-in of the changed inputs is copied, cut at
# sources and at every net whose structure (cell function and inputs, drive
# strength aside) equals a net of the old netlist whose driver is still in
# the layout, and with --match-function also at every net whose values on
# the random patterns equal such a net's, so that the new logic reuses the
# layout's own where synthesis has drawn the same function anew. Such an old
# net is taken only where the layout's net on the same driver pin has its
# values on the patterns too: the layout's repair can turn an inverter's
# input round (an inverter pair), so that the pin then carries the
# complement. The result is a Tcl data file for the layout's ECO script.
#
# With --carry REGISTER/PIN an input whose value is unchanged is rewired to
# the new netlist's fan-in all the same, cut only at sources and at nets of
# equal structure, never by function, so that the final netlist holds the new
# synthesis's own gates for it. It serves an input whose old and new logic an
# equivalence check can't decide against each other; the old gates that
# drove only that input are left in place without a load.
#
# Random simulation shows a change but cannot prove its absence, nor prove
# two nets equal. The final netlist's proofs against the patched RTL and the
# new synthesis settle both, and the records say so.
#
# Exit status: 0 when the cone was written, 1 when a changed input cannot be
# reached from paired sources, 2 when an input can't be read.

import argparse
import fnmatch
import hashlib
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT_DECL = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
PATTERN_BITS = 4096
# Cells that OR a new term, or the product of two nets (A1 and A2), onto a
# kept input (A, B1)
PATCH_CELL = "sky130_fd_sc_hd__or2_2"
PRODUCT_CELL = "sky130_fd_sc_hd__a21o_2"
# Least number of ones, and of zeros, in a net's values on the patterns for
# a match by function
MIN_ONES = 16
DENSITIES = (0.5, 0.0625, 0.9375, 0.25, 0.75, 0.125, 0.875, 0.5)


def clean(name):
    return name.strip().lstrip("\\").strip()


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        for line in Path(path).read_text().splitlines():
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
            if match:
                cell = match.group(1)
                cells[cell] = {"pins": {}, "functions": {}, "sequential": False}
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
            if match:
                pin = re.sub(r"\[.*", "", match.group(1))
                continue
            if re.match(r"pg_pin\s*\(", text):
                pin = None
                continue
            match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
            if match and pin:
                cells[cell]["pins"].setdefault(pin, match.group(1))
                continue
            match = re.match(r'function\s*:\s*"([^"]*)"', text)
            if match and pin:
                cells[cell]["functions"].setdefault(pin, match.group(1))
                continue
            if re.match(r"(ff|ff_bank|latch|latch_bank|statetable)\s*\(", text) or \
               re.match(r"clock_gating_integrated_cell\s*:", text):
                cells[cell]["sequential"] = True
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    if expression.strip() in ("1", "0"):
        return None, int(expression.strip())
    used = [name for name in inputs if re.search(rf"\b{name}\b", expression)]
    code = compile(expression, "<liberty>", "eval")
    return (code, used), None


def family(cell_type):
    return re.sub(r"_\d+$", "", cell_type)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path, cells, physical=False):
    text = Path(path).read_text()
    inputs, outputs = [], []
    for direction, msb, lsb, name in PORT_DECL.findall(text):
        name = clean(name)
        bits = [name] if msb == "" else [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
        (inputs if direction == "input" else outputs).extend(bits)
    instances = {}
    driver = {}
    loads = defaultdict(list)
    for cell_type, name, body in INSTANCE.findall(text):
        name = clean(name)
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(body)}
        if cell_type not in cells:
            # Taps and fill of a layout have no Liberty cell and no logic
            if physical:
                continue
            raise ValueError(f"{path}: no Liberty cell {cell_type}")
        instances[name] = (cell_type, pins)
        for pin, net in pins.items():
            if cells[cell_type]["pins"].get(pin) == "output":
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port in inputs:
        driver[port] = ("port", port)
    return {"inputs": inputs, "outputs": outputs, "instances": instances,
            "driver": driver, "loads": loads}


def is_source(netlist, cells, name, free):
    cell_type = netlist["instances"][name][0]
    return cells[cell_type]["sequential"] or cell_type not in COMBINATIONAL or \
        any(fnmatch.fnmatchcase(name, pattern) for pattern in free)


# ----------------------------------------------------------------------------
# Random simulation
# ----------------------------------------------------------------------------
def simulate(netlist, cells, free, seed_values):
    mask = (1 << PATTERN_BITS) - 1
    value = {}

    # Blocks of patterns at several densities of ones, so that decodes of
    # wide fields (a register address) are met too
    def source_value(key):
        if key not in seed_values:
            word = 0
            block = PATTERN_BITS // len(DENSITIES)
            for index, density in enumerate(DENSITIES):
                bits = 0
                for bit in range(block):
                    if random.random() < density:
                        bits |= 1 << bit
                word |= bits << (index * block)
            seed_values[key] = word
        return seed_values[key]

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in value:
                stack.pop()
                continue
            origin = netlist["driver"].get(current)
            if origin is None:
                value[current] = 0
                stack.pop()
                continue
            name, pin = origin
            if name == "port":
                value[current] = source_value(("port", pin))
                stack.pop()
                continue
            if is_source(netlist, cells, name, free):
                value[current] = source_value((name, pin))
                stack.pop()
                continue
            cell_type, pins = netlist["instances"][name]
            function = COMBINATIONAL[cell_type][pin]
            if function[0] is None:
                value[current] = mask if function[1] else 0
                stack.pop()
                continue
            code, used = function[0]
            missing = [pins[p] for p in used if pins.get(p) is not None and pins[p] not in value]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: value[pins[p]] if p in pins else 0 for p in used}
            value[current] = eval(code, {}, scope) & mask
            stack.pop()
        return value[net]

    return evaluate


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
def structure(netlist, cells, free):
    digest = {}

    def key_of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in digest:
                stack.pop()
                continue
            origin = netlist["driver"].get(current)
            if origin is None:
                digest[current] = "undriven:" + current
                stack.pop()
                continue
            name, pin = origin
            if name == "port" or is_source(netlist, cells, name, free):
                digest[current] = f"source:{name}/{pin}"
                stack.pop()
                continue
            cell_type, pins = netlist["instances"][name]
            inputs = sorted(p for p in pins if cells[cell_type]["pins"].get(p) != "output")
            missing = [pins[p] for p in inputs if pins[p] not in digest]
            if missing:
                stack.extend(missing)
                continue
            text = family(cell_type) + "/" + pin + "(" + ",".join(f"{p}={digest[pins[p]]}" for p in inputs) + ")"
            digest[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return digest[net]

    return key_of


def free_readers(netlist, cells, free):
    """Nets whose combinational fan-in holds a free cell."""
    reached = set()
    stack = []
    for name, (cell_type, pins) in netlist["instances"].items():
        if any(fnmatch.fnmatchcase(name, p) for p in free):
            stack += [net for pin, net in pins.items() if cells[cell_type]["pins"].get(pin) == "output"]
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, pin in netlist["loads"].get(net, []):
            if is_source(netlist, cells, name, free):
                continue
            cell_type, pins = netlist["instances"][name]
            stack += [n for p, n in pins.items() if cells[cell_type]["pins"].get(p) == "output"]
    return reached


COMBINATIONAL = {}


def main():
    parser = argparse.ArgumentParser(description="Find the changed cone between two netlists.")
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="routed netlist of the frozen design")
    parser.add_argument("--tech", required=True, help="make include of the technology set-up")
    parser.add_argument("--free", action="append", default=[], help="cells that count as sources")
    parser.add_argument("--prefix", default="eco", help="name prefix of new cells and nets")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patch-or", action="store_true",
                        help="where a changed input only gains ones, keep its old logic and OR the smallest "
                             "new term that makes up the difference")
    parser.add_argument("--match-function", action="store_true",
                        help="cut the cone also at old nets of equal values on the random patterns")
    parser.add_argument("--carry", action="append", default=[], metavar="REGISTER/PIN",
                        help="rewire this input to the new netlist's own gates, though its value is unchanged "
                             "(the register's name without the cell suffix that follows a $)")
    parser.add_argument("--trust-layout-names", action="store_true",
                        help="take an old net wherever its driver's name is in the layout, without its values "
                             "(a bad input for the cone's own check, which must then fail)")
    parser.add_argument("--out", required=True, help="Tcl data file")
    parser.add_argument("--report", required=True, help="text report")
    args = parser.parse_args()
    random.seed(args.seed)

    try:
        libs = []
        for line in Path(args.tech).read_text().splitlines():
            key, _, value = line.partition(":=")
            if key.strip() in ("LIB_SLOW", "MACRO_LIB"):
                libs += value.split()
        cells = read_liberty(libs)
        for cell_type, info in cells.items():
            if info["sequential"]:
                continue
            inputs = [p for p, d in info["pins"].items() if d == "input"]
            outputs = [p for p, d in info["pins"].items() if d == "output"]
            if outputs and all(p in info["functions"] for p in outputs):
                COMBINATIONAL[cell_type] = {p: compile_function(info["functions"][p], inputs) for p in outputs}
        old = read_netlist(args.old, cells)
        new = read_netlist(args.new, cells)
        layout = read_netlist(args.layout, cells, physical=True)
    except (OSError, ValueError, SyntaxError) as error:
        print(f"eco_cone: {error}", file=sys.stderr)
        return 2

    # Endpoints: inputs of paired sources and output ports
    endpoints = []
    for name, (cell_type, pins) in new["instances"].items():
        if not is_source(new, cells, name, args.free) or any(fnmatch.fnmatchcase(name, p) for p in args.free):
            continue
        if name not in old["instances"]:
            print(f"eco_cone: register or macro {name} is new, which the ECO does not support", file=sys.stderr)
            return 1
        for pin, net in pins.items():
            if cells[cell_type]["pins"].get(pin) == "input":
                endpoints.append((name, pin, net, old["instances"][name][1].get(pin)))
    for port in new["outputs"]:
        endpoints.append(("port", port, port, port))
    missing_old = [n for n in old["instances"] if is_source(old, cells, n, []) and n not in new["instances"]]
    if missing_old:
        print(f"eco_cone: {len(missing_old)} registers or macros of the old netlist are gone, such as {missing_old[0]}",
              file=sys.stderr)
        return 1

    # Changed endpoints by random simulation
    seeds = {}
    old_value = simulate(old, cells, [], seeds)
    new_value = simulate(new, cells, args.free, seeds)
    # An input that reads a free cell changes too, whatever its value
    reads_free = free_readers(new, cells, args.free)
    changed = []
    carried = []
    carry = set(args.carry)
    for name, pin, new_net, old_net in endpoints:
        if old_net is None or new_net in reads_free or old_value(old_net) != new_value(new_net):
            changed.append((name, pin, new_net))
        elif f"{name.split('$')[0]}/{pin}" in carry:
            carried.append((name, pin, new_net))
            carry.discard(f"{name.split('$')[0]}/{pin}")
    if carry:
        print(f"eco_cone: --carry names no unchanged register or port input: {' '.join(sorted(carry))}",
              file=sys.stderr)
        return 1
    if not changed:
        print("eco_cone: no input of a register, macro or port changed", file=sys.stderr)
        return 1

    # Cone, cut at sources and at structurally equal nets still in the layout
    old_key = structure(old, cells, [])
    new_key = structure(new, cells, args.free)
    layout_value = simulate(layout, cells, [], seeds)

    def in_layout(net, origin):
        """Whether the layout's net on the old net's driver pin has its values."""
        name, pin = origin
        if name == "port":
            return True
        instance = layout["instances"].get(name)
        if instance is None or instance[1].get(pin) is None:
            return False
        return args.trust_layout_names or layout_value(instance[1][pin]) == old_value(net)

    old_by_key = {}
    turned = 0
    for net, origin in old["driver"].items():
        if old_key(net) in old_by_key:
            continue
        if origin[0] != "port" and origin[0] in layout["instances"] and not in_layout(net, origin):
            turned += 1
        if in_layout(net, origin):
            old_by_key[old_key(net)] = origin
    # Nets of equal function: the old netlist's nets still in the layout by
    # their values on the shared random patterns. A net that is nearly
    # constant on them is not taken, since the patterns barely tell it from
    # another
    old_by_value = {}
    if args.match_function:
        for net, origin in sorted(old["driver"].items()):
            value = old_value(net)
            if value in old_by_value:
                continue
            ones = bin(value).count("1")
            if MIN_ONES <= ones <= PATTERN_BITS - MIN_ONES and in_layout(net, origin):
                old_by_value[value] = origin
    def anchor_of(net, by_function=True):
        """The old net that a new net can stand on, or None."""
        match = old_by_key.get(new_key(net))
        if match is not None:
            return match, False
        if by_function and net not in reads_free:
            match = old_by_value.get(new_value(net))
            if match is not None:
                return match, True
        return None, False

    def walk(roots, anchors, cone, by_function=True):
        """Fan-in of the roots down to anchors and sources; returns an error or None."""
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in anchors:
                continue
            origin = new["driver"].get(net)
            if origin is None:
                return f"net {net} of the new netlist has no driver"
            name, pin = origin
            free_cell = name != "port" and any(fnmatch.fnmatchcase(name, p) for p in args.free)
            if free_cell:
                anchors[net] = ("new", net)
                cone[name] = new["instances"][name]
                continue
            match, function_match = anchor_of(net, by_function)
            if match is not None:
                anchors[net] = ("old",) + match + (("function",) if function_match else ())
                continue
            if name == "port" or is_source(new, cells, name, args.free):
                return f"source {name}/{pin} of the new cone has no partner in the layout"
            anchors[net] = ("new", net)
            cone[name] = new["instances"][name]
            cell_type, pins = new["instances"][name]
            for input_pin, input_net in pins.items():
                if cells[cell_type]["pins"].get(input_pin) != "output":
                    stack.append(input_net)
        return None

    def fan_in(net):
        """Nets of the new netlist's combinational fan-in of a net, itself included."""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            origin = new["driver"].get(current)
            if origin is None or origin[0] == "port" or is_source(new, cells, origin[0], args.free):
                continue
            cell_type, pins = new["instances"][origin[0]]
            stack += [n for p, n in pins.items() if cells[cell_type]["pins"].get(p) != "output"]
        return seen

    anchors = {}
    cone = {}
    patches = []
    roots = []
    wanted_nets = []
    # Carried inputs first, so that their fan-in stands on no net that a
    # match by function anchored for another input
    for name, pin, net in carried:
        error = walk([net], anchors, cone, by_function=False)
        if error:
            print(f"eco_cone: {error}", file=sys.stderr)
            return 1
        roots.append((name, pin, net))
        wanted_nets.append(net)
    carried_cells = len(cone)
    for name, pin, net in changed:
        if args.patch_or:
            old_net = old["instances"][name][1].get(pin) if name != "port" else pin
            old_bits = old_value(old_net)
            new_bits = new_value(net)
            best = None
            cone_nets = sorted(fan_in(net)) if old_bits | new_bits == new_bits else []
            # First a product of one free net (a revision bit) and another
            # net, laid as a single AND-OR cell on the kept input
            for free_net in cone_nets:
                origin = new["driver"].get(free_net)
                if origin is None or origin[0] == "port" or \
                   not any(fnmatch.fnmatchcase(origin[0], p) for p in args.free):
                    continue
                # Partners: the nets ANDed with it in the gates that read
                # it, and those of the earlier inputs' products
                partners = [partner for _, patch_type, patch_pins in patches if patch_type == PRODUCT_CELL
                            for partner in [patch_pins["A1"]]]
                for load, load_pin in new["loads"].get(free_net, []):
                    if is_source(new, cells, load, args.free):
                        continue
                    load_type, load_pins = new["instances"][load]
                    partners += [partner for partner_pin, partner in sorted(load_pins.items())
                                 if partner_pin != load_pin and cells[load_type]["pins"].get(partner_pin) == "input"]
                for partner in partners:
                    if partner in reads_free:
                        continue
                    if old_bits | (new_value(partner) & new_value(free_net)) != new_bits:
                        continue
                    trial_cone = {}
                    if walk([partner], dict(anchors), trial_cone) is not None:
                        continue
                    cost = len(set(trial_cone) - set(cone))
                    if best is None or cost < best[0]:
                        best = (cost, (PRODUCT_CELL, {"A1": partner, "A2": free_net}))
            for term in cone_nets if best is None else []:
                    if term not in reads_free or old_bits | new_value(term) != new_bits:
                        continue
                    trial_cone = {}
                    if walk([term], dict(anchors), trial_cone) is not None:
                        continue
                    cost = len(set(trial_cone) - set(cone))
                    if best is None or cost < best[0]:
                        best = (cost, (PATCH_CELL, {"B": term}))
            if best is not None:
                patch_net = f"{name}/{pin}:patch"
                kept_net = f"{name}/{pin}:kept"
                anchors[kept_net] = ("old", name, pin)
                anchors[patch_net] = ("new", patch_net)
                patch_type, term_pins = best[1]
                patch_pins = dict(term_pins)
                patch_pins["X"] = patch_net
                patch_pins["A" if patch_type == PATCH_CELL else "B1"] = kept_net
                patches.append((f"{args.prefix}_patch_{len(patches)}", patch_type, patch_pins))
                error = walk(list(term_pins.values()), anchors, cone)
                if error:
                    print(f"eco_cone: {error}", file=sys.stderr)
                    return 1
                roots.append((name, pin, patch_net))
                wanted_nets.append(net)
                continue
        error = walk([net], anchors, cone)
        if error:
            print(f"eco_cone: {error}", file=sys.stderr)
            return 1
        roots.append((name, pin, net))
        wanted_nets.append(net)
    changed = roots
    function_anchors = sum(1 for a in anchors.values() if a[-1] == "function")

    # The cone laid on the layout's own nets must give each moved input the
    # new netlist's values on the patterns
    cone_driver = {}
    for name, (cell_type, pins) in cone.items():
        for pin, net in pins.items():
            if cells[cell_type]["pins"].get(pin) == "output":
                cone_driver[net] = (cell_type, pin, pins)
    for _, cell_type, pins in patches:
        cone_driver[pins["X"]] = (cell_type, "X", pins)
    laid = {}

    def laid_value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in laid:
                stack.pop()
                continue
            kind = anchors.get(current)
            if kind is not None and kind[0] == "old":
                layout_net = kind[2] if kind[1] == "port" else layout["instances"][kind[1]][1].get(kind[2])
                laid[current] = layout_value(layout_net) if layout_net is not None else None
                stack.pop()
                continue
            origin = new["driver"].get(current)
            if origin is not None and origin[0] != "port" and \
               any(fnmatch.fnmatchcase(origin[0], p) for p in args.free):
                # A free cell is a source here, as in the new netlist's
                # simulation
                laid[current] = new_value(current)
                stack.pop()
                continue
            cell_type, pin, pins = cone_driver[current]
            function = COMBINATIONAL[cell_type][pin]
            if function[0] is None:
                laid[current] = (1 << PATTERN_BITS) - 1 if function[1] else 0
                stack.pop()
                continue
            code, used = function[0]
            missing = [pins[p] for p in used if pins.get(p) is not None and pins[p] not in laid]
            if missing:
                stack.extend(missing)
                continue
            if any(laid[pins[p]] is None for p in used if p in pins):
                laid[current] = None
            else:
                scope = {p: laid[pins[p]] if p in pins else 0 for p in used}
                laid[current] = eval(code, {}, scope) & ((1 << PATTERN_BITS) - 1)
            stack.pop()
        return laid[net]

    for (name, pin, net), wanted in zip(roots, wanted_nets):
        if laid_value(net) != new_value(wanted):
            print(f"eco_cone: the cone laid on the layout gives {name}/{pin} other values than the new netlist",
                  file=sys.stderr)
            return 1

    # Tcl data
    net_names = {}

    def reference(net):
        kind = anchors.get(net)
        if kind is None:
            return None
        if kind[0] == "old":
            return f"old {{{kind[1]}}} {kind[2]}"
        net_names.setdefault(net, f"{args.prefix}_net_{len(net_names)}")
        return f"new {net_names[net]}"

    lines = ["# Generated by scripts/eco_cone.py from the two synthesized netlists; do not edit", ""]
    lines.append("set eco_cells {")
    cone_cells = sorted(cone.items()) + [(name, (cell_type, pins)) for name, cell_type, pins in patches]
    for index, (name, (cell_type, pins)) in enumerate(cone_cells):
        cell_name = name if any(fnmatch.fnmatchcase(name, p) for p in args.free) or name.startswith(args.prefix) \
            else f"{args.prefix}_cell_{index}"
        connections = []
        for pin, net in sorted(pins.items()):
            ref = reference(net)
            if ref is None:
                if cells[cell_type]["pins"].get(pin) == "output" and not new["loads"].get(net) and net not in new["outputs"]:
                    continue
                print(f"eco_cone: {name}/{pin} on net {net} is outside the cone", file=sys.stderr)
                return 1
            connections.append(f"{{{pin} {ref}}}")
        lines.append(f"    {{{{{cell_name}}} {cell_type} {{{' '.join(connections)}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("set eco_endpoints {")
    for name, pin, net in changed:
        lines.append(f"    {{{{{name}}} {pin} {{{reference(net)}}}}}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    by_type = defaultdict(int)
    for cell_type, _ in cone.values():
        by_type[cell_type] += 1
    for _, cell_type, _ in patches:
        by_type[cell_type] += 1
    old_anchor_count = sum(1 for a in anchors.values() if a[0] == "old")
    report = [f"endpoints compared      {len(endpoints)}",
              f"random patterns         {PATTERN_BITS}",
              f"changed endpoints       {len(changed) - len(carried)}"]
    report += [f"  {name}/{pin}" for name, pin, _ in changed[len(carried):]]
    report += [f"carried inputs          {len(carried)}, {carried_cells} cells of the new netlist"]
    report += [f"  {name}/{pin}" for name, pin, _ in carried]
    report += [f"inputs kept and ORed     {len(patches)}",
               f"cells of the new cone    {len(cone) + len(patches)}",
               f"nets of the new cone     {len(net_names)}",
               f"anchors in the layout    {old_anchor_count} ({function_anchors} by function)",
               f"old nets not taken        {turned}, whose layout pin carries other values",
               "cells by type:"]
    report += [f"  {t:<36} {c}" for t, c in sorted(by_type.items())]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
