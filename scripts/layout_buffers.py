#!/usr/bin/env python3
# ============================================================================
# layout_buffers.py : layout buffers on data nets by step and reason
# ============================================================================

import argparse
import csv
import math
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import power_breakdown as breakdown

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# The stage that first holds an instance tells the step, and in stages that
# run several commands its name tells which one
KINDS = [
    (re.compile(r"(input|output)\d+$|test_mode_buffer\d*$"), "port buffers"),
    (re.compile(r"sram_driver\d*$"), "SRAM pin drivers"),
    (re.compile(r"scan_en_(root|branch|leaf)_\d+$"), "scan_en tree"),
    (re.compile(r"hold\d+$"), "repair_timing, hold"),
    (re.compile(r"(load_slew|max_cap|max_length|wire|fanout|split_load)\d+$"), "repair_design"),
    (re.compile(r"(rebuffer|split|clone|remap)\d+$"), "repair_timing"),
    (re.compile(r"(antbuf|antload)\d+$"), "repair_antennas"),
]

# Cells of the spare groups, which the layout places unconnected for later fixes
SPARE = re.compile(r"spare_group_\d+_")

REASONS = ["port", "capacitance", "slew", "wire length", "fanout", "hold", "setup", "untimed", "none"]

TIMING_COLUMNS = ["instance", "driver", "driver_cell", "driver_input_slew", "input_fanout", "input_pin_cap",
                  "input_wire_cap", "output_fanout", "output_pin_cap", "output_wire_cap", "setup_slack",
                  "hold_slack"]


def fail(message):
    print(f"layout_buffers: {message}", file=sys.stderr)
    sys.exit(1)


# The shared readers report under this script's name
breakdown.fail = fail


