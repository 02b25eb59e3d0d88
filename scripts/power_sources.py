#!/usr/bin/env python3
# ============================================================================
# power_sources.py : supply feed points at the west and east edges
# ============================================================================

import argparse
import re
import sys
import tomllib
from pathlib import Path

# Feed points sit 0.8 um inside the die on every met5 strap, where the chip's
# met5 straps enter the block


def feed_points(def_file):
    text = Path(def_file).read_text()
    dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / dbu for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    body = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S).group(0)
    points = {}
    for net in ("VPWR", "VGND"):
        block = re.search(rf"^\s*- {net}\b.*?;\s*$", body, re.M | re.S).group(0)
        straps = sorted({(int(y) / dbu, int(x0) / dbu, int(x1) / dbu) for x0, y, x1, _ in
                         re.findall(r"met5 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
                         if int(x0) / dbu <= die[0] + 1.0 and int(x1) / dbu >= die[2] - 1.0})
        points[net] = []
        for y, west, east in straps:
            points[net].append(["met5", round(west + 0.8, 2), round(y, 2)])
            points[net].append(["met5", round(east - 0.8, 2), round(y, 2)])
    return points


def main():
    parser = argparse.ArgumentParser(description="Feed points of the supply straps at the die's west and east edges.")
    parser.add_argument("def_file")
    parser.add_argument("--check", help="sign-off configuration whose power.sources must equal these points")
    args = parser.parse_args()
    points = feed_points(args.def_file)

    if args.check:
        with open(args.check, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
        for net, wanted in points.items():
            if sources.get(net) != wanted:
                print(f"power_sources: power.sources.{net} in {args.check} does not match the straps of {args.def_file}")
                return 1
        print(f"power_sources: {sum(map(len, points.values()))} feed points match the straps")
        return 0

    for net, net_points in points.items():
        items = [f'["met5", {x:.2f}, {y:.2f}]' for _, x, y in net_points]
        rows = [", ".join(items[index:index + 4]) for index in range(0, len(items), 4)]
        print(f"sources.{net} = [\n    " + ",\n    ".join(rows) + ",\n]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
