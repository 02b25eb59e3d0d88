#!/usr/bin/env python3
# ============================================================================
# timing_excerpt.py : worst paths of a timing report with clock arrivals
# ============================================================================

import argparse
import re
import sys

ROW = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]?\s*(.*)$")
EDGE = re.compile(r"clock (\S+) \((rise|fall) edge\)")


def fail(message):
    print(f"timing_excerpt: {message}", file=sys.stderr)
    sys.exit(1)


def time_of(line):
    """The Time column of a report row, the last number before the description."""
    numbers = re.findall(r"-?\d+\.\d+", line.split("^")[0].split(" v ")[0])
    if not numbers:
        fail(f"unparsed row {line.strip()!r}")
    return float(numbers[-1])


def parse(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if end is None or slack is None:
            fail(f"path from {start} has no endpoint or slack")
        end = end.group(1)
        lines = block.splitlines()
        arrival = next(index for index, line in enumerate(lines) if "data arrival time" in line)

        launch = None
        for line in lines[:arrival]:
            if "input external delay" in line:
                launch = time_of(line)
                break
            if re.search(rf"\s{re.escape(start)}/CLK \(", line):
                launch = time_of(line)
                break
        capture = None
        edge = None
        for line in lines[arrival + 1:]:
            found = EDGE.search(line)
            if found and edge is None:
                edge = time_of(line)
            if "output external delay" in line and edge is not None:
                capture = time_of(line) - edge
                break
            if re.search(rf"\s{re.escape(end)}/(CLK|GATE) \(", line) and edge is not None and "/GATE" not in line:
                capture = time_of(line) - edge
                break
        paths.append((float(slack.group(1)), start, end, launch, capture))
    if not paths:
        fail("no path in the report")
    return sorted(paths)


def main():
    parser = argparse.ArgumentParser(description="Worst paths of a timing report, with their clock arrivals")
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    try:
        text = open(args.report).read()
    except OSError as error:
        fail(f"cannot read {args.report}: {error}")
    paths = parse(text)
    print(args.title)
    print(f"{'slack':>8}  {'launch':>7}  {'capture':>7}  start -> end")
    for slack, start, end, launch, capture in paths[:args.count]:
        launch_text = "-" if launch is None else f"{launch:.3f}"
        capture_text = "-" if capture is None else f"{capture:.3f}"
        print(f"{slack:8.4f}  {launch_text:>7}  {capture_text:>7}  {start} -> {end}")


if __name__ == "__main__":
    main()
