#!/usr/bin/env python3
# ============================================================================
# timing_estimates.py : path slack and delays by flow stage
# ============================================================================

import argparse
import re
import sys

STAGES = ["placed", "cts", "groute", "routed"]
STAGE_TITLES = {"placed": "Placement", "cts": "Clock tree", "groute": "Global route", "routed": "Extracted"}

NUMBER = re.compile(r"^\s*-?\d+\.\d+$")


class PathError(Exception):
    pass


def split_line(text):
    """Numbers at the left of a path line, and the description after them."""
    words = text.split()
    numbers = []
    while words and NUMBER.match(words[0]):
        numbers.append(float(words.pop(0)))
    return numbers, " ".join(words)


def parse_path(lines, endpoint):
    start = None
    for text in lines:
        if text.startswith("Startpoint:"):
            start = text.split()[1]
            break
    if start is None:
        raise PathError(f"{endpoint}: no startpoint")

    section = "launch"
    launch = capture = 0.0
    values = {}
    data = []
    for text in lines:
        numbers, description = split_line(text)
        if not numbers:
            continue
        if description == "data arrival time":
            section = "capture"
            continue
        if description.startswith("slack ("):
            values["slack"] = numbers[0]
            continue
        if description in ("data required time", "") or re.match(r"^clock \S+ \((rise|fall) edge\)$", description):
            continue
        delay = numbers[-2] if len(numbers) >= 2 else 0.0
        if description in ("clock uncertainty", "clock reconvergence pessimism", "library setup time",
                           "library hold time"):
            values[description] = delay
            continue
        if description.endswith("external delay"):
            values["external"] = values.get("external", 0.0) + delay
            continue
        pin = re.match(r"^[\^v] (\S+) \(([^)]+)\)$", description)
        if section == "launch":
            # A port's own line is the first arc of the data path
            if pin and pin.group(1) == start:
                section = "data"
            else:
                launch += delay
                if pin and pin.group(1).startswith(start + "/"):
                    section = "data"
                continue
        if section == "data":
            if not pin:
                raise PathError(f"{endpoint}: unparsed line '{text.strip()}'")
            data.append({"pin": pin.group(1), "cell": pin.group(2), "delay": delay,
                         "cap": numbers[0] if len(numbers) == 4 else None})
        else:
            capture += delay

    if "slack" not in values or section != "capture" or not data:
        raise PathError(f"{endpoint}: incomplete path report")

    cell_delay = 0.0
    wire_delay = 0.0
    levels = 0
    nets = []
    # Data lines alternate between a cell's output and the next input, so the
    # first is a cell arc and every second one after it a wire
    for index, pin in enumerate(data):
        if index % 2 == 0:
            cell_delay += pin["delay"]
            levels += 1
            nets.append({"driver": pin["pin"], "cell": pin["cell"], "cell_delay": pin["delay"],
                         "cap": pin["cap"], "wire_delay": 0.0})
        else:
            wire_delay += pin["delay"]
            nets[-1]["wire_delay"] = pin["delay"]
    return {
        "endpoint": endpoint,
        "start": start,
        "slack": values["slack"],
        "launch": launch,
        "capture": capture,
        "cells": cell_delay,
        "wires": wire_delay,
        "levels": levels,
        "uncertainty": values.get("clock uncertainty", 0.0),
        "external": values.get("external", 0.0),
        "crpr": values.get("clock reconvergence pessimism", 0.0),
        "setup": values.get("library setup time", values.get("library hold time", 0.0)),
        "nets": nets,
    }


def read_report(path):
    paths = {}
    current = None
    block = []
    with open(path) as report:
        for text in report:
            text = text.rstrip("\n")
            if text.startswith("missing "):
                raise PathError(f"{path}: endpoint {text.split()[1]} is not in this stage's netlist")
            if text.startswith("endpoint ") or text.startswith("summary "):
                if current is not None:
                    paths[current] = parse_path(block, current)
                current = text.split()[1] if text.startswith("endpoint ") else None
                block = []
            elif current is not None:
                block.append(text)
    if not paths:
        raise PathError(f"{path}: no paths")
    return paths


def short(name, width):
    return name if len(name) <= width else name[: width - 2] + ".."


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder with placed.rpt, cts.rpt, groute.rpt and routed.rpt")
    parser.add_argument("--nets", type=int, default=1, help="paths whose nets are compared one by one")
    args = parser.parse_args()

    try:
        stages = {stage: read_report(f"{args.folder}/{stage}.rpt") for stage in STAGES}
    except (OSError, PathError) as error:
        print(f"timing_estimates: {error}", file=sys.stderr)
        return 1
    endpoints = list(stages["routed"])
    for stage in STAGES:
        missing = [name for name in endpoints if name not in stages[stage]]
        if missing:
            print(f"timing_estimates: {stage} lacks {missing[0]}", file=sys.stderr)
            return 1

    # Slack by stage
    print("Setup slack at ss_100C_1v60 by stage, ns")
    print(f"{'Endpoint':44s} " + " ".join(f"{STAGE_TITLES[s]:>12s}" for s in STAGES) + f" {'Route-ext':>10s}")
    for name in endpoints:
        slacks = [stages[s][name]["slack"] for s in STAGES]
        print(f"{short(name, 44):44s} " + " ".join(f"{v:12.3f}" for v in slacks) + f" {slacks[2] - slacks[3]:10.3f}")
    worst = [min(stages[s][n]["slack"] for n in endpoints) for s in STAGES]
    print(f"{'worst of the ten':44s} " + " ".join(f"{v:12.3f}" for v in worst) + f" {worst[2] - worst[3]:10.3f}")
    print()

    # Delays by stage, summed over the ten paths
    print("Delays by stage, mean of the ten paths, ns")
    fields = ["launch", "capture", "external", "cells", "wires", "levels", "crpr", "setup", "slack"]
    print(f"{'Stage':14s} " + " ".join(f"{f:>9s}" for f in fields))
    for stage in STAGES:
        means = [sum(stages[stage][n][f] for n in endpoints) / len(endpoints) for f in fields]
        print(f"{STAGE_TITLES[stage]:14s} " + " ".join(f"{v:9.3f}" for v in means))
    print()

    # Net by net on the worst extracted paths, global route against extraction
    for name in endpoints[: args.nets]:
        routed = stages["routed"][name]
        estimate = {net["driver"]: net for net in stages["groute"][name]["nets"]}
        print(f"Nets of the path to {name}, global route against extraction")
        print(f"{'Driver':34s} {'cap est':>8s} {'cap ext':>8s} {'wire est':>9s} {'wire ext':>9s} "
              f"{'cell est':>9s} {'cell ext':>9s}")
        for net in routed["nets"]:
            other = estimate.get(net["driver"])
            if other is None:
                print(f"{short(net['driver'], 34):34s} {'':>8s} {net['cap'] or 0:8.4f} {'':>9s} "
                      f"{net['wire_delay']:9.4f} {'':>9s} {net['cell_delay']:9.4f}")
                continue
            print(f"{short(net['driver'], 34):34s} {other['cap'] or 0:8.4f} {net['cap'] or 0:8.4f} "
                  f"{other['wire_delay']:9.4f} {net['wire_delay']:9.4f} "
                  f"{other['cell_delay']:9.4f} {net['cell_delay']:9.4f}")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
