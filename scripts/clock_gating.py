#!/usr/bin/env python3
# ============================================================================
# clock_gating.py : share of flops behind a clock gate, by unit
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
MODULE = re.compile(r"^\s*module\s", re.M)
END = re.compile(r"^\s*endmodule\b", re.M)
HEADER = re.compile(r"^\s*sky130_\w+\s+(\\\S+|\w+)\s*\(", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", re.M)
FLOP = re.compile(r"sky130_fd_sc_hd__s?e?df\w*_\d+$")
GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
TREE = re.compile(r"sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|buf|inv|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
CLOCK_PINS = ("CLK", "CLK_N")


def unit_of(name):
    match = re.match(r"\\?(u_[A-Za-z0-9_]+)\.", name)
    return match.group(1) if match else "top"


def fail(message):
    print(f"clock_gating: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Count flops behind a clock gate in a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--min-share", type=float, help="fail below this share of gated flops, in percent")
    parser.add_argument("--unit", action="append", default=[], help="apply --min-share to this unit only")
    parser.add_argument("--out", help="also write the table to this file")
    args = parser.parse_args()

    try:
        text = Path(args.netlist).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {args.netlist}: {error}")

    # Every kit cell must parse, and the netlist must be flat
    modules = len(MODULE.findall(text))
    ends = len(END.findall(text))
    if modules != 1 or ends != 1:
        fail(f"{args.netlist} holds {modules} module and {ends} endmodule lines, not one flat module")
    instances = INSTANCE.findall(text)
    headers = len(HEADER.findall(text))
    if headers != len(instances):
        fail(f"{args.netlist}: {headers - len(instances)} of {headers} cell instances could not be parsed")

    driver = {}
    flops = []
    for master, name, body in instances:
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (master, name, pins)
        if FLOP.match(master):
            clock = next((pins[pin] for pin in CLOCK_PINS if pin in pins), None)
            if clock is None:
                fail(f"flop {name} ({master}) has no clock pin")
            flops.append((name, clock))
    alias = {left.strip(): right.strip() for left, right in ASSIGN.findall(text)}
    if not flops:
        fail(f"no flops found in {args.netlist}")

    # A gate whose enable is tied high never stops its clock
    def constant_high(net):
        net = alias.get(net, net)
        if net is None or re.fullmatch(r"1'(b|h)1", net):
            return True
        source = driver.get(net)
        return source is not None and source[0].startswith("sky130_fd_sc_hd__conb_") and source[2].get("HI") == net

    # Walk each clock net back through the tree buffers and inverters
    gated_net = {}

    def gated(net):
        seen = []
        result = False
        while net not in gated_net:
            seen.append(net)
            if net in alias:
                net = alias[net]
                continue
            source = driver.get(net)
            if source is None:
                break
            master, _, pins = source
            if GATE.match(master):
                result = not constant_high(pins.get("GATE"))
                break
            if TREE.match(master) and "A" in pins and len(seen) < 64:
                net = pins["A"]
                continue
            break
        else:
            result = gated_net[net]
        for visited in seen:
            gated_net[visited] = result
        return result

    total = Counter()
    behind = Counter()
    for name, clock in flops:
        unit = unit_of(name)
        total[unit] += 1
        behind[unit] += gated(clock)

    width = max(len(unit) for unit in total) + 2
    lines = [f"{'unit':<{width}} {'flops':>6} {'gated':>6} {'share':>7}"]
    for unit in sorted(total, key=lambda name: -total[name]):
        share = 100.0 * behind[unit] / total[unit]
        lines.append(f"{unit:<{width}} {total[unit]:>6} {behind[unit]:>6} {share:>6.1f}%")
    all_flops = sum(total.values())
    all_gated = sum(behind.values())
    lines.append(f"{'total':<{width}} {all_flops:>6} {all_gated:>6} {100.0 * all_gated / all_flops:>6.1f}%")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.out:
        Path(args.out).write_text(report)

    if args.min_share is not None:
        checked = args.unit or ["total"]
        for unit in checked:
            if unit == "total":
                flops_in, gated_in = all_flops, all_gated
            elif unit in total:
                flops_in, gated_in = total[unit], behind[unit]
            else:
                fail(f"unit {unit} has no flops in {args.netlist}")
            share = 100.0 * gated_in / flops_in
            if share < args.min_share:
                fail(f"{unit}: {share:.1f}% of flops gated, below {args.min_share:.1f}%")


if __name__ == "__main__":
    main()