def read_text(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the {what} {path}: {error}")


def read_components(path):
    """Instance names of the COMPONENTS section of a DEF."""
    names = set()
    declared = None
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the stage DEF {path}: {error}")
    with handle:
        for number, line in enumerate(handle, start=1):
            if not inside:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                names.add(match.group(1).replace("\\", ""))
            elif line.strip().startswith("-"):
                fail(f"{path} line {number}: unparsed component {line.strip()!r}")
        else:
            fail(f"{path}: no complete COMPONENTS section")
    if len(names) != declared:
        fail(f"{path}: {len(names)} components read, the section declares {declared}")
    return names


def assign_steps(names, stages):
    step = {}
    seen = set()
    for label, present in stages:
        for name in present - seen:
            if name in names:
                kind = next((title for pattern, title in KINDS if pattern.match(name)), "other")
                step[name] = f"{label}, {kind}" if kind != label else label
        seen |= present
    missing = sorted(name for name in names if name not in step)
    if missing:
        fail(f"{len(missing)} buffers are in no stage DEF, such as {', '.join(missing[:5])}")
    return step


def check_spares(spares, stages, label):
    """Every spare cell must first appear in the spares stage, else the stages miss it."""
    first = {}
    for stage, present in stages:
        for name in (present & spares) - first.keys():
            first[name] = stage
    stray = sorted(name for name in spares if first.get(name) != label)
    if stray:
        examples = ", ".join(f"{name} ({first.get(name, 'no stage')})" for name in stray[:5])
        fail(f"{len(stray)} spare cells do not first appear in the stage {label!r}, such as {examples}")


# ----------------------------------------------------------------------------
# Slew limit of the constraints
# ----------------------------------------------------------------------------
def max_transition(path, seen=None):
    """The design's set_max_transition, following the files that the SDC sources."""
    seen = seen if seen is not None else set()
    if path in seen:
        return None
    seen.add(path)
    found = None
    for line in read_text(path, "constraints").splitlines():
        text = line.split("#", 1)[0].strip()
        match = re.match(r"set_max_transition\s+([0-9.]+)\s+\[current_design\]", text)
        if match:
            found = float(match.group(1))
        match = re.match(r"source\s+(constraints/\S+)", text)
        if match:
            found = max_transition(match.group(1), seen) or found
    return found


# ----------------------------------------------------------------------------
# Liberty limits and output transition tables
# ----------------------------------------------------------------------------
NUMBERS = re.compile(r"[-+0-9.eE]+")


def read_limits(paths):
    """Pin capacitance, output max_capacitance and transition tables of each cell.

    A bus's limits and tables stand under the bus name, for every bit of it."""
    cells = {}
    for path in paths:
        cell = pin = None
        table = None
        rows = []
        for line in read_text(path, "Liberty file").splitlines():
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match:
                cell = cells.setdefault(match.group(1), {"caps": {}, "max_cap": {}, "tables": {}})
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match:
                pin = re.sub(r"\[[0-9:]+\]$", "", match.group(2))
                continue
            if pin is None:
                continue
            match = re.match(r"(max_capacitance|capacitance)\s*:\s*([-+0-9.eE]+)\s*;", text)
            if match:
                key = "max_cap" if match.group(1) == "max_capacitance" else "caps"
                cell[key].setdefault(pin, float(match.group(2)))
                continue
            if re.match(r"(rise|fall)_transition\s*\(", text):
                table = {"index_1": None, "index_2": None}
                rows = []
                continue
            if table is not None:
                match = re.match(r'(index_1|index_2)\s*\(\s*"([^"]*)"', text)
                if match:
                    table[match.group(1)] = [float(value) for value in NUMBERS.findall(match.group(2))]
                elif text.startswith("values") or rows:
                    rows += [[float(value) for value in NUMBERS.findall(part)]
                             for part in re.findall(r'"([^"]*)"', text)]
                    if text.endswith(");"):
                        if table["index_1"] and table["index_2"] and len(rows) == len(table["index_1"]):
                            cell["tables"].setdefault(pin, []).append((table["index_1"], table["index_2"], rows))
                        table = None
    return cells


def interpolate(axis, value):
    if value <= axis[0]:
        return 0, 0.0 if len(axis) == 1 else (value - axis[0]) / (axis[1] - axis[0])
    for index in range(len(axis) - 1):
        if value <= axis[index + 1]:
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    index = len(axis) - 2
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def transition(tables, input_slew, load):
    """Worst output transition over the tables, bilinear and extrapolated at the edges."""
    worst = 0.0
    for index_1, index_2, rows in tables:
        row, across = interpolate(index_1, input_slew)
        column, down = interpolate(index_2, load)

        def at(first, second):
            return rows[min(first, len(rows) - 1)][min(second, len(rows[0]) - 1)]

        low = at(row, column) + down * (at(row, column + 1) - at(row, column))
        high = at(row + 1, column) + down * (at(row + 1, column + 1) - at(row + 1, column))
        worst = max(worst, low + across * (high - low))
    return worst


# ----------------------------------------------------------------------------
# Timing of each buffer from the timer
# ----------------------------------------------------------------------------
TIMING_SCRIPT = r"""
read_liberty {liberty}
foreach lib {{{macros}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design {top}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
read_spef {spef}

proc value {{number}} {{
    if {{$number eq "INF" || $number eq "-INF" || $number eq ""}} {{ return inf }}
    return $number
}}
proc net_figures {{net}} {{
    sta::redirect_string_begin
    set status [catch {{ report_net -digits 6 [get_full_name $net] }} message]
    set text [sta::redirect_string_end]
    if {{$status}} {{ error $message }}
    if {{![regexp {{Pin capacitance: ([0-9.e]+)(-([0-9.e]+))?}} $text -> low - high]}} {{ error "no pin capacitance of [get_full_name $net]" }}
    if {{![regexp {{Wire capacitance: ([0-9.e]+)}} $text -> wire]}} {{ error "no wire capacitance of [get_full_name $net]" }}
    if {{![regexp {{Number of loads: (\d+)}} $text -> loads]}} {{ error "no load count of [get_full_name $net]" }}
    if {{$high eq ""}} {{ set high $low }}
    return [list $loads $high $wire]
}}

set out [open {out} w]
puts $out [join {{{columns}}} "\t"]
set names [open {names}]
foreach name [split [string trim [read $names]] "\n"] {{
  if {{[catch {{
    set inst [get_cells $name]
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set output [get_pins -of_objects $inst -filter "direction == output"]
    # An open pin gives the object NULL, not an empty list
    set in_net [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $input] NULL]
    set out_net [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $output] NULL]
    set driver_pins [expr {{[llength $in_net] ? [get_pins -quiet -of_objects $in_net -filter "direction == output"] : {{}}}}]
    set driver_ports [expr {{[llength $in_net] ? [get_ports -quiet -of_objects $in_net] : {{}}}}]
    if {{[llength $driver_pins] == 1}} {{
        set driver [get_full_name $driver_pins]
        set driver_inst [get_cells -of_objects $driver_pins]
        set driver_cell [get_property $driver_inst ref_name]
        set slews {{0.0}}
        foreach pin [get_pins -quiet -of_objects $driver_inst -filter "direction == input"] {{
            lappend slews [value [get_property $pin slew_max]]
        }}
        set driver_slew [tcl::mathfunc::max {{*}}$slews]
    }} elseif {{[llength $driver_ports] == 1}} {{
        set driver [get_full_name $driver_ports]
        set driver_cell port
        set driver_slew 0.0
    }} else {{
        set driver none
        set driver_cell none
        set driver_slew 0.0
    }}
    set row [list $name $driver $driver_cell $driver_slew]
    foreach net [list $in_net $out_net] {{
        if {{[llength $net]}} {{
            lappend row {{*}}[net_figures $net]
        }} else {{
            lappend row 0 0.0 0.0
        }}
    }}
    # Antenna loads leave their output open
    if {{[llength $out_net]}} {{
        lappend row [value [get_property $output slack_max]] [value [get_property $output slack_min]]
    }} else {{
        lappend row inf inf
    }}
    puts $out [join $row "\t"]
  }} message]}} {{
    puts stderr "layout_buffers: $name: $message"
    exit 1
  }}
}}
close $out
"""


def run_timer(args, names, folder):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "buffers.txt").write_text("\n".join(sorted(names)) + "\n")
    script = TIMING_SCRIPT.format(liberty=args.liberty_slow, macros=" ".join(args.macro_lib), netlist=args.netlist,
                                  top=args.top, sdc=args.sdc, spef=args.spef, out=folder / "timing.tsv",
                                  names=folder / "buffers.txt", columns=" ".join(TIMING_COLUMNS))
    (folder / "timing.tcl").write_text(script)
    with open(folder / "timing.log", "w") as log:
        status = subprocess.run(["sta", "-no_init", "-exit", str(folder / "timing.tcl")], stdout=log,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"the timer failed with {status}, see {folder / 'timing.log'}")
    return folder / "timing.tsv"


