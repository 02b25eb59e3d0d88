#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views against the specification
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
COMMITTED_KINDS = {"LEF", "Liberty"}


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


def check_views(folder, top, kinds):
    before = len(failures)
    views = {name: kind for name, kind in expected_views(top).items() if kind in kinds}
    for name, kind in views.items():
        path = folder / name
        if not path.is_file():
            fail(f"{kind} view {name} is missing")
        elif path.stat().st_size == 0:
            fail(f"{kind} view {name} is empty")
        elif not check_view(path, kind, top):
            fail(f"{kind} view {name} does not hold {top} in its format")
    if len(failures) == before:
        note(f"{len(views)} views present, non-empty and of their format")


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


# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
SLOW_CORNER = "ss_100C_1v60"
FAST_CORNER = "ff_n40C_1v95"
CORNER_CONDITIONS = {SLOW_CORNER: (1.60, 100.0), FAST_CORNER: (1.95, -40.0)}
CORNER_LIBRARIES = {SLOW_CORNER: "LIB_SLOW", FAST_CORNER: "LIB_FAST"}

# Period, setup uncertainty and hold uncertainty of each clock, in ns
CLOCKS = {
    "func":  {"clk": (12.82, 0.4, 0.05), "hclk": (20.0, 0.6, 0.05)},
    "shift": {"clk": (50.0, 0.4, 0.05), "hclk": (50.0, 0.6, 0.05)},
}
CLOCK_DRIVER = "sky130_fd_sc_hd__clkbuf_8"
INPUT_DRIVER = "sky130_fd_sc_hd__buf_4"
OUTPUT_LOAD_PF = 0.020
MIN_PORT_DELAY_NS = 0.0
HCLK_CHAIN = 7

SETUP_TYPES = {"setup_rising", "recovery_rising"}
HOLD_TYPES = {"hold_rising", "removal_rising"}
OUTPUT_TYPES = {"rising_edge"}
CLOCK_PORTS = {"clk", "hclk"}

# Ports that the models leave without arcs, with the reason
UNTIMED_PORTS = {
    "scan_en": "held by case analysis in both modes (the specification, section 3.1)",
    "test_mode": "held by case analysis in both modes (the specification, section 3.1)",
    "haddr[0]": "not decoded, since the slave takes 32-bit transfers only (the specification, section 11.1)",
    "haddr[1]": "not decoded, since the slave takes 32-bit transfers only (the specification, section 11.1)",
    "htrans[0]": "not decoded, since htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY "
                 "(the specification, section 11.1)",
}

# rst_n is asserted asynchronously and released through reset_sync (the
# specification, section 3.2). Its paths are bounded to one clk period, so the
# models give it a setup arc to clk and no hold arc, and no port budget
# applies. hresetn is timed as recovery and removal against hclk, which the
# model writer gives as setup and hold arcs.
ASYNC_RESETS = {"rst_n": "clk"}


def port_budgets():
    """Clock and external delay of every budgeted port, in ns."""
    inputs, outputs = {}, {}
    for group, members in PIN_GROUPS:
        for name, direction in members:
            if name in CLOCK_PORTS or name in ASYNC_RESETS or name in UNTIMED_PORTS:
                continue
            chain = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name)
            if chain:
                budget = ("hclk" if int(chain.group(1)) == HCLK_CHAIN else "clk", 10.0)
            elif group in ("front end", "byte stream"):
                budget = ("clk", 5.1 if direction == "INPUT" else 5.8)
            elif group == "AHB-Lite":
                budget = ("hclk", 11.0 if direction == "INPUT" else 10.0)
            else:
                raise ValueError(f"port {name} of group {group} has no budget and no reason to lack one")
            (inputs if direction == "INPUT" else outputs)[name] = budget
    return inputs, outputs


# Budget derivation. The port budgets of the specification (section 15, with
# the clocks of section 3.1) count from the mean clock arrival at the
# registers, so the block keeps of each cycle
#   an input:   period - input delay - setup uncertainty
#   an output:  period - output delay - setup uncertainty
# An input of the front end at 78 MHz, for example, leaves the block
# 12.82 - 5.1 - 0.4 = 7.32 ns from the mean arrival to the setup of its
# register. A model's arcs count from the clock pin instead. The mean arrival
# lies between the model's minimum and maximum clock tree paths, so an input's
# setup is charged the maximum tree path and an output's clock-to-output is
# credited the minimum one, which is never easier than the mean.
#   input:   setup + max tree path            <= period - input delay - setup uncertainty
#   output:  clock-to-output - min tree path  <= period - output delay - setup uncertainty
# The minimum delays of 0 ns give the hold conditions, at every corner.
#   input:   hold + hold uncertainty                  <= min tree path + 0 ns
#   output:  early clock-to-output - max tree path    >= hold uncertainty - 0 ns
# Tables are read at the transitions that the drivers of section 15 give at
# each pin's load in the kit's Liberty of the model's corner, from a sharp
# edge at the driver's input as sign-off drives the ports, and outputs at the
# 20 fF load.

