#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views against the pin order
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
MODES = ["func", "shift"]
CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_PINS = {"VPWR": "POWER", "VGND": "GROUND"}
EDGE_TOLERANCE_UM = 0.005


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# Groups from west to east, each in its agreed order, with the direction of
# every pin
PIN_GROUPS = [
    ("front end", [(name, "INPUT") for name in ["fe_valid"] + bus("fe_i", 16) + bus("fe_q", 16)
                   + bus("fe_chan", 2) + bus("fe_type", 2) + ["fe_first", "fe_last"]]
     + [("fe_ready", "OUTPUT")]),
    ("clock and reset", [("clk", "INPUT"), ("rst_n", "INPUT")]),
    ("byte stream", [("dec_ready", "INPUT")]
     + [(name, "OUTPUT") for name in ["dec_valid"] + bus("dec_data", 8) + bus("dec_chan", 2)
        + ["dec_first", "dec_last"] + bus("dec_status", 4)]),
    ("AHB-Lite", [(name, "INPUT") for name in ["hclk", "hresetn", "hsel"] + bus("haddr", 12) + bus("htrans", 2)
                  + ["hwrite"] + bus("hsize", 3) + ["hready"] + bus("hwdata", 32)]
     + [(name, "OUTPUT") for name in bus("hrdata", 32) + ["hreadyout", "hresp"]]),
    ("test", [(name, "INPUT") for name in ["scan_en", "test_mode"] + bus("scan_in", 8)]
     + [(name, "OUTPUT") for name in bus("scan_out", 8)]),
]
PIN_COUNT = 166

# First bytes of each kind of view
GDS_HEADER = bytes([0x00, 0x06, 0x00, 0x02])

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def note(message):
    print(f"ok    {message}")


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
def expected_views(top):
    views = {f"{top}.gds": "GDS", f"{top}.lef": "LEF", f"{top}.v": "netlist"}
    for mode in MODES:
        views[f"{top}_{mode}.sdc"] = "SDC"
    for corner in CORNERS:
        views[f"{top}_{corner}.spef"] = "SPEF"
        for mode in MODES:
            views[f"{top}_{mode}_{corner}.lib"] = "Liberty"
    return views


def head(path, size=4096):
    with open(path, "rb") as stream:
        return stream.read(size)


def check_view(path, kind, top):
    start = head(path)
    text = start.decode("latin-1")
    if kind == "GDS":
        return start.startswith(GDS_HEADER)
    if kind == "LEF":
        return re.search(rf"^MACRO {re.escape(top)}\s*$", path.read_text(), re.M) is not None
    if kind == "netlist":
        with open(path, "rb") as stream:
            return re.search(rf"^module {re.escape(top)}\b".encode(), stream.read(1 << 20), re.M) is not None
    if kind == "SDC":
        body = path.read_text()
        return "create_clock -name clk " in body and "create_clock -name hclk " in body
    if kind == "SPEF":
        return re.search(rf'^\*DESIGN "{re.escape(top)}"', text, re.M) is not None
    if kind == "Liberty":
        body = path.read_text()
        return re.search(r"^\s*library\s*\(", body, re.M) is not None and f"cell ({top})" in body.replace('"', "")
    return False


def check_views(folder, top):
    before = len(failures)
    for name, kind in expected_views(top).items():
        path = folder / name
        if not path.is_file():
            fail(f"{kind} view {name} is missing")
        elif path.stat().st_size == 0:
            fail(f"{kind} view {name} is empty")
        elif not check_view(path, kind, top):
            fail(f"{kind} view {name} does not hold {top} in its format")
    if len(failures) == before:
        note(f"{len(expected_views(top))} views present, non-empty and of their format")


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def read_lef(path, top):
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.M | re.S)
    if macro is None:
        return None
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *[float(value) for value in words[1:5]]))
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    return {"size": (float(size.group(1)), float(size.group(2))) if size else None, "pins": pins}


def check_pins(path, top):
    before = len(failures)
    lef = read_lef(path, top)
    if lef is None or lef["size"] is None:
        fail(f"{path.name} holds no macro {top} with a size")
        return
    width, _ = lef["size"]
    pins = lef["pins"]

    for name, use in SUPPLY_PINS.items():
        if name not in pins or pins[name]["use"] != use or not pins[name]["shapes"]:
            fail(f"supply pin {name} is missing or not of use {use}")

    order = [(group, name, direction) for group, members in PIN_GROUPS for name, direction in members]
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    wanted = {name for _, name, _ in order}
    if missing := sorted(wanted - signals):
        fail(f"pins missing from the abstract: {missing}")
    if extra := sorted(signals - wanted):
        fail(f"pins beyond the specification: {extra}")
    if len(wanted) != PIN_COUNT:
        fail(f"the pin table holds {len(wanted)} pins, not {PIN_COUNT}")

    # Sides and layers
    centres = {}
    for group, name, direction in order:
        pin = pins.get(name)
        if pin is None:
            continue
        if pin["direction"] != direction:
            fail(f"pin {name} is {pin['direction']}, not {direction}")
        if not pin["shapes"]:
            fail(f"pin {name} has no shape")
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                fail(f"pin {name} has a shape on {layer}")
            if x0 < -EDGE_TOLERANCE_UM or x1 > width + EDGE_TOLERANCE_UM:
                fail(f"pin {name} lies outside the block ({x0:.3f} to {x1:.3f} um)")
        if min(y0 for _, _, y0, _, _ in pin["shapes"]) > EDGE_TOLERANCE_UM:
            fail(f"pin {name} does not touch the south edge")
        edge_shapes = [shape for shape in pin["shapes"] if shape[2] <= EDGE_TOLERANCE_UM]
        if edge_shapes:
            centres[name] = sum((x0 + x1) / 2 for _, x0, _, x1, _ in edge_shapes) / len(edge_shapes)

    # Order of groups, bits and pins from west to east
    placed = [(group, name) for group, name, _ in order if name in centres]
    spans = {}
    for group, name in placed:
        low, high = spans.get(group, (centres[name], centres[name]))
        spans[group] = (min(low, centres[name]), max(high, centres[name]))
    groups = [group for group, _ in PIN_GROUPS if group in spans]
    for west, east in zip(groups, groups[1:]):
        if spans[east][0] <= spans[west][1]:
            fail(f"group {east} does not lie east of group {west}")

    buses = {}
    for _, name in placed:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), centres[name]))
    for name, bits in buses.items():
        bits.sort()
        for (bit, x), (next_bit, next_x) in zip(bits, bits[1:]):
            if next_x <= x:
                fail(f"bit {next_bit} of {name} lies west of bit {bit}")

    for (group, name), (next_group, next_name) in zip(placed, placed[1:]):
        if centres[next_name] <= centres[name]:
            fail(f"pin {next_name} ({next_group}) lies west of {name} ({group})")

    if len(failures) == before:
        note(f"{len(placed)} pins on the south edge in {len(groups)} groups, bit 0 westmost, in the agreed order")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views and the abstract's pin order.")
    parser.add_argument("folder", type=Path, help="folder of the views")
    parser.add_argument("--top", default="plcrx_lane")
    args = parser.parse_args()

    # A fault of the script itself must not pass for a rejected view
    try:
        check_views(args.folder, args.top)
        lef = args.folder / f"{args.top}.lef"
        if lef.is_file() and lef.stat().st_size > 0:
            check_pins(lef, args.top)
    except Exception as error:
        print(f"check_views: cannot run: {error!r}", file=sys.stderr)
        return 2

    if failures:
        print(f"check_views: {len(failures)} of the checks fail")
        return 1
    print("check_views: all checks pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
