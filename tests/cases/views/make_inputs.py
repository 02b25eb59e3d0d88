#!/usr/bin/env python3
# ============================================================================
# make_inputs.py : hand-off views with one fault each
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import check_views  # noqa: E402

# The budget cases miss their budget by this much
OVERRUN_NS = 0.02


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def pin_block(text, name):
    pattern = rf"^(\s*PIN {re.escape(name)}\s*$)(.*?)(^\s*END {re.escape(name)}\s*$)"
    return re.search(pattern, text, re.M | re.S)


def rects(block):
    return [[float(value) for value in match.groups()]
            for match in re.finditer(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", block)]


def set_rects(text, name, shapes):
    match = pin_block(text, name)
    body = iter(shapes)
    new_body = re.sub(r"RECT\s+\S+\s+\S+\s+\S+\s+\S+",
                      lambda _: "RECT  {:g} {:g} {:g} {:g}".format(*next(body)), match.group(2))
    return text[:match.start(2)] + new_body + text[match.end(2):]


def swap_pins(text, first, second):
    first_shapes = rects(pin_block(text, first).group(2))
    second_shapes = rects(pin_block(text, second).group(2))
    first_x = first_shapes[0][0]
    second_x = second_shapes[0][0]
    moved_first = [[x0 - first_x + second_x, y0, x1 - first_x + second_x, y1] for x0, y0, x1, y1 in first_shapes]
    moved_second = [[x0 - second_x + first_x, y0, x1 - second_x + first_x, y1] for x0, y0, x1, y1 in second_shapes]
    text = set_rects(text, first, moved_first)
    return set_rects(text, second, moved_second)


def to_north(text, name):
    height = float(re.search(r"^\s*SIZE\s+\S+\s+BY\s+(\S+)\s*;", text, re.M).group(1))
    shapes = rects(pin_block(text, name).group(2))
    moved = [[x0, height - (y1 - y0), x1, height] for x0, y0, x1, y1 in shapes]
    return set_rects(text, name, moved)


# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return position + 1
    raise ValueError("unbalanced Liberty group")


def pin_span(text, name):
    match = re.search(rf'^\s*pin\("{re.escape(name)}"\)\s*\{{', text, re.M)
    if match is None:
        raise ValueError(f"no pin {name} in the model")
    return match.start(), group_end(text, match.start())


def timing_spans(text, name, types, early=None):
    start, end = pin_span(text, name)
    spans = []
    for match in re.finditer(r"^\s*timing\(\)\s*\{", text[start:end], re.M):
        first = start + match.start()
        last = group_end(text, first)
        body = text[first:last]
        kind = re.search(r"timing_type\s*:\s*(\w+)", body).group(1)
        if kind in types and (early is None or ("sdf_cond" in body) == early):
            spans.append((first, last))
    if not spans:
        raise ValueError(f"pin {name} has no arc of {sorted(types)}")
    return spans


def cut(text, spans):
    for first, last in sorted(spans, reverse=True):
        text = text[:first] + text[last:]
    return text


def shift_values(text, spans, tables, offset):
    def shifted(match):
        values = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                        lambda number: f"{float(number.group(0)) + offset:.5f}", match.group(2))
        return match.group(1) + values + match.group(3)

    table_pattern = re.compile(rf"((?:{'|'.join(tables)})\([^)]*\)\s*\{{\s*values\()([^)]*)(\))")
    for first, last in sorted(spans, reverse=True):
        text = text[:first] + table_pattern.sub(shifted, text[first:last]) + text[last:]
    return text


def period_margin(text, clock, period):
    """What a clock's minimum_period arcs leave of its period."""
    values = []
    for first, last in timing_spans(text, clock, {"minimum_period"}):
        values += [float(value) for value in re.findall(r'values\("([^"]+)"\)', text[first:last])]
    return period - max(values)


def set_library(text, name, voltage, temperature):
    text = re.sub(r"^library \(\S+\)", f"library ({name})", text, count=1, flags=re.M)
    text = re.sub(r"nom_voltage : [^;]*;", f"nom_voltage : {voltage:.2f};", text, count=1)
    return re.sub(r"nom_temperature : [^;]*;", f"nom_temperature : {temperature:.1f};", text, count=1)


def margins(model_path, tech, top):
    """Budget margin of every port in a model, as the check computes it."""
    model = check_views.read_model(model_path)
    settings = dict(re.findall(r"^(\w+)\s*:?=\s*(.*?)\s*$", tech.read_text(), re.M))
    drivers = check_views.read_drivers(Path(settings["LIB_SLOW"]))
    inputs, outputs = check_views.port_budgets()
    period, setup_uncertainty, _ = check_views.CLOCKS["func"]["clk"]
    clock_pin = model["pins"]["clk"]
    clock_transition = check_views.driven_transition(drivers[check_views.CLOCK_DRIVER], clock_pin["capacitance"])
    found = {}
    for name, (clock, delay) in inputs.items():
        if clock != "clk":
            continue
        pin = model["pins"][name]
        data_transition = check_views.driven_transition(drivers[check_views.INPUT_DRIVER], pin["capacitance"])
        setup = check_views.constraint(pin, check_views.SETUP_TYPES, clock, clock_transition, data_transition)
        used = setup + check_views.tree_path(model, clock, "max", clock_transition)
        found[name] = period - delay - setup_uncertainty - used
    for name, (clock, delay) in outputs.items():
        if clock != "clk":
            continue
        latest = check_views.output_delay(model["pins"][name], clock, clock_transition, early=False)
        used = latest - check_views.tree_path(model, clock, "min", clock_transition)
        found[name] = period - delay - setup_uncertainty - used
    return found


def main():
    parser = argparse.ArgumentParser(description="Write copies of the views, each with one fault.")
    parser.add_argument("views", type=Path, help="folder of the good views")
    parser.add_argument("out", type=Path, help="folder of the cases")
    parser.add_argument("--top", default="plcrx_lane")
    parser.add_argument("--tech", type=Path, default=Path("build/flow/tech/tech.mk"))
    args = parser.parse_args()
    top = args.top
    good = sorted(path for path in args.views.iterdir() if path.is_file() and path.name.startswith(top))
    lef = (args.views / f"{top}.lef").read_text()
    slow_name = f"{top}_func_ss_100C_1v60.lib"
    fast_name = f"{top}_func_ff_n40C_1v95.lib"
    slow = (args.views / slow_name).read_text()
    fast = (args.views / fast_name).read_text()
    found = margins(args.views / slow_name, args.tech, top)
    setup_margin = found["scan_in[5]"]
    output_margin = found["dec_data[0]"]
    clock_margin = period_margin(slow, "clk", check_views.CLOCKS["func"]["clk"][0])

    # Each case: the file that it changes, its new content (None leaves it
    # out) and the failure that the check must report
    cases = {
        "bit_order": (f"{top}.lef", swap_pins(lef, "fe_i[0]", "fe_i[1]"), "bit 1 of fe_i lies west of bit 0"),
        "north_pin": (f"{top}.lef", to_north(lef, "dec_valid"), "pin dec_valid does not touch the south edge"),
        "group_order": (f"{top}.lef", swap_pins(lef, "clk", "hclk"), "does not lie east of group"),
        "empty_view": (f"{top}_ff_n40C_1v95.spef", "", "is empty"),
        "missing_view": (f"{top}_shift_ss_100C_1v60.lib", None, "is missing"),
        "missing_port": (slow_name, cut(slow, [pin_span(slow, "scan_out[3]")]),
                         "ports missing from the func at ss_100C_1v60 model: ['scan_out[3]']"),
        "missing_setup": (slow_name, cut(slow, timing_spans(slow, "fe_i[3]", {"setup_rising"})),
                          "input fe_i[3] has no setup arc to clk"),
        "missing_output_arc": (slow_name, cut(slow, timing_spans(slow, "hrdata[5]", {"rising_edge"})),
                               "output hrdata[5] has no clock-to-output arc from hclk"),
        "wrong_clock": (slow_name, slow[:pin_span(slow, "hsel")[0]]
                        + slow[slice(*pin_span(slow, "hsel"))].replace('related_pin : "hclk"', 'related_pin : "clk"')
                        + slow[pin_span(slow, "hsel")[1]:],
                        "input hsel has arcs to ['clk'] in the func at ss_100C_1v60 model"),
        "reset_arc": (slow_name, cut(slow, timing_spans(slow, "rst_n", {"setup_rising"})),
                      "reset rst_n has no setup or recovery arc to clk"),
        "reset_removal": (slow_name, cut(slow, timing_spans(slow, "hresetn", {"hold_rising"})),
                          "input hresetn has no hold arc to hclk"),
        "slow_clock": (slow_name, shift_values(slow, timing_spans(slow, "clk", {"minimum_period"}),
                                               ["rise_constraint", "fall_constraint"], clock_margin + OVERRUN_NS),
                       "clk needs a period of"),
        "setup_budget": (slow_name, shift_values(slow, timing_spans(slow, "scan_in[5]", {"setup_rising"}),
                                                 ["rise_constraint", "fall_constraint"], setup_margin + OVERRUN_NS),
                         "input scan_in[5] needs"),
        "output_budget": (slow_name, shift_values(slow, timing_spans(slow, "dec_data[0]", {"rising_edge"}, early=False),
                                                  ["cell_rise", "cell_fall"], output_margin + OVERRUN_NS),
                          "output dec_data[0] needs"),
        "hold_budget": (fast_name, shift_values(fast, timing_spans(fast, "haddr[2]", {"hold_rising"}),
                                                ["rise_constraint", "fall_constraint"], 2.0),
                        "input haddr[2] must hold"),
        "slow_fast_model": (fast_name, set_library(slow, f"{top}_func_ff_n40C_1v95", 1.95, -40.0),
                            "not below the"),
        "wrong_corner": (fast_name, set_library(fast, f"{top}_func_ff_n40C_1v95", 1.60, 100.0),
                         "claims 1.6 V and 100.0 C"),
    }
    for case, (changed, content, expected) in cases.items():
        folder = args.out / case
        folder.mkdir(parents=True, exist_ok=True)
        for path in folder.iterdir():
            path.unlink()
        for path in good:
            if path.name != changed:
                (folder / path.name).symlink_to(path.resolve())
        if content is not None:
            (folder / changed).write_text(content)
        (args.out / f"{case}.expected").write_text(expected + "\n")
    print(f"make_inputs: {len(cases)} cases; setup case {setup_margin + OVERRUN_NS:.3f} ns on scan_in[5], "
          f"output case {output_margin + OVERRUN_NS:.3f} ns on dec_data[0]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