LIBERTY_TOKEN = re.compile(
    r'\s*(?:/\*.*?\*/\s*)*(?:(\w+)\s*\(([^)]*)\)\s*([{;])|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\}))', re.S)


def parse_liberty(text):
    """Groups as (kind, name, attributes, children)."""
    text = text.replace("\\\n", " ")
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            if text[position:].strip():
                raise ValueError(f"unparsed Liberty at offset {position}: {text[position:position + 60]!r}")
            break
        position = match.end()
        kind, arguments, end, attribute, value, closing = match.groups()
        if kind:
            if end == "{":
                group = (kind, arguments.strip().strip('"'), {}, [])
                stack[-1][3].append(group)
                stack.append(group)
            else:
                stack[-1][2].setdefault(kind, []).append(arguments)
        elif attribute:
            stack[-1][2][attribute] = value.strip().strip('"')
        else:
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces in Liberty")
    if len(stack) != 1:
        raise ValueError("Liberty ends inside a group")
    return root


def numbers(text):
    return [float(value) for value in text.replace('"', " ").replace(",", " ").split()]


def table_of(group, templates):
    """Axes (variable, points) and rows of a table."""
    template = templates.get(group[1])
    axes = []
    for index, variable in (("index_1", "variable_1"), ("index_2", "variable_2")):
        values = group[2].get(index) or (template[2].get(index) if template else None)
        if values:
            axes.append((template[2].get(variable) if template else None, numbers(values[0])))
    raw = group[2].get("values")
    if not raw:
        raise ValueError(f"table {group[0]} holds no values")
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', raw[0])] or [numbers(raw[0])]
    return axes, rows


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    for index in range(len(points) - 1):
        if x <= points[index + 1] or index == len(points) - 2:
            share = (x - points[index]) / (points[index + 1] - points[index])
            return values[index] + share * (values[index + 1] - values[index])
    return values[-1]


def lookup(table, point):
    """A table at a point given as {variable: value}; a table of no axes is a scalar."""
    axes, rows = table
    if missing := [variable for variable, _ in axes if variable not in point]:
        raise ValueError(f"no value given for the table axis {missing}")
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0], point[axes[0][0]])
    column = [interpolate(axes[1][1], row, point[axes[1][0]]) for row in rows]
    return interpolate(axes[0][1], column, point[axes[0][0]])


def library_groups(text):
    libraries = [group for group in parse_liberty(text)[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} libraries in one Liberty file")
    library = libraries[0]
    templates = {group[1]: group for group in library[3] if group[0] == "lu_table_template"}
    return library, templates


def pins_below(group):
    for child in group[3]:
        if child[0] == "pin":
            yield child
        elif child[0] == "bus":
            yield from pins_below(child)


def read_pins(cell, templates):
    pins = {}
    for pin in pins_below(cell):
        arcs = []
        for timing in (child for child in pin[3] if child[0] == "timing"):
            arcs.append({
                "related": timing[2].get("related_pin"),
                "type": timing[2].get("timing_type", "combinational"),
                "early": "sdf_cond" in timing[2],
                "tables": {child[0]: table_of(child, templates) for child in timing[3]},
            })
        pins[pin[1]] = {
            "direction": pin[2].get("direction"),
            "clock": pin[2].get("clock") == "true",
            "capacitance": float(pin[2].get("capacitance", "nan")),
            "arcs": arcs,
        }
    return pins


def read_model(path):
    library, templates = library_groups(path.read_text())
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path.name} holds {len(cells)} cells")
    return {
        "library": library[1],
        "cell": cells[0][1],
        "voltage": float(library[2].get("nom_voltage", "nan")),
        "temperature": float(library[2].get("nom_temperature", "nan")),
        "pins": read_pins(cells[0], templates),
    }


