#!/usr/bin/env python3
# ============================================================================
# make_inputs.py : netlists with a cut, bypassed and inverted scan link
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def instance_span(text, name):
    written = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "
    match = re.search(r"^\s*sky130_\w+\s+" + re.escape(written) + r"\s*\(", text, re.M)
    if match is None:
        raise ValueError(f"no instance {name}")
    return match.start(), text.index(");", match.end())


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SCD\((\\\S+ |[^()\s]*)\)", text[start:end])
    if match is None:
        raise ValueError(f"{name} has no SCD connection")
    return start + match.start(), start + match.end(), match.group(1)


def main():
    parser = argparse.ArgumentParser(description="Break one scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("order", help="chain order written by scan_chains.py")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=3)
    options = parser.parse_args()

    chain = []
    for line in Path(options.order).read_text().splitlines():
        index, _position, _parity, flop = line.split(maxsplit=3)
        if int(index) == options.chain:
            chain.append(flop)
    if len(chain) < 3:
        print(f"make_inputs: chain {options.chain} has {len(chain)} flops", file=sys.stderr)
        return 1
    text = Path(options.netlist).read_text()
    middle = len(chain) // 2

    try:
        # Cut: the middle flop's scan input left open
        start, end, _net = scan_input(text, chain[middle])
        cut = text[:start] + ".SCD()" + text[end:]

        # Bypass: the next flop takes the middle flop's scan input, so the
        # chain stays continuous and one flop short
        _start, _end, source = scan_input(text, chain[middle])
        start, end, _net = scan_input(text, chain[middle + 1])
        bypass = text[:start] + f".SCD({source})" + text[end:]

        # Inverted: an inverter between the middle flop and its scan input,
        # declared ahead of the first cell so that the net is known there
        start, end, source = scan_input(text, chain[middle])
        inverted = text[:start] + ".SCD(scan_case_inverted)" + text[end:]
        first_cell = re.search(r"^\s*sky130_\w+\s", inverted, re.M).start()
        inverter = ("  wire scan_case_inverted;\n"
                    f"  sky130_fd_sc_hd__inv_1 scan_case_inverter (.A({source}), .Y(scan_case_inverted));\n")
        inverted = inverted[:first_cell] + inverter + inverted[first_cell:]
    except ValueError as problem:
        print(f"make_inputs: {problem}", file=sys.stderr)
        return 1

    for case, netlist in (("cut", cut), ("bypass", bypass), ("inverted", inverted)):
        folder = Path(options.out) / case
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "netlist.v").write_text(netlist)
    print(f"make_inputs: chain {options.chain} cut, bypassed and inverted at {chain[middle]}, "
          f"flop {middle} of {len(chain)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
