#!/usr/bin/env python3
# ============================================================================
# figures.py : collect unit testbench latencies and check their targets
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# name: (expected value, upper limit, where the value is stated)
# The FFT engine has a butterfly pipeline of 7 cycles and 2 cycles of start
# and finish, so a 256-point transform takes 1,024 + 7 + 2 cycles.
TARGETS = {
    "fft256_cycles":    (1033, 1100, "Specification, section 13"),
    "deint_acs_cycles": (5,    5,    "Specification, section 10.1"),
}

# A figure line starts with a name ending in _cycles, then its value
FIGURE_LINE = re.compile(r"^([a-z][a-z0-9_]*_cycles)\b(.*)$")
INTEGER = re.compile(r"^-?[0-9]+$")


# ----------------------------------------------------------------------------
# Collection from testbench logs
# ----------------------------------------------------------------------------
def collect(logs, out):
    rows = []
    for log in logs:
        path = Path(log)
        run = path.parent.name
        if not path.is_file():
            print(f"figures: {run}: no log, the testbench did not run")
            continue
        for line in path.read_text(errors="replace").splitlines():
            match = FIGURE_LINE.match(line.strip())
            if match:
                value = match.group(2).strip() or "-"
                rows.append((match.group(1), value, run))

    with open(out, "w") as handle:
        handle.write(f"# {'figure':<20} {'value':<8} run\n")
        for name, value, run in rows:
            handle.write(f"{name:<22} {value:<8} {run}\n")
    return 0


# ----------------------------------------------------------------------------
# Check against the targets
# ----------------------------------------------------------------------------
def read_figures(path):
    figures = {}
    unreadable = set()
    problems = []
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        name = fields[0]
        run = fields[2] if len(fields) > 2 else "?"
        if len(fields) < 2 or not INTEGER.match(fields[1]):
            problems.append(f"line {number}: cannot read a value for {name}: {line.strip()!r}")
            unreadable.add(name)
            continue
        figures.setdefault(name, []).append((int(fields[1]), run))
    return figures, unreadable, problems


def check(path, expected_overrides):
    targets = dict(TARGETS)
    for name, value in expected_overrides.items():
        if name not in targets:
            print(f"figures: no target named {name}")
            return 1
        _, limit, _ = targets[name]
        targets[name] = (value, limit, "--expect")

    if not Path(path).is_file():
        print(f"figures: {path} does not exist")
        return 1

    figures, unreadable, problems = read_figures(path)
    failed = len(problems) > 0
    for problem in problems:
        print(f"figures: {problem}")

    print(f"{'figure':<20} {'measured':>9} {'expected':>9} {'limit':>7}  result")
    for name, (expected, limit, source) in targets.items():
        values = figures.get(name, [])
        distinct = sorted({value for value, _ in values})
        if name in unreadable:
            result = "FAIL  unreadable value"
            shown = "?"
        elif not values:
            result = "FAIL  missing"
            shown = "-"
        elif len(distinct) > 1:
            result = "FAIL  runs disagree: " + ", ".join(f"{value} ({run})" for value, run in values)
            shown = "?"
        else:
            measured = distinct[0]
            shown = str(measured)
            if measured < 0:
                result = "FAIL  not measured"
            elif measured > limit:
                result = "FAIL  above the limit"
            elif measured != expected:
                result = f"FAIL  differs from the value of {source}"
            else:
                result = "PASS"
        failed = failed or result != "PASS"
        print(f"{name:<20} {shown:>9} {expected:>9} {limit:>7}  {result}")

    for name in sorted(set(figures) - set(targets)):
        values = ", ".join(str(value) for value, _ in figures[name])
        print(f"{name:<20} {values:>9} {'':>9} {'':>7}  not checked")

    print("FIGURES FAIL" if failed else "FIGURES PASS")
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def expectation(text):
    name, separator, value = text.partition("=")
    if not separator or not INTEGER.match(value.strip()):
        raise argparse.ArgumentTypeError(f"expected NAME=VALUE, got {text!r}")
    return name.strip(), int(value)


def main():
    parser = argparse.ArgumentParser(description="Unit testbench figures and their targets.")
    commands = parser.add_subparsers(dest="command", required=True)

    collect_parser = commands.add_parser("collect", help="gather figure lines from run logs")
    collect_parser.add_argument("logs", nargs="+", help="run.log of each testbench run")
    collect_parser.add_argument("--out", required=True, help="figures file to write")

    check_parser = commands.add_parser("check", help="compare a figures file with the targets")
    check_parser.add_argument("figures", help="figures file written by collect")
    check_parser.add_argument("--expect", type=expectation, action="append", default=[],
                              metavar="NAME=VALUE", help="expected value in place of the table's")

    arguments = parser.parse_args()
    if arguments.command == "collect":
        return collect(arguments.logs, arguments.out)
    return check(arguments.figures, dict(arguments.expect))


if __name__ == "__main__":
    sys.exit(main())
