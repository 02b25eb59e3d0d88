#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION_PCT = 45.0
# The outline has been fixed since the RTL freeze, when the netlist filled 45.0%
# of its core. The pipeline stages and clock gates added after the freeze fill
# it a little more, so the netlist may now depart from 45% by up to 1 point.
UTILIZATION_TOLERANCE_PCT = 1.0
OUTLINE_TOLERANCE_UM = 0.001
ASPECT = 1.5
MACRO_GAP_UM = 60.0
EDGE_INSET_UM = 30.0
NORTH_SHARE = 0.60
SRAM_GRID_UM = 6.9
SRAM_TOP_ABOVE_GRID_UM = (0.8, 1.5)
PIN_LAYERS = {"met2", "met4"}
TOP_SIGNAL_LAYER = "met4"
CLK_CHAINS = 7
CHAIN_SPREAD = 0.05

UPPER_ROW = ["u_est_mem0", "u_est_mem1", "u_deint_mem0", "u_deint_mem1", "u_surv_mem"]
LOWER_ROW = ["u_fft_mem0", "u_fft_mem1", "u_deint_mem2", "u_deint_mem3", "u_rs_mem"]

# DEF names the orientations MX and R0 as FS and N
UPPER_ORIENT = "FS"
LOWER_ORIENT = "N"


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


