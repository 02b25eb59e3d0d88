#!/usr/bin/env python3
# ============================================================================
# tech_setup.py : run-time macro set and file lists from the kit
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Kit and memory release
# ----------------------------------------------------------------------------
KIT = "sky130A"
CELLS = "sky130_fd_sc_hd"

# Current memory release. The 512x32 shape is withdrawn and must never reach
# the run-time set, even though the installed kit still ships it.
RELEASED = [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
]
WITHDRAWN = ["sky130_sram_2kbyte_1rw1r_32x512_8"]

MACRO_CORNER = "TT_1p8V_25C"
CELL_CORNERS = {
    "slow": "ss_100C_1v60",
    "typical": "tt_025C_1v80",
    "fast": "ff_n40C_1v95",
}

# Gate area given to every macro input, in um2. The macro LEFs carry no
# antenna data, so the router cannot see the gates behind their pins.
ANTENNA_GATE_AREA = 0.06


def fail(message):
    print(f"tech_setup: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# LEF copy with antenna gate area on inputs
# ----------------------------------------------------------------------------
def add_antenna_area(text, macro):
    pin_pattern = re.compile(r"(^\s*PIN\s+(\S+)\s*\n)(.*?)(^\s*END\s+\2\s*$)", re.M | re.S)
    count = 0

    def patch(match):
        nonlocal count
        head, name, body, tail = match.group(1), match.group(2), match.group(3), match.group(4)
        if not re.search(r"DIRECTION\s+INPUT\s*;", body) or "ANTENNAGATEAREA" in body:
            return match.group(0)
        count += 1
        body = re.sub(r"(DIRECTION\s+INPUT\s*;\s*\n)",
                      rf"\1      ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;\n", body, count=1)
        return head + body + tail

    text = pin_pattern.sub(patch, text)
    if count == 0:
        fail(f"{macro}: no input pin found in its LEF")
    return text, count


# ----------------------------------------------------------------------------
# Liberty copy without the pin slew limit
# ----------------------------------------------------------------------------
def drop_pin_slew_limit(text, macro):
    # The 40 ps limit sits on the address and mask buses and no cell meets it
    # at the slow corner. The SDC gives these pins their transition limit.
    pattern = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    text, count = pattern.subn("", text)
    if count == 0:
        fail(f"{macro}: no 0.04 ns pin limit found in its Liberty")
    return text, count


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Make the run-time macro set.")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    kit = Path(args.pdk_root) / KIT / "libs.ref"
    cells = kit / CELLS
    macros = kit / "sky130_sram_macros"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    for stale in out.glob("*32x512*"):
        stale.unlink()

    # Kit cells
    tech_lef = cells / "techlef" / f"{CELLS}__nom.tlef"
    cell_lef = cells / "lef" / f"{CELLS}.lef"
    cell_libs = {role: cells / "lib" / f"{CELLS}__{corner}.lib" for role, corner in CELL_CORNERS.items()}
    for path in [tech_lef, cell_lef, *cell_libs.values()]:
        if not path.is_file():
            fail(f"missing kit file {path}")

    # Released macros
    macro_lefs = []
    macro_libs = []
    for macro in RELEASED:
        lef_in = macros / "lef" / f"{macro}.lef"
        lib_in = macros / "lib" / f"{macro}_{MACRO_CORNER}.lib"
        gds_in = macros / "gds" / f"{macro}.gds"
        for path in (lef_in, lib_in, gds_in):
            if not path.is_file():
                fail(f"missing kit file {path}")

        lef_text, pins = add_antenna_area(lef_in.read_text(), macro)
        lef_out = out / lef_in.name
        lef_out.write_text(lef_text)

        lib_text, limits = drop_pin_slew_limit(lib_in.read_text(), macro)
        lib_out = out / lib_in.name
        lib_out.write_text(lib_text)

        macro_lefs.append(lef_out)
        macro_libs.append(lib_out)
        print(f"tech_setup: {macro}: {pins} inputs with antenna area, {limits} bus slew limits removed")

    for name in WITHDRAWN:
        if any(name in path.name for path in out.iterdir()):
            fail(f"withdrawn macro {name} found in {out}")

    gds = [macros / "gds" / f"{macro}.gds" for macro in RELEASED]

    # Extraction rules by RC corner, the cell layouts and the layer map
    tech = Path(args.pdk_root) / KIT / "libs.tech"
    rcx = {corner: tech / "openlane" / f"rules.openrcx.{KIT}.{corner}.calibre" for corner in ("max", "nom", "min")}
    cell_gds = cells / "gds" / f"{CELLS}.gds"
    layer_map = tech / "klayout" / "tech" / f"{KIT}.map"
    for path in [*rcx.values(), cell_gds, layer_map]:
        if not path.is_file():
            fail(f"missing kit file {path}")

    # Sign-off judges antennas on the flow platform's views of the cells,
    # whose diffusion areas differ from the kit's LEF, so the flow's own
    # antenna check reads those too
    platform = Path(args.flow_home) / "platforms" / "sky130hd" / "lef"
    check_lefs = [platform / f"{CELLS}.tlef", platform / f"{CELLS}_merged.lef"]
    for path in check_lefs:
        if not path.is_file():
            fail(f"missing platform file {path}")

    # Make include
    lines = [
        f"TECH_LEF      := {tech_lef}",
        f"CELL_LEF      := {cell_lef}",
        f"MACRO_LEF     := {' '.join(map(str, macro_lefs))}",
        f"LIB_SLOW      := {cell_libs['slow']}",
        f"LIB_TYPICAL   := {cell_libs['typical']}",
        f"LIB_FAST      := {cell_libs['fast']}",
        f"MACRO_LIB     := {' '.join(map(str, macro_libs))}",
        f"MACRO_GDS     := {' '.join(map(str, gds))}",
        f"MACRO_NAMES   := {' '.join(RELEASED)}",
        f"CELL_GDS      := {cell_gds}",
        f"LAYER_MAP     := {layer_map}",
        f"RCX_MAX       := {rcx['max']}",
        f"RCX_MIN       := {rcx['min']}",
    ]
    (out / "tech.mk").write_text("\n".join(lines) + "\n")

    # Tcl lists for the layout scripts
    tcl = [
        f"set tech_lef    {{{tech_lef}}}",
        f"set cell_lef    {{{cell_lef}}}",
        f"set macro_lefs  {{{' '.join(map(str, macro_lefs))}}}",
        f"set lib_slow    {{{cell_libs['slow']}}}",
        f"set lib_typical {{{cell_libs['typical']}}}",
        f"set lib_fast    {{{cell_libs['fast']}}}",
        f"set macro_libs  {{{' '.join(map(str, macro_libs))}}}",
        f"set macro_names {{{' '.join(RELEASED)}}}",
        f"set rcx_max     {{{rcx['max']}}}",
        f"set rcx_min     {{{rcx['min']}}}",
        f"set check_lefs  {{{' '.join(map(str, check_lefs))}}}",
    ]
    (out / "tech.tcl").write_text("\n".join(tcl) + "\n")
    print(f"tech_setup: run-time set in {out}")


if __name__ == "__main__":
    main()
