#!/usr/bin/env python3
# ============================================================================
# make_inputs.py : placed DEF with a turned macro and a north pin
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