def read_drivers(path):
    """Output transition of each driver of section 15, from a sharp input edge, as a function of load."""
    text = path.read_text()
    header = text[:text.index("cell (")]
    bodies = []
    for name in (CLOCK_DRIVER, INPUT_DRIVER):
        start = text.find(f'cell ("{name}")')
        if start < 0:
            raise ValueError(f"{path.name} holds no cell {name}")
        depth = 0
        for position in range(text.index("{", start), len(text)):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            if depth == 0:
                bodies.append(text[start:position + 1])
                break
    library, templates = library_groups(header + "\n".join(bodies) + "\n}")
    drivers = {}
    for cell in (group for group in library[3] if group[0] == "cell"):
        tables = [table for arc in read_pins(cell, templates)["X"]["arcs"]
                  for name, table in arc["tables"].items() if name in ("rise_transition", "fall_transition")]
        if not tables:
            raise ValueError(f"{cell[1]} has no output transition table")
        drivers[cell[1]] = tables
    return drivers


def driven_transition(tables, load_pf):
    return max(lookup(table, {"input_net_transition": 0.0, "total_output_net_capacitance": load_pf})
               for table in tables)


def tree_path(model, clock, bound, transition):
    """Minimum or maximum clock tree path of a clock at a clock transition."""
    values = [lookup(table, {"input_net_transition": transition})
              for arc in model["pins"].get(clock, {"arcs": []})["arcs"] if arc["type"] == f"{bound}_clock_tree_path"
              for name, table in arc["tables"].items() if name in ("cell_rise", "cell_fall")]
    if not values:
        return None
    return max(values) if bound == "max" else min(values)


def arcs_of(pin, types, clock=None, early=None):
    return [arc for arc in pin["arcs"] if arc["type"] in types
            and (clock is None or arc["related"] == clock) and (early is None or arc["early"] == early)]


def constraint(pin, types, clock, clock_transition, data_transition):
    """Largest setup or hold of a pin, rise and fall, at the given transitions."""
    point = {"related_pin_transition": clock_transition, "constrained_pin_transition": data_transition}
    values = [lookup(table, point) for arc in arcs_of(pin, types, clock)
              for name, table in arc["tables"].items() if name in ("rise_constraint", "fall_constraint")]
    return max(values) if values else None


def output_delay(pin, clock, clock_transition, early):
    """Latest (or, for early arcs, soonest) clock-to-output of a pin at the load."""
    point = {"input_net_transition": clock_transition, "total_output_net_capacitance": OUTPUT_LOAD_PF}
    arcs = arcs_of(pin, OUTPUT_TYPES, clock, early=True) if early else []
    values = [lookup(table, point) for arc in arcs or arcs_of(pin, OUTPUT_TYPES, clock, early=False)
              for name, table in arc["tables"].items() if name in ("cell_rise", "cell_fall")]
    if not values:
        return None
    return min(values) if early else max(values)


