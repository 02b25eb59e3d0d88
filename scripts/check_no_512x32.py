#!/usr/bin/env python3
# ============================================================================
# check_no_512x32.py : fail on any instance of a withdrawn 512x32 macro
# ============================================================================

import re
import sys
from pathlib import Path

# Any 512-word, 32-bit SRAM master of the kit, whatever its port set
WITHDRAWN = re.compile(r"\bsky130_sram_\w*32x512\w*\b")

# Verilog instance: master, optional parameters, instance name, open paren
VERILOG_INSTANCE = re.compile(r"^\s*(\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(", re.M)
# DEF component: - name master
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def instances(path):
    text = path.read_text(errors="replace")
    if path.suffix == ".def":
        body = re.search(r"^COMPONENTS\b.*?^END COMPONENTS", text, re.M | re.S)
        if body is None:
            raise ValueError(f"{path}: no COMPONENTS section")
        return [(name, master) for name, master in DEF_COMPONENT.findall(body.group(0))]
    return [(name, master) for master, name in VERILOG_INSTANCE.findall(text) if master != "module"]


def main():
    if len(sys.argv) < 2:
        print("usage: check_no_512x32.py NETLIST.v|LAYOUT.def ...", file=sys.stderr)
        return 2
    found = 0
    for name in sys.argv[1:]:
        path = Path(name)
        if not path.is_file():
            print(f"check_no_512x32: {path} is missing", file=sys.stderr)
            return 2
        try:
            listed = instances(path)
        except ValueError as problem:
            print(f"check_no_512x32: {problem}", file=sys.stderr)
            return 2
        hits = [(inst, master) for inst, master in listed if WITHDRAWN.search(master)]
        for inst, master in hits:
            print(f"check_no_512x32: {path}: instance {inst} of withdrawn macro {master}")
        found += len(hits)
        print(f"check_no_512x32: {path}: {len(listed)} instances, {len(hits)} of a 512x32 macro")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
