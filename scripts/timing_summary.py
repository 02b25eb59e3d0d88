#!/usr/bin/env python3
# ============================================================================
# timing_summary.py : short timing report of the routed layout
# ============================================================================

import argparse
import os
import statistics
import sys

from timing_estimates import PathError, parse_path


class SummaryError(Exception):
    pass


def read_corner(path):
    corner = {"paths": [], "clocks": {}, "macro_pins": {}}
    with open(path) as report:
        lines = report.read().split("\n")
    block = None
    for text in lines + ["end"]:
        words = text.split()
        if text.startswith(("path ", "clock ", "macro_pin ")) or text == "end":
            if block is not None:
                corner["paths"].append(parse_path(block[1], block[0]))
                block = None
        if text.startswith("corner "):
            corner["name"] = words[1]
        elif text.startswith("parasitics "):
            corner["spef"] = words[1]
            corner["unannotated"] = int(words[2])
            corner["nets"] = int(words[3])
        elif text.startswith("path "):
            corner["kind"] = words[1]
            block = (words[2], [])
        elif text.startswith("clock "):
            corner["clocks"].setdefault(words[1], {})[words[2]] = [float(value) for value in words[3:]]
        elif text.startswith("macro_pin "):
            corner["macro_pins"][words[1]] = (float(words[2]), words[3])
        elif block is not None:
            block[1].append(text)
    for key in ("name", "spef", "kind"):
        if key not in corner:
            raise SummaryError(f"{path}: no {key} line")
    if not corner["paths"]:
        raise SummaryError(f"{path}: no paths")
    if not corner["macro_pins"]:
        raise SummaryError(f"{path}: no SRAM address or mask pins")
    return corner


def unit(name):
    head = name.split(".")[0].split("/")[0]
    return head if head.startswith("u_") else "top"


def path_table(paths):
    rows = [("Start", "End", "Unit", "Levels", "Slack (ns)")]
    for path in paths:
        rows.append((path["start"], path["endpoint"], unit(path["endpoint"]), str(path["levels"]),
                     f"{path['slack']:+.3f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    lines = []
    for index, row in enumerate(rows):
        lines.append("  ".join(value.ljust(width) if column < 3 else value.rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))))
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True, help="session output of the slow corner")
    parser.add_argument("--hold", required=True, help="session output of the fast corner")
    parser.add_argument("--layout", required=True, help="the database that was timed")
    parser.add_argument("--clocks", nargs="+", default=["clk", "hclk"])
    parser.add_argument("--macro-pin-slew", type=float, required=True,
                        help="limit in ns on the slews of the SRAM address and mask pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        corners = [read_corner(args.setup), read_corner(args.hold)]
        for corner in corners:
            if os.path.getmtime(corner["spef"]) < os.path.getmtime(args.layout):
                raise SummaryError(f"{corner['spef']} is older than {args.layout}")
            for clock in args.clocks:
                arrivals = corner["clocks"].get(clock, {})
                if not arrivals.get("flops"):
                    raise SummaryError(f"{corner['name']}: clock {clock} has no flip-flop sinks")
                if "ports" not in arrivals or "macros" not in arrivals:
                    raise SummaryError(f"{corner['name']}: clock {clock} lacks its port or SRAM arrivals")
    except (OSError, PathError, SummaryError) as error:
        print(f"timing_summary: {error}", file=sys.stderr)
        return 1

    setup, hold = corners
    lines = [f"Timing summary of {args.layout}, mode func", ""]
    lines.append("Parasitics:")
    for corner in corners:
        lines.append(f"  {corner['name']}: {corner['spef']} "
                     f"({corner['unannotated']} of {corner['nets']} nets without wires)")
    lines += ["", f"Worst setup paths at {setup['name']}", ""]
    lines += path_table(setup["paths"])
    lines += ["", f"Worst hold path at {hold['name']}", ""]
    lines += path_table(hold["paths"][:1])

    lines += ["", "Late clock arrival at the flip-flop clock pins, derates included, ns", ""]
    header = ("Clock", "Corner", "Flops", "Min", "Mean", "Max", "Skew", "Port regs", "Port skew", "SRAM pins")
    rows = [header]
    for clock in args.clocks:
        for corner in corners:
            arrivals = corner["clocks"][clock]
            flops = arrivals["flops"]
            ports = arrivals["ports"]
            macros = arrivals["macros"]
            rows.append((clock, corner["name"], str(len(flops)), f"{min(flops):.3f}",
                         f"{statistics.mean(flops):.3f}", f"{max(flops):.3f}", f"{max(flops) - min(flops):.3f}",
                         str(len(ports)), f"{max(ports) - min(ports):.3f}" if ports else "none",
                         f"{min(macros):.3f} to {max(macros):.3f}" if macros else "none"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for index, row in enumerate(rows):
        lines.append("  ".join(value.ljust(width) if column < 2 else value.rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))))
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))

    lines += ["", f"Slew at the SRAM address and mask pins, ns, against the limit of {args.macro_pin_slew:.3f}", ""]
    rows = [("Corner", "Pins", "Tied", "Least driven", "Worst", "Worst pin", "Over the limit")]
    over = []
    for corner in corners:
        slews = {pin: slew for pin, (slew, _source) in corner["macro_pins"].items()}
        driven = [slew for slew, source in corner["macro_pins"].values() if source == "driven"]
        worst = max(slews, key=slews.get)
        above = sorted(pin for pin, slew in slews.items() if slew > args.macro_pin_slew)
        over += [f"{corner['name']} {pin} {slews[pin]:.3f}" for pin in above]
        rows.append((corner["name"], str(len(slews)), str(len(slews) - len(driven)),
                     f"{min(driven):.3f}" if driven else "none", f"{slews[worst]:.3f}", worst, str(len(above))))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for index, row in enumerate(rows):
        lines.append("  ".join(value.ljust(width) if column in (0, 5) else value.rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))))
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))

    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    print(text, end="")
    for pin in over:
        print(f"timing_summary: SRAM pin over {args.macro_pin_slew:.3f} ns: {pin}", file=sys.stderr)
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