def check_model(model, name, mode, corner, top, drivers):
    before = len(failures)
    label = f"{mode} at {corner}"

    # Identity and corner
    if model["library"] != f"{top}_{mode}_{corner}" or model["cell"] != top:
        fail(f"{name} holds library {model['library']} and cell {model['cell']}, not {top}_{mode}_{corner} and {top}")
    voltage, temperature = CORNER_CONDITIONS[corner]
    if abs(model["voltage"] - voltage) > 1e-3 or abs(model["temperature"] - temperature) > 1e-3:
        fail(f"{name} claims {model['voltage']} V and {model['temperature']} C, not the {voltage} V and "
             f"{temperature} C of {corner}")

    # Ports
    pins = model["pins"]
    wanted = {pin: direction.lower() for _, members in PIN_GROUPS for pin, direction in members}
    if missing := sorted(set(wanted) - set(pins)):
        fail(f"ports missing from the {label} model: {missing}")
    if extra := sorted(set(pins) - set(wanted)):
        fail(f"ports of the {label} model beyond the specification: {extra}")
    for pin in sorted(set(wanted) & set(pins)):
        if pins[pin]["direction"] != wanted[pin]:
            fail(f"port {pin} of the {label} model is {pins[pin]['direction']}, not {wanted[pin]}")

    # Clocks
    clock_transitions = {}
    for clock in sorted(CLOCK_PORTS & set(pins)):
        period = CLOCKS[mode][clock][0]
        pin = pins[clock]
        clock_transitions[clock] = driven_transition(drivers[CLOCK_DRIVER], pin["capacitance"])
        if not pin["clock"]:
            fail(f"{clock} is not a clock pin in the {label} model")
        for bound in ("min", "max"):
            if tree_path(model, clock, bound, 0.0) is None:
                fail(f"{clock} has no {bound}_clock_tree_path arc in the {label} model")
        periods = [lookup(table, {}) for arc in arcs_of(pin, {"minimum_period"}) for table in arc["tables"].values()]
        if not periods:
            fail(f"{clock} has no minimum_period arc in the {label} model")
        elif max(periods) > period:
            fail(f"{clock} needs a period of {max(periods):.3f} ns in the {label} model, over its {period} ns")
    if len(failures) > before:
        return

    # Arcs of every port
    inputs, outputs = port_budgets()
    for pin_name, (clock, _) in inputs.items():
        pin = pins.get(pin_name)
        if pin is None:
            continue
        for types, kind in ((SETUP_TYPES, "setup"), (HOLD_TYPES, "hold")):
            if not arcs_of(pin, types, clock):
                fail(f"input {pin_name} has no {kind} arc to {clock} in the {label} model")
        if others := sorted({arc["related"] for arc in pin["arcs"] if arc["related"] != clock}):
            fail(f"input {pin_name} has arcs to {others} in the {label} model, beside its clock {clock}")
    for pin_name, (clock, _) in outputs.items():
        pin = pins.get(pin_name)
        if pin is None:
            continue
        if not arcs_of(pin, OUTPUT_TYPES, clock, early=False):
            fail(f"output {pin_name} has no clock-to-output arc from {clock} in the {label} model")
        if others := sorted({arc["related"] for arc in pin["arcs"] if arc["related"] != clock}):
            fail(f"output {pin_name} has arcs from {others} in the {label} model, beside its clock {clock}")
    for pin_name, clock in ASYNC_RESETS.items():
        pin = pins.get(pin_name)
        if pin is not None and not arcs_of(pin, SETUP_TYPES, clock):
            fail(f"reset {pin_name} has no setup or recovery arc to {clock} in the {label} model")

    # Budgets
    usage, holds = [], []
    for pin_name, (clock, delay) in sorted(inputs.items()):
        pin = pins.get(pin_name)
        if pin is None:
            continue
        period, setup_uncertainty, hold_uncertainty = CLOCKS[mode][clock]
        clock_transition = clock_transitions[clock]
        data_transition = driven_transition(drivers[INPUT_DRIVER], pin["capacitance"])
        setup = constraint(pin, SETUP_TYPES, clock, clock_transition, data_transition)
        if corner == SLOW_CORNER and setup is not None:
            used = setup + tree_path(model, clock, "max", clock_transition)
            budget = period - delay - setup_uncertainty
            usage.append((budget - used, f"setup of {pin_name}", used, budget))
            if used > budget:
                fail(f"input {pin_name} needs {used:.3f} ns to its {clock} register in the {label} model, "
                     f"over its {budget:.3f} ns ({period} - {delay} - {setup_uncertainty})")
        hold = constraint(pin, HOLD_TYPES, clock, clock_transition, data_transition)
        if hold is not None:
            late = hold + hold_uncertainty - tree_path(model, clock, "min", clock_transition)
            holds.append((MIN_PORT_DELAY_NS - late, f"hold of {pin_name}"))
            if late > MIN_PORT_DELAY_NS:
                fail(f"input {pin_name} must hold {late:.3f} ns past the mean {clock} arrival in the {label} "
                     f"model, beyond its {MIN_PORT_DELAY_NS} ns minimum input delay")
    for pin_name, (clock, delay) in sorted(outputs.items()):
        pin = pins.get(pin_name)
        if pin is None:
            continue
        period, setup_uncertainty, hold_uncertainty = CLOCKS[mode][clock]
        clock_transition = clock_transitions[clock]
        latest = output_delay(pin, clock, clock_transition, early=False)
        if corner == SLOW_CORNER and latest is not None:
            used = latest - tree_path(model, clock, "min", clock_transition)
            budget = period - delay - setup_uncertainty
            usage.append((budget - used, f"clock-to-output of {pin_name}", used, budget))
            if used > budget:
                fail(f"output {pin_name} needs {used:.3f} ns from the mean {clock} arrival in the {label} "
                     f"model, over its {budget:.3f} ns ({period} - {delay} - {setup_uncertainty})")
        soonest = output_delay(pin, clock, clock_transition, early=True)
        if soonest is not None:
            change = soonest - tree_path(model, clock, "max", clock_transition)
            holds.append((change - hold_uncertainty + MIN_PORT_DELAY_NS, f"early clock-to-output of {pin_name}"))
            if change < hold_uncertainty - MIN_PORT_DELAY_NS:
                fail(f"output {pin_name} changes {change:.3f} ns after the mean {clock} arrival in the "
                     f"{label} model, within its hold uncertainty of {hold_uncertainty} ns")

    if len(failures) == before:
        untimed = ", ".join(sorted(UNTIMED_PORTS))
        note(f"{name}: {len(pins)} ports, arcs on every timed port; without arcs by the specification: {untimed}")
        if usage:
            margin, what, used, budget = min(usage)
            note(f"{name}: least budget margin {margin:.3f} ns, {what} ({used:.3f} of {budget:.3f} ns)")
        if holds:
            margin, what = min(holds)
            note(f"{name}: least hold margin {margin:.3f} ns, {what}")


