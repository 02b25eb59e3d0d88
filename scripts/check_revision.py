#!/usr/bin/env python3
# ============================================================================
# check_revision.py : revision tie cells and their bits in a netlist
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

CELL = "u_register_file.u_revision.g_bit[{}].u_cell"
MASTER = "sky130_fd_sc_hd__conb_1"
BITS = 8

VERILOG_PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
VERILOG_INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
DEF_NET = re.compile(r"^\s*-\s+(\S+)(.*?);", re.M | re.S)
DEF_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def verilog_literal(text):
    match = re.fullmatch(r"\s*(?:(\d+)\s*)?'\s*([hHdDbBoO])\s*([0-9a-fA-F_]+)\s*", text)
    if match is None:
        return int(text, 0)
    base = {"h": 16, "d": 10, "b": 2, "o": 8}[match.group(2).lower()]
    return int(match.group(3).replace("_", ""), base)


def def_unescape(name):
    return name.replace("\\", "")


def from_verilog(text):
    """Cell pins of the revision cells and the number of pins on each net."""
    pins_on_net = {}
    cells = {}
    for master, name, body in VERILOG_INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = dict(VERILOG_PIN.findall(body))
        for net in pins.values():
            if net:
                pins_on_net[net] = pins_on_net.get(net, 0) + 1
        if name.startswith("u_register_file.u_revision."):
            cells[name] = (master, pins)
    return cells, pins_on_net


def from_def(text):
    components = re.search(r"^COMPONENTS\b.*?^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS\b.*?^END NETS", text, re.M | re.S)
    if components is None or nets is None:
        raise ValueError("no COMPONENTS or NETS section")
    cells = {}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(0), re.M):
        name = def_unescape(name)
        if name.startswith("u_register_file.u_revision."):
            cells[name] = (master, {})
    pins_on_net = {}
    for net, body in DEF_NET.findall(nets.group(0)):
        pins = DEF_PIN.findall(body.split("+")[0])
        pins_on_net[net] = len(pins)
        for inst, pin in pins:
            inst = def_unescape(inst)
            if inst in cells:
                cells[inst][1][pin] = net
    return cells, pins_on_net


def main():
    parser = argparse.ArgumentParser(description="Check the revision tie cells of a netlist or layout")
    parser.add_argument("files", nargs="+", help="Verilog netlists or DEF layouts")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design file whose define PLCRX_REVISION gives the value")
    source.add_argument("--value", help="expected value, such as 0x13 or 8'h13")
    args = parser.parse_args()

    if args.design:
        defines = json.load(open(args.design)).get("defines") or {}
        if "PLCRX_REVISION" not in defines:
            print(f"check_revision: {args.design} has no define PLCRX_REVISION", file=sys.stderr)
            return 2
        expected = verilog_literal(defines["PLCRX_REVISION"])
    else:
        expected = verilog_literal(args.value)

    failed = False
    for name in args.files:
        path = Path(name)
        if not path.is_file():
            print(f"check_revision: {path} is missing", file=sys.stderr)
            return 2
        text = path.read_text(errors="replace")
        try:
            cells, pins_on_net = from_def(text) if path.suffix == ".def" else from_verilog(text)
        except ValueError as error:
            print(f"check_revision: {path}: {error}", file=sys.stderr)
            return 2

        value = 0
        problems = []
        for bit in range(BITS):
            cell = CELL.format(bit)
            if cell not in cells:
                problems.append(f"bit {bit}: no cell {cell}")
                continue
            master, pins = cells[cell]
            if master != MASTER:
                problems.append(f"bit {bit}: {cell} is a {master}")
                continue
            loaded = [pin for pin in ("HI", "LO") if pins.get(pin) and pins_on_net.get(pins[pin], 0) > 1]
            if len(loaded) != 1:
                problems.append(f"bit {bit}: loads on {loaded or 'neither'} of HI and LO")
                continue
            value |= (loaded[0] == "HI") << bit
        extra = len(cells) - BITS
        if extra > 0:
            problems.append(f"{extra} more cells in u_register_file.u_revision")

        if problems:
            failed = True
            for problem in problems:
                print(f"FAIL  {path}: {problem}")
        elif value != expected:
            failed = True
            print(f"FAIL  {path}: revision cells give 0x{value:02x}, expected 0x{expected:02x}")
        else:
            print(f"PASS  {path}: {BITS} revision cells give 0x{value:02x} "
                  f"(release {value >> 4}.{value & 15})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