PIN_GROUPS = [
    ("front end", ["fe_valid"] + bus("fe_i", 16) + bus("fe_q", 16) + bus("fe_chan", 2) + bus("fe_type", 2)
     + ["fe_first", "fe_last", "fe_ready"]),
    ("clock and reset", ["clk", "rst_n"]),
    ("byte stream", ["dec_ready", "dec_valid"] + bus("dec_data", 8) + bus("dec_chan", 2)
     + ["dec_first", "dec_last"] + bus("dec_status", 4)),
    ("AHB-Lite", ["hclk", "hresetn", "hsel"] + bus("haddr", 12) + bus("htrans", 2) + ["hwrite"]
     + bus("hsize", 3) + ["hready"] + bus("hwdata", 32) + bus("hrdata", 32) + ["hreadyout", "hresp"]),
    ("test", ["scan_en", "test_mode"] + bus("scan_in", 8) + bus("scan_out", 8)),
]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def note(message):
    print(f"ok    {message}")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*([A-Z_]+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            start = re.match(r"^\s*MACRO\s+(\S+)", line)
            if start:
                macro = start.group(1)
                continue
            size = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if size and macro and macro not in sizes:
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
    return sizes


def sections(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if match is None:
        return []
    return [statement.strip() for statement in re.split(r";\s*\n", match.group(1)) if statement.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    design = {}
    design["dbu"] = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    design["die"] = [int(value) / design["dbu"] for value in die.groups()]
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    row_height = 2.72
    design["rows"] = [(int(x) / design["dbu"], int(y) / design["dbu"],
                       (int(x) + int(count) * int(step)) / design["dbu"], int(y) / design["dbu"] + row_height)
                      for x, y, count, step in rows]

    components = {}
    for statement in sections(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if match is None:
            name, master = statement.split()[1:3]
            components[unescape(name)] = (master, None, None, None)
            continue
        name, master, _, x, y, orient = match.groups()
        components[unescape(name)] = (master, int(x) / design["dbu"], int(y) / design["dbu"], orient)
    design["components"] = components

    pins = {}
    for statement in sections(text, "PINS"):
        name = unescape(statement.split()[1])
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if layer is None or place is None:
            pins[name] = None
            continue
        pins[name] = (layer.group(1), int(place.group(1)) / design["dbu"], int(place.group(2)) / design["dbu"])
    design["pins"] = pins

    nets = {}
    for statement in sections(text, "NETS"):
        name = unescape(statement.split()[1])
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
    design["nets"] = nets
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_settings(settings, place_script):
    if float(settings.get("CORE_UTILIZATION", "nan")) == UTILIZATION_PCT:
        note(f"starting utilization setting {UTILIZATION_PCT:.0f}%")
    else:
        fail(f"CORE_UTILIZATION is {settings.get('CORE_UTILIZATION')}, not {UTILIZATION_PCT:.0f}")
    aspect = float(settings.get("CORE_ASPECT", "nan"))
    if abs(1.0 / aspect - ASPECT) < 0.01:
        note(f"aspect setting {1.0 / aspect:.3f}:1")
    else:
        fail(f"CORE_ASPECT {aspect} is not an outline of {ASPECT}:1")
    text = Path(place_script).read_text()
    layers = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", text)
    if layers and layers.group(1) == "met1" and layers.group(2) == TOP_SIGNAL_LAYER:
        note(f"signal routing layers {layers.group(1)} to {layers.group(2)}")
    else:
        fail(f"signal routing layers in {place_script} are not met1 to {TOP_SIGNAL_LAYER}")
    clock = re.search(r"set_routing_layers\s+.*-clock\s+\S+-(\S+)", text)
    if clock is None or clock.group(1) not in ("met1", "met2", "met3", "met4"):
        fail("clock routing layers reach above met4")


def check_outline(design, netlist_area, settings):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    frozen = [float(value) for value in settings.get("DIE_AREA", "").split()]
    if len(frozen) == 4 and all(abs(a - b) <= OUTLINE_TOLERANCE_UM for a, b in zip(frozen, (x0, y0, x1, y1))):
        note(f"outline is the frozen die ({frozen[2] - frozen[0]:.3f} x {frozen[3] - frozen[1]:.3f} um)")
    else:
        fail(f"outline ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um is not DIE_AREA {settings.get('DIE_AREA')}")
    if width > height and abs(width / height - ASPECT) / ASPECT < 0.02:
        note(f"outline {width:.1f} x {height:.1f} um, {width / height:.3f}:1, long edge south")
    else:
        fail(f"outline {width:.1f} x {height:.1f} um is not {ASPECT}:1 with the long edge south")
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if netlist_area is not None:
        start = 100.0 * netlist_area / core_area
        if abs(start - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT:
            note(f"starting utilization {start:.2f}% of {core_area / 1e6:.3f} mm2")
        else:
            fail(f"starting utilization {start:.2f}%, not {UTILIZATION_PCT:.0f}% within {UTILIZATION_TOLERANCE_PCT:.0f} point")
    return core


def check_macros(design, sizes, core):
    components = design["components"]
    macros = {}
    for name, (master, x, y, orient) in components.items():
        if master.startswith("sky130_sram_"):
            if "32x512" in master:
                fail(f"{name} is a withdrawn 512x32 macro")
            wrapper = name.split(".")[0]
            width, height = sizes[master]
            macros[wrapper] = (name, x, y, x + width, y + height, orient)
    expected = set(UPPER_ROW + LOWER_ROW)
    if set(macros) != expected:
        fail(f"macros {sorted(macros)} differ from {sorted(expected)}")
        return
    note("ten macros, none of them 512x32")

    before = len(failures)
    for row, orient in ((UPPER_ROW, UPPER_ORIENT), (LOWER_ROW, LOWER_ORIENT)):
        for wrapper in row:
            if macros[wrapper][5] != orient:
                fail(f"{wrapper} has orientation {macros[wrapper][5]}, not {orient}")
        xs = [macros[wrapper][1] for wrapper in row]
        if xs != sorted(xs):
            fail(f"row {row} is not in column order west to east")
        for west, east in zip(row, row[1:]):
            gap = macros[east][1] - macros[west][3]
            if gap < MACRO_GAP_UM:
                fail(f"{west} and {east} are {gap:.1f} um apart")
    if len(failures) == before:
        note("rows in column order, upper row MX and lower row R0")

    before = len(failures)
    for upper, lower in zip(UPPER_ROW, LOWER_ROW):
        gap = macros[upper][2] - macros[lower][4]
        if gap < MACRO_GAP_UM:
            fail(f"{lower} and {upper} are {gap:.1f} um apart")

    for wrapper in (UPPER_ROW[0], LOWER_ROW[0]):
        if abs(macros[wrapper][1] - core[0] - EDGE_INSET_UM) > 0.5:
            fail(f"{wrapper} is {macros[wrapper][1] - core[0]:.1f} um from the west core edge, not {EDGE_INSET_UM:.0f} um")
    for wrapper in (UPPER_ROW[-1], LOWER_ROW[-1]):
        if abs(core[2] - macros[wrapper][3] - EDGE_INSET_UM) > 0.5:
            fail(f"{wrapper} is {core[2] - macros[wrapper][3]:.1f} um from the east core edge, not {EDGE_INSET_UM:.0f} um")
    if len(failures) == before:
        note(f"macros at least {MACRO_GAP_UM:.0f} um apart, outer columns {EDGE_INSET_UM:.0f} um inside the core")

    die_height = design["die"][3] - design["die"][1]
    lowest = min(macro[2] for macro in macros.values())
    if lowest < (1.0 - NORTH_SHARE) * die_height - 60.0:
        fail(f"macros reach down to {lowest:.1f} um, into the south strip")
    else:
        note(f"south strip free of macros up to {lowest:.1f} um")
    if core[3] - max(macro[4] for macro in macros.values()) < MACRO_GAP_UM:
        fail("north channel narrower than 60 um")

    before = len(failures)
    for wrapper, macro in macros.items():
        top = macro[4]
        above = top - math.floor(top / SRAM_GRID_UM) * SRAM_GRID_UM
        if not SRAM_TOP_ABOVE_GRID_UM[0] - 1e-6 <= above <= SRAM_TOP_ABOVE_GRID_UM[1] + 1e-6:
            fail(f"{wrapper} top edge {top:.3f} um lies {above:.3f} um above the {SRAM_GRID_UM} um grid")
    if len(failures) == before:
        note("SRAM top edges 0.8 to 1.5 um above the 6.9 um grid")


def check_pins(design):
    before = len(failures)
    pins = design["pins"]
    order = []
    for group, names in PIN_GROUPS:
        for name in names:
            if name not in pins or pins[name] is None:
                fail(f"pin {name} is missing or unplaced")
                return
            order.append((group, name))
    extra = set(pins) - {name for _, name in order}
    if extra:
        fail(f"pins outside the groups: {sorted(extra)}")
    south = design["die"][1]
    for _, name in order:
        layer, _, y = pins[name]
        if layer not in PIN_LAYERS:
            fail(f"pin {name} is on {layer}")
        if y - south > 2.0:
            fail(f"pin {name} is not on the south edge (y {y:.2f} um)")
    xs = [pins[name][1] for _, name in order]
    for (group, name), (next_group, next_name), x, next_x in zip(order, order[1:], xs, xs[1:]):
        if next_x <= x:
            fail(f"pin {next_name} ({next_group}) lies west of {name} ({group})")
    if len(failures) == before:
        note(f"{len(order)} pins on the south edge on met2 and met4, groups and bits in order west to east")


SINGLE_INPUT = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)")
CLOCK_CELLS = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|sdlclkp|dlclkp)")


def check_chains(design):
    before = len(failures)
    components = design["components"]
    nets = design["nets"]
    flops = {name for name, (master, *_rest) in components.items() if master.startswith("sky130_fd_sc_hd__sdf")}
    # Spare flops of an ECO hold no clock and join no chain until a metal
    # change puts them to use
    plain = [name for name, (master, *_rest) in components.items()
             if re.match(r"^sky130_fd_sc_hd__(df|edf)", master) and not name.startswith("spare_group_")]
    if plain:
        fail(f"{len(plain)} flops are not scan flops, such as {plain[0]}")

    net_of = {}
    loads = defaultdict(list)
    driver = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = components.get(inst, ("",))[0]
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"):
                driver[net] = (inst, master)
            else:
                loads[net].append((inst, pin, master))

    def clock_source(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            if net in ("clk", "hclk"):
                return net
            source = driver.get(net)
            if source is None or not CLOCK_CELLS.match(source[1]):
                return None
            net = net_of.get((source[0], "CLK")) or net_of.get((source[0], "A"))
        return None

    def next_flops(net):
        found = []
        pending = [net]
        ports = []
        for _ in range(64):
            if not pending:
                break
            current = pending.pop()
            for inst, pin in nets.get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    ports.append(pin)
            for inst, pin, master in loads.get(current, []):
                if inst in flops and pin == "SCD":
                    found.append(inst)
                elif SINGLE_INPUT.match(master):
                    out = net_of.get((inst, "X")) or net_of.get((inst, "Y"))
                    if out:
                        pending.append(out)
        return found, ports

    chains = []
    seen = set()
    for index in range(CLK_CHAINS + 1):
        port = f"scan_in[{index}]"
        chain = []
        found, ports = next_flops(port)
        while True:
            if len(found) != 1 or ports:
                break
            flop = found[0]
            if flop in seen:
                fail(f"chain {index} loops at {flop}")
                break
            seen.add(flop)
            chain.append(flop)
            found, ports = next_flops(net_of.get((flop, "Q")))
        if ports != [f"scan_out[{index}]"] or found:
            fail(f"chain {index} from {port} does not end on scan_out[{index}] alone after {len(chain)} flops")
        chains.append(chain)

    if len(seen) != len(flops):
        fail(f"{len(flops) - len(seen)} scan flops are on no chain")
    lengths = [len(chain) for chain in chains[:CLK_CHAINS]]
    if min(lengths) == 0 or (max(lengths) - min(lengths)) / min(lengths) > CHAIN_SPREAD:
        fail(f"clk chains {lengths} differ by more than {100 * CHAIN_SPREAD:.0f}%")
    for index, chain in enumerate(chains):
        want = "hclk" if index == CLK_CHAINS else "clk"
        wrong = [flop for flop in chain if clock_source(flop) != want]
        if wrong:
            fail(f"chain {index} holds {len(wrong)} flops not clocked by {want}, such as {wrong[0]}")
        if chain and re.search(r"sync[^.]*\.stage1\$", chain[-1]):
            fail(f"chain {index} ends on the synchronizer first stage {chain[-1]}")
    print(f"      chains: {', '.join(str(len(chain)) for chain in chains)}")
    if len(failures) == before:
        note(f"eight chains cover all {len(flops)} scan flops, clk chains within {100 * CHAIN_SPREAD:.0f}%")


def netlist_area(path, sizes):
    if path is None or not Path(path).is_file():
        return None
    area = 0.0
    for master in re.findall(r"^\s*(sky130_\w+)\s+\S+\s*\(", Path(path).read_text(), re.M):
        width, height = sizes[master]
        area += width * height
    return area


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--place-script", default="flow/place.tcl")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--tech", default="build/flow/tech/tech.mk")
    args = parser.parse_args()

    tech = read_settings(args.tech)
    lefs = [tech["CELL_LEF"]] + tech["MACRO_LEF"].split()
    sizes = read_lef_sizes(lefs)
    settings = read_settings(args.settings)

    check_settings(settings, args.place_script)
    design = read_def(args.def_file)
    core = check_outline(design, netlist_area(args.netlist, sizes), settings)
    check_macros(design, sizes, core)
    check_pins(design)
    check_chains(design)

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        return 1
    print("check_floorplan: all targets held")
    return 0


if __name__ == "__main__":
    sys.exit(main())