def check_models(folder, top, tech):
    settings = dict(re.findall(r"^(\w+)\s*:?=\s*(.*?)\s*$", tech.read_text(), re.M))
    models = {}
    for mode in MODES:
        for corner in CORNERS:
            name = f"{top}_{mode}_{corner}.lib"
            path = folder / name
            if not path.is_file() or path.stat().st_size == 0:
                continue
            drivers = read_drivers(Path(settings[CORNER_LIBRARIES[corner]]))
            models[mode, corner] = model = read_model(path)
            check_model(model, name, mode, corner, top, drivers)

    # A model written in a session that also held the slow corner takes the
    # slow clock-to-output, so every fast figure must lie below its slow one
    _, outputs = port_budgets()
    for mode in MODES:
        slow, fast = models.get((mode, SLOW_CORNER)), models.get((mode, FAST_CORNER))
        if slow is None or fast is None:
            continue
        before = len(failures)
        for clock in sorted(CLOCK_PORTS):
            slow_tree, fast_tree = tree_path(slow, clock, "max", 0.0), tree_path(fast, clock, "max", 0.0)
            if slow_tree is not None and fast_tree is not None and fast_tree >= slow_tree:
                fail(f"the {mode} model at {FAST_CORNER} gives {clock} a tree path of {fast_tree:.3f} ns, "
                     f"not below the {slow_tree:.3f} ns at {SLOW_CORNER}")
        ratios, slower = [], []
        for pin_name, (clock, _) in sorted(outputs.items()):
            if pin_name not in slow["pins"] or pin_name not in fast["pins"]:
                continue
            slow_delay = output_delay(slow["pins"][pin_name], clock, 0.0, early=False)
            fast_delay = output_delay(fast["pins"][pin_name], clock, 0.0, early=False)
            if slow_delay is None or fast_delay is None:
                continue
            ratios.append(slow_delay / fast_delay)
            if fast_delay >= slow_delay:
                slower.append(f"{pin_name} ({fast_delay:.3f} against {slow_delay:.3f} ns)")
        if slower:
            fail(f"the {mode} model at {FAST_CORNER} gives {len(slower)} outputs a clock-to-output not below their "
                 f"{SLOW_CORNER} figure: {', '.join(slower[:4])}")
        if len(failures) == before and ratios:
            note(f"{mode}: every clock-to-output at {FAST_CORNER} lies below its {SLOW_CORNER} figure "
                 f"(ratio {min(ratios):.2f} to {max(ratios):.2f})")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the specification.")
    parser.add_argument("folder", type=Path, help="folder of the views")
    parser.add_argument("--top", default="plcrx_lane")
    parser.add_argument("--tech", type=Path, default=Path("build/flow/tech/tech.mk"),
                        help="settings of the technology set-up, which name the kit's Liberty files")
    parser.add_argument("--committed", action="store_true",
                        help="check only the abstract and the timing models, which the repository keeps")
    args = parser.parse_args()
    kinds = COMMITTED_KINDS if args.committed else set(expected_views(args.top).values())

    # A fault of the script itself must not pass for a rejected view
    try:
        check_views(args.folder, args.top, kinds)
        lef = args.folder / f"{args.top}.lef"
        if lef.is_file() and lef.stat().st_size > 0:
            check_pins(lef, args.top)
        check_models(args.folder, args.top, args.tech)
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
