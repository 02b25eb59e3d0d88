#!/usr/bin/env python3
# ============================================================================
# spare_map.py : spare cell groups that cover every register
# ============================================================================
# Plans the groups on a placed or routed DEF (--plan), or checks the placed
# spares of a layout against a radius (--check). A register is covered when
# a group lies within the radius, measured Manhattan from the register's
# origin to the group's centre.
#
# Exit status: 0 when every register is covered (or the share given with
# --min-share is) and every group is whole, 1 when not, 2 when an input
# can't be read.

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import numpy as np

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df\w+_\d+$")
MACRO_HALO_UM = 10.0
# Cells of one group (section 18.3 of the specification)
GROUP_CELLS = {"inv_2": 2, "nand2_2": 2, "nor2_2": 2, "a21oi_2": 1, "o21ai_2": 1, "mux2_2": 1,
               "xor2_2": 1, "buf_4": 2, "dfrtp_2": 1, "conb_1": 1}
PLAN_CENTRE = re.compile(r"\{(-?[\d.]+) (-?[\d.]+)\}")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = [(name, cell, int(x) / units, int(y) / units) for name, cell, x, y in COMPONENT.findall(text)]
    return components


def macro_sizes(tech):
    sizes = {}
    for line in Path(tech).read_text().splitlines():
        key, _, value = line.partition(":=")
        if key.strip() != "MACRO_LEF":
            continue
        for lef in value.split():
            macro = None
            for text in Path(lef).read_text().splitlines():
                match = re.match(r"\s*MACRO\s+(\S+)", text)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def distances(points, centres):
    return np.abs(points[:, None, 0] - centres[None, :, 0]) + np.abs(points[:, None, 1] - centres[None, :, 1])