def read_timing(path, names):
    lines = read_text(path, "buffer timing").split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != TIMING_COLUMNS:
        fail(f"{path}: header is not {' '.join(TIMING_COLUMNS)}")
    timing = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(TIMING_COLUMNS) or not all(fields[:3]):
            fail(f"{path} line {number}: unparsed line {line!r}")
        try:
            values = [float(field) for field in fields[3:]]
        except ValueError:
            fail(f"{path} line {number}: unparsed line {line!r}")
        if any(math.isnan(value) for value in values):
            fail(f"{path} line {number}: unparsed line {line!r}")
        timing[fields[0]] = dict(zip(TIMING_COLUMNS, fields[:3] + values))
    missing = sorted(name for name in names if name not in timing)
    if missing:
        fail(f"{path}: {len(missing)} buffers have no timing, such as {', '.join(missing[:5])}")
    return timing


# ----------------------------------------------------------------------------
# Reasons
# ----------------------------------------------------------------------------
def reason(name, master, step, row, limits, args):
    """What the buffer holds off, judged by the net that its removal would leave."""
    if "port buffers" in step:
        return "port"
    if step.endswith("hold") or breakdown.DELAY.match(master):
        return "hold"
    merged_cap = (row["input_pin_cap"] + row["input_wire_cap"] + row["output_pin_cap"] + row["output_wire_cap"]
                  - limits[master]["caps"].get("A", 0.0))
    merged_fanout = row["input_fanout"] - 1 + row["output_fanout"]
    merged_length = (row["input_wire_cap"] + row["output_wire_cap"]) / args.wire_cap
    driver = limits.get(row["driver_cell"])
    if driver is not None:
        pin = re.sub(r"\[[0-9]+\]$", "", row["driver"].rsplit("/", 1)[-1])
        max_cap = driver["max_cap"].get(pin)
        if max_cap is not None and merged_cap > max_cap:
            return "capacitance"
        lumped = transition(driver["tables"].get(pin, []), row["driver_input_slew"], merged_cap)
        if lumped > args.max_transition:
            return "slew"
        # A distributed line adds about ln(9) times its Elmore delay, rc L^2 / 2
        wire = math.log(9.0) * 0.5 * args.wire_res * args.wire_cap * merged_length ** 2
        if lumped + wire > args.max_transition:
            return "wire length"
    if args.max_fanout and merged_fanout > args.max_fanout:
        return "fanout"
    if math.isinf(row["setup_slack"]):
        return "untimed"
    if row["setup_slack"] < args.slack:
        return "setup"
    return "none"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def rst_table(caption, headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return ("   " + "  ".join(cells)).rstrip()

    return "\n".join([f".. table:: {caption}", "", rule, line(headers), rule] + [line(row) for row in rows]
                     + [rule, ""])


def report(buffers, rows, args, sources, spares):
    by_step = defaultdict(lambda: [0, 0.0])
    by_reason = defaultdict(lambda: [0, 0.0])
    matrix = defaultdict(lambda: [0, 0.0])
    for name, entry in buffers.items():
        power = rows[name][1]["total"]
        for table, key in ((by_step, entry["step"]), (by_reason, entry["reason"]),
                           (matrix, (entry["step"], entry["reason"]))):
            table[key][0] += 1
            table[key][1] += power
    total = [len(buffers), sum(rows[name][1]["total"] for name in buffers)]

    def mw(value):
        return f"{1e3 * value:.3f}"

    text = [f".. Written by scripts/layout_buffers.py from {sources}", ""]
    text.append("The buffers and inverters that the layout added on data nets are counted below by the step")
    text.append("that inserted them, with their power on the workload. The buffers and inverters of the spare")
    text.append(f"groups ({len(spares)} cells, {mw(sum(rows[name][1]['total'] for name in spares))} mW) are spare cells and are not counted.")
    text.append("")
    step_rows = [[step, count, mw(power)] for step, (count, power) in sorted(by_step.items(), key=lambda item: -item[1][1])]
    text.append(rst_table("Layout buffers by step", ["Step", "Cells", "mW"], step_rows + [["Total", total[0], mw(total[1])]]))
    text.append(f"Each buffer is judged by the net that its removal would leave: its driver's load and slew limits")
    text.append(f"(at most {args.max_transition} ns, wires at {args.wire_res * 1e3:.2f} ohm and {args.wire_cap * 1e3:.3f} fF per um),")
    text.append(f"then the setup slack at its output against {args.slack} ns.")
    text.append("")
    reason_rows = [[name, by_reason[name][0], mw(by_reason[name][1])] for name in REASONS]
    text.append(rst_table("Layout buffers by reason", ["Reason", "Cells", "mW"], reason_rows + [["Total", total[0], mw(total[1])]]))
    text.append("The cells and mW of each step are split by reason below.")
    text.append("")
    headers = ["Step"] + REASONS
    cross = []
    for step, _ in sorted(by_step.items(), key=lambda item: -item[1][1]):
        cross.append([step] + [f"{matrix[(step, name)][0]} / {mw(matrix[(step, name)][1])}" for name in REASONS])
    text.append(rst_table("Layout buffers by step and reason (cells / mW)", headers, cross))
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Split the layout's data-net buffers by step and reason.")
    parser.add_argument("table", help="per-instance power table of sign-off (tab-separated)")
    parser.add_argument("netlist", help="final flat Verilog netlist")
    parser.add_argument("--tech", required=True, help="make include of the technology set-up")
    parser.add_argument("--clock", action="append", default=[], help="clock port, at least one")
    parser.add_argument("--stage", action="append", default=[], metavar="LABEL=DEF",
                        help="stage DEF in flow order; a buffer belongs to the first that holds it")
    parser.add_argument("--spares", default="spares", metavar="LABEL",
                        help="the stage that places the spare groups, whose cells are left out")
    parser.add_argument("--timing", help="buffer timing table, else the timer writes one")
    parser.add_argument("--sdc", required=True, help="constraints of the functional mode")
    parser.add_argument("--spef", help="slow-corner parasitics for the timer")
    parser.add_argument("--top", default="plcrx_lane")
    parser.add_argument("--work", default="build/layout_buffers", help="folder of the timer's files")
    parser.add_argument("--max-fanout", type=int, default=0, help="fanout limit, 0 for none")
    parser.add_argument("--wire-res", type=float, default=1.75e-3, help="kohm per um")
    parser.add_argument("--wire-cap", type=float, default=1.77e-4, help="pF per um")
    parser.add_argument("--slack", type=float, default=1.0, help="setup slack in ns above which a buffer does not pay")
    parser.add_argument("--out", help="also write the tables to this file")
    parser.add_argument("--csv", help="write each buffer with its step, reason and power to this file")
    args = parser.parse_args()

    if not args.clock:
        fail("no --clock port given")
    args.max_transition = max_transition(args.sdc)
    if args.max_transition is None:
        fail(f"{args.sdc} sets no max_transition on the design")
    if not args.stage:
        fail("no --stage given")
    stages = []
    for spec in args.stage:
        label, _, path = spec.partition("=")
        if not label or not path:
            fail(f"--stage {spec!r} is not LABEL=DEF")
        stages.append((label, path))

    liberty = {}
    for line in read_text(args.tech, "technology set-up").splitlines():
        key, _, value = line.partition(":=")
        liberty[key.strip()] = value.split()
    if not liberty.get("LIB_SLOW") or not liberty.get("LIB_TYPICAL"):
        fail(f"{args.tech} names no LIB_SLOW or LIB_TYPICAL")
    args.liberty_slow = liberty["LIB_SLOW"][0]
    args.macro_lib = liberty.get("MACRO_LIB", [])

    # Classes as the power breakdown counts them
    rows, _ = breakdown.read_table(args.table)
    libraries = breakdown.read_liberty(liberty["LIB_TYPICAL"] + args.macro_lib)
    ports, cells, resolve = breakdown.read_netlist(args.netlist)
    breakdown.check_instances(rows, cells, libraries)
    drivers, loads, outputs, inputs = breakdown.connect(cells, libraries, resolve)
    kind = breakdown.classify(cells, libraries)
    for port in args.clock:
        if ports.get(port) != "input":
            fail(f"clock {port} is not an input port of {args.netlist}")
    clock_cells, _ = breakdown.clock_network([resolve(port) for port in args.clock], cells, libraries, kind,
                                             loads, outputs)
    breakdown.classify_buffers(cells, kind, clock_cells)
    names = {name for name in cells if kind[name] in ("repair_buffers", "hold_buffers")}
    spares = {name for name in names if SPARE.match(name)}
    names -= spares
    if not names:
        fail(f"{args.netlist} holds no layout buffers on data nets")

    held = [(label, read_components(path)) for label, path in stages]
    check_spares(spares, held, args.spares)
    step = assign_steps(names, held)
    if args.timing:
        timing_path = args.timing
    else:
        if not args.spef:
            fail("without --timing the timer needs --spef")
        if not Path(args.spef).is_file():
            fail(f"cannot read the parasitics {args.spef}")
        timing_path = run_timer(args, names, Path(args.work))
    timing = read_timing(timing_path, names)
    # The macros have typical views only, which the flow times at every corner
    limits = read_limits([args.liberty_slow] + args.macro_lib)
    unknown = sorted({cells[name][0] for name in names if cells[name][0] not in limits})
    if unknown:
        fail(f"no slow-corner Liberty cell for {', '.join(unknown[:5])}")

    buffers = {}
    for name in names:
        master = cells[name][0]
        buffers[name] = {"step": step[name], "reason": reason(name, master, step[name], timing[name], limits, args)}

    text = report(buffers, rows, args, f"{args.table} and {args.netlist}", spares)
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "cell", "step", "reason", "setup_slack_ns", "total_mw"])
            for name in sorted(buffers):
                writer.writerow([name, cells[name][0], buffers[name]["step"], buffers[name]["reason"],
                                 timing[name]["setup_slack"], f"{1e3 * rows[name][1]['total']:.6f}"])


if __name__ == "__main__":
    main()
