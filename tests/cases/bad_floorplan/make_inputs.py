#!/usr/bin/env python3
# ============================================================================
# make_inputs.py : placed DEFs with a turned macro, a north pin, a wider die
# ============================================================================

import re
import sys
from pathlib import Path


def main():
    source = Path(sys.argv[1])
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    text = source.read_text()

    # Upper-row macro in R0, so that its read port faces north
    text, turned = re.subn(r"(- u_est_mem0\.u_macro sky130_sram_\S+ \+ FIXED \( -?\d+ -?\d+ \)) FS",
                           r"\1 N", text, count=1)

    # fe_valid on the north edge
    die_top = re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text, re.M).group(1)
    text, moved = re.subn(r"(- fe_valid \+ NET fe_valid .*?\+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)",
                          rf"\g<1>{int(die_top) - 1000}", text, count=1, flags=re.S)

    if turned != 1 or moved != 1:
        print("make_inputs: the placed DEF lacks u_est_mem0 or fe_valid", file=sys.stderr)
        return 1
    (out / "placed.def").write_text(text)

    # Die 10 um wider than the frozen outline, nothing else changed
    original = source.read_text()
    wider, grown = re.subn(r"^(DIEAREA \( -?\d+ -?\d+ \) \( )(-?\d+)",
                           lambda match: f"{match.group(1)}{int(match.group(2)) + 10000}", original, count=1, flags=re.M)
    if grown != 1:
        print("make_inputs: the placed DEF has no DIEAREA", file=sys.stderr)
        return 1
    (out / "wider_die.def").write_text(wider)
    return 0


if __name__ == "__main__":
    sys.exit(main())