def main():
    parser = argparse.ArgumentParser(description="Plan or check spare cell groups.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech", required=True, help="make include of the technology set-up")
    parser.add_argument("--radius", type=float, required=True, help="um, Manhattan")
    parser.add_argument("--grid", type=float, default=25.0, help="um between candidate centres")
    parser.add_argument("--core", nargs=4, type=float, help="core corners in um (plan)")
    parser.add_argument("--prune", action="store_true", help="drop groups that the others make redundant (plan)")
    parser.add_argument("--spares", default="spare_group_", help="name prefix of spare cells (check)")
    parser.add_argument("--planned", help="Tcl data file of the plan, whose groups must all be placed (check)")
    parser.add_argument("--min-share", type=float, default=100.0,
                        help="percent of the registers that must lie within the radius (check)")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--plan", help="Tcl data file of group centres to write")
    mode.add_argument("--check", action="store_true")
    parser.add_argument("--report", help="text report")
    args = parser.parse_args()

    try:
        components = read_def(args.def_path)
        sizes = macro_sizes(args.tech)
    except (OSError, AttributeError) as error:
        print(f"spare_map: {error}", file=sys.stderr)
        return 2
    registers = np.array([(x, y) for name, cell, x, y in components
                          if FLOP.match(cell) and not name.startswith(args.spares)])
    if len(registers) == 0:
        print("spare_map: no registers in the DEF", file=sys.stderr)
        return 2
    macros = [(x, y, *sizes[cell]) for name, cell, x, y in components if cell in sizes]
    lines = []
    faults = 0

    if args.plan:
        if not args.core:
            print("spare_map: --plan needs --core", file=sys.stderr)
            return 2
        x0, y0, x1, y1 = args.core
        xs = np.arange(x0 + args.grid / 2, x1, args.grid)
        ys = np.arange(y0 + args.grid / 2, y1, args.grid)
        candidates = np.array([(x, y) for x in xs for y in ys
                               if not any(mx - MACRO_HALO_UM <= x <= mx + w + MACRO_HALO_UM and
                                          my - MACRO_HALO_UM <= y <= my + h + MACRO_HALO_UM
                                          for mx, my, w, h in macros)])
        within = distances(registers, candidates) <= args.radius
        uncovered = np.ones(len(registers), dtype=bool)
        centres = []
        while uncovered.any():
            gain = (within & uncovered[:, None]).sum(axis=0)
            best = int(gain.argmax())
            if gain[best] == 0:
                break
            newly = within[:, best] & uncovered
            centre = candidates[best]
            # Towards the registers that the group serves, where that keeps them covered
            mean = registers[newly].mean(axis=0)
            moved = np.round(mean / args.grid) * args.grid
            inside_macro = any(mx - MACRO_HALO_UM <= moved[0] <= mx + w + MACRO_HALO_UM and
                               my - MACRO_HALO_UM <= moved[1] <= my + h + MACRO_HALO_UM
                               for mx, my, w, h in macros)
            if not inside_macro and (distances(registers[newly], moved[None, :]) <= args.radius).all():
                centre = moved
            centres.append(centre)
            uncovered &= ~(distances(registers, np.array([centre])) <= args.radius)[:, 0]
        centres = np.array(centres)
        lines.append(f"groups of the cover       {len(centres)}")
        if args.prune:
            # Later groups can cover all that an earlier one served alone, so
            # groups are dropped, fewest registers first, while all stay covered
            served = distances(registers, centres) <= args.radius
            kept = np.ones(len(centres), dtype=bool)
            for index in np.argsort(served.sum(axis=0), kind="stable"):
                kept[index] = False
                if not (served[:, kept].any(axis=1) | ~served.any(axis=1)).all():
                    kept[index] = True
            centres = centres[kept]
        lines.append(f"groups planned            {len(centres)}")
        Path(args.plan).write_text(
            "# Generated by scripts/spare_map.py from the layout's DEF; do not edit\n\nset spare_groups {\n" +
            "".join(f"    {{{x:.2f} {y:.2f}}}\n" for x, y in centres) + "}\n")
    else:
        groups = {}
        mixes = {}
        for name, cell, x, y in components:
            match = re.match(re.escape(args.spares) + r"(\d+)_", name)
            if match:
                index = int(match.group(1))
                groups.setdefault(index, []).append((x, y))
                mixes.setdefault(index, Counter())[cell.removeprefix("sky130_fd_sc_hd__")] += 1
        if not groups:
            print(f"spare_map: no cells named {args.spares}* in the DEF", file=sys.stderr)
            return 1
        centres = np.array([np.mean(points, axis=0) for _, points in sorted(groups.items())])
        lines.append(f"groups placed             {len(centres)}")
        lines.append(f"spare cells               {sum(len(p) for p in groups.values())}")
        broken = [index for index, mix in sorted(mixes.items()) if dict(mix) != GROUP_CELLS]
        lines.append(f"groups not whole          {len(broken)}" + (f" ({' '.join(map(str, broken[:10]))})" if broken else ""))
        faults += len(broken)
        if args.planned:
            try:
                planned = len(PLAN_CENTRE.findall(Path(args.planned).read_text()))
            except OSError as error:
                print(f"spare_map: {error}", file=sys.stderr)
                return 2
            missing = sorted(set(range(planned)) - set(groups))
            lines.append(f"groups planned            {planned}")
            lines.append(f"groups missing            {len(missing)}" + (f" ({' '.join(map(str, missing[:10]))})" if missing else ""))
            faults += len(missing) + len(set(groups) - set(range(planned)))

    nearest = distances(registers, centres).min(axis=1)
    share = 100.0 * float((nearest <= args.radius).sum()) / len(registers)
    lines.append(f"registers                 {len(registers)}")
    lines.append(f"radius                    {args.radius:.0f} um")
    lines.append(f"farthest register         {nearest.max():.1f} um from its nearest group")
    lines.append(f"mean distance             {nearest.mean():.1f} um")
    beyond = int((nearest > args.radius).sum())
    lines.append(f"registers beyond radius   {beyond}")
    lines.append(f"registers within radius   {share:.2f}% (at least {args.min_share:.2f}%)")
    if args.plan and beyond:
        faults += 1
    if args.check and share < args.min_share:
        faults += 1
    lines.append("FAIL" if faults else "PASS")
    text = "\n".join(lines)
    print(text)
    if args.report:
        Path(args.report).write_text(text + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
