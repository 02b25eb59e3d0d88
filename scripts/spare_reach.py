#!/usr/bin/env python3
# ============================================================================
# spare_reach.py : spare reach, fix cost and slack tables
# ============================================================================

import argparse
import math
import sys
from pathlib import Path

import numpy as np
import pandas as pd

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_map import FLOP, distances, read_def  # noqa: E402

SPARES = ["inv_2", "nand2_2", "nor2_2", "a21oi_2", "o21ai_2", "mux2_2", "xor2_2", "buf_4", "dfrtp_2"]
TABLE_LENGTHS = [50, 100, 150, 200, 250]
LIBRARY = "sky130_fd_sc_hd__"


def reach(legs, limit):
    """Longest leg whose every shorter leg keeps the slew and load limits."""
    legs = legs.sort_values("length")
    good = (legs.slew_far <= limit) & (legs.cap_limit == "ok")
    if good.all():
        return int(legs.length.max())
    first_bad = int(good.values.argmin())
    return int(legs.length.iloc[first_bad - 1]) if first_bad > 0 else 0


def shown(length, longest, shortest):
    """A reach at the longest leg tested is a lower bound, and 0 fails the shortest."""
    if length >= longest:
        return f">={length}"
    return f"<{shortest}" if length == 0 else f"{length}"


def unit_of(instance):
    top = instance.split(".", 1)[0]
    return top if top.startswith("u_") and "." in instance else "top"


def share(values, threshold):
    return 100.0 * float((values >= threshold).sum()) / len(values) if len(values) else math.nan


def main():
    parser = argparse.ArgumentParser(description="Tables of spare reach, fix cost and endpoint slack.")
    parser.add_argument("--dir", required=True, help="folder of the layout tool's tables")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout with spares")
    parser.add_argument("--limit", type=float, default=0.5, help="slew limit in ns")
    parser.add_argument("--margin", type=float, default=0.45, help="slew that the rule keeps to, in ns")
    parser.add_argument("--plans", nargs="*", default=[], help="reports of spare_map.py --plan at other radii")
    parser.add_argument("--spares", default="spare_group_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.dir)
    try:
        legs = pd.read_csv(folder / "legs.tsv", sep="\t")
        out_legs = pd.read_csv(folder / "out_legs.tsv", sep="\t")
        fixes = pd.read_csv(folder / "fixes.tsv", sep="\t")
        drivers = pd.read_csv(folder / "drivers.tsv", sep="\t")
        registers = pd.read_csv(folder / "registers.tsv", sep="\t")
        endpoints = pd.read_csv(folder / "endpoints.tsv", sep="\t", keep_default_na=False)
        components = read_def(args.def_path)
    except (OSError, ValueError, AttributeError) as error:
        print(f"spare_reach: {error}", file=sys.stderr)
        return 2
    for name, table in (("legs", legs), ("out_legs", out_legs), ("fixes", fixes), ("registers", registers),
                        ("endpoints", endpoints)):
        if table.empty:
            print(f"spare_reach: {name}.tsv is empty", file=sys.stderr)
            return 2
    lines = []

    def heading(text):
        lines.extend(["", text, "=" * len(text)])

    # ------------------------------------------------------------------------
    # Reach of each driver
    # ------------------------------------------------------------------------
    reaches = {}
    for (master, pin), group in legs.groupby(["master", "pin"], sort=False):
        reaches[(master, pin)] = (reach(group, args.limit), reach(group, args.margin))
    out_legs["slew_far"] = out_legs[["slew_far", "slew_own"]].max(axis=1)
    out_reaches = {}
    for (master, pin), group in out_legs[out_legs.length > 0].groupby(["master", "pin"], sort=False):
        out_reaches[(master, pin)] = (reach(group, args.limit), reach(group, args.margin))
    longest = int(legs.length.max())
    shortest = int(legs.length.min())
    lengths_tested = f"{shortest} to {longest} um"

    heading("Spare masters: one leg of L um into one sdfxtp_1 D pin")
    lines.append(f"slew at the far pin / delay from the input, ns; reach in um ({lengths_tested} tested)")
    header = f"{'master':10s}" + "".join(f"{f'L={length}':>14s}" for length in TABLE_LENGTHS)
    lines.append(header + f"{'reach 0.5':>11s}{'reach 0.45':>12s}")
    for master in SPARES:
        group = legs[legs.master == master].set_index("length")
        if group.empty:
            print(f"spare_reach: no legs of {master}", file=sys.stderr)
            return 2
        pin = group.pin.iloc[0]
        cells = "".join(f"{group.slew_far[length]:7.3f}/{group.delay[length]:<6.3f}" for length in TABLE_LENGTHS)
        over = " (load limit)" if (group.loc[group.index <= TABLE_LENGTHS[-1], "cap_limit"] != "ok").any() else ""
        full, kept = reaches[(master, pin)]
        lines.append(f"{master:10s}{cells}{shown(full, longest, shortest):>11s}{shown(kept, longest, shortest):>12s}{over}")

    # ------------------------------------------------------------------------
    # Out legs
    # ------------------------------------------------------------------------
    d_drivers = drivers[drivers.role == "d_driver"].copy()
    d_drivers["master"] = d_drivers.master.str.replace(LIBRARY, "", regex=False)
    d_pins = int(d_drivers["count"].sum())
    register_masters = drivers[drivers.role == "register"].copy()
    register_masters["master"] = register_masters.master.str.replace(LIBRARY, "", regex=False)

    heading("Out legs: the driver keeps a D pin 10 um away and gains L um to an xor2_2 input")
    lines.append("worst slew of the net, ns, at L = 0 (own D pin alone) to 250 um; reach in um")
    lines.append(f"{'driver':14s}{'D pins':>8s}{'regs':>7s}" + "".join(f"{length:>7d}" for length in [0] + TABLE_LENGTHS)
                 + f"{'reach 0.5':>11s}{'reach 0.45':>12s}")
    order = pd.concat([register_masters.assign(regs=register_masters["count"], pins=0),
                       d_drivers.assign(regs=0, pins=d_drivers["count"])])
    order = order.groupby(["master", "pin"], as_index=False)[["regs", "pins"]].sum()
    order["weight"] = order.regs + order.pins
    order = order.sort_values("weight", ascending=False)
    listed = 0
    for row in order.itertuples():
        group = out_legs[(out_legs.master == row.master) & (out_legs.pin == row.pin)].set_index("length")
        if group.empty or (row.master, row.pin) not in out_reaches:
            continue
        if row.regs == 0 and listed >= 20:
            continue
        listed += row.regs == 0
        full, kept = out_reaches[(row.master, row.pin)]
        name = row.master if row.pin in ("X", "Y", "Q") else f"{row.master} {row.pin}"
        lines.append(f"{name:14s}{row.pins:>8d}{row.regs:>7d}"
                     + "".join(f"{group.slew_far[length]:7.3f}" for length in [0] + TABLE_LENGTHS)
                     + f"{shown(full, longest, shortest):>11s}{shown(kept, longest, shortest):>12s}")

    # Register D pins by the reach of their driver
    registers["name"] = registers.register.str.replace("\\", "", regex=False)
    registers["driver"] = registers.driver.str.replace(LIBRARY, "", regex=False)
    registers["master"] = registers.master.str.replace(LIBRARY, "", regex=False)
    registers["d_reach"] = [out_reaches.get((master, pin), (0, 0))[1]
                            for master, pin in zip(registers.driver, registers.driver_pin)]
    registers["d_measured"] = [(master, pin) in out_reaches
                               for master, pin in zip(registers.driver, registers.driver_pin)]
    registers["q_reach"] = [out_reaches.get((master, "Q"), (0, 0))[1] for master in registers.master]
    lines.append("")
    unmeasured = registers[~registers.d_measured].driver.value_counts()
    lines.append(f"register D pins {len(registers)}, of which driven by a port, a tie cell or a macro (no leg): "
                 + ", ".join(f"{driver} {count}" for driver, count in unmeasured.items()))
    lines.append("share of registers whose D driver, or whose own Q, reaches L at the margin slew:")
    lines.append(f"{'L um':>6s}{'D driver':>10s}{'own Q':>8s}")
    for length in [100, 150, 200, 225, 250]:
        lines.append(f"{length:>6d}{share(registers.d_reach, length):>9.1f}%{share(registers.q_reach, length):>7.1f}%")

    # ------------------------------------------------------------------------
    # Cost of a whole fix
    # ------------------------------------------------------------------------
    before = fixes[fixes.gate == "none"].set_index(["driver", "driver_pin"]).slack
    fixes = fixes[fixes.gate != "none"].copy()
    fixes["cost"] = [before[(driver, pin)] - slack for driver, pin, slack in
                     zip(fixes.driver, fixes.driver_pin, fixes.slack)]
    gate_reach = {master: reaches[(master, pin)][1] for master, pin in reaches if master in SPARES[:7]}
    # The rule: the gate takes the leg directly, and a return leg longer
    # than the shortest reach of the gates goes through the group's buf_4
    direct_return = min(gate_reach.values())
    fixes["return_rule"] = np.where(fixes.length <= direct_return, "direct", "buffer")
    fixes["driver_reach"] = [out_reaches[(driver, pin)][1] for driver, pin in zip(fixes.driver, fixes.driver_pin)]
    ruled = fixes[(fixes.input == "direct") & (fixes["return"] == fixes.return_rule)]
    allowed = ruled[ruled.driver_reach >= ruled.length]

    heading("Cost T of a fix, L um out and L um back, 5% derates, ns")
    lines.append(f"worst input of each gate; the driver's reach covers L; return legs over {direct_return} um through buf_4")
    lines.append(f"{'gate':18s}" + "".join(f"{length:>8d}" for length in TABLE_LENGTHS))
    costs = {}
    for gate in SPARES[:7]:
        cells = ""
        for length in TABLE_LENGTHS:
            part = allowed[(allowed.gate == gate) & (allowed.length == length)]
            cells += f"{part.cost.max():8.3f}" if len(part) else f"{'-':>8s}"
        lines.append(f"{gate:18s}{cells}")
    for length in TABLE_LENGTHS:
        part = allowed[allowed.length == length]
        costs[length] = float(part.cost.max())
    lines.append(f"{'worst':18s}" + "".join(f"{costs[length]:8.3f}" for length in TABLE_LENGTHS))
    worst = allowed[allowed.length == TABLE_LENGTHS[-1]].sort_values("cost").iloc[-1]
    lines.append(f"worst at {TABLE_LENGTHS[-1]} um: {worst.driver} {worst.driver_pin} into {worst.gate} "
                 f"{worst.gate_input}, return {worst.return_rule}, worst slew {worst.worst_slew:.3f} ns")
    slew_misses = allowed[allowed.worst_slew > args.limit]
    lines.append(f"fixes in the rule with a slew above {args.limit} ns: {len(slew_misses)} of {len(allowed)}")
    cost = costs[TABLE_LENGTHS[-1]]

    lines.append("")
    lines.append(f"Cost at {TABLE_LENGTHS[-1]} um by driver (worst gate), ns, all four input and return choices")
    lines.append(f"{'driver':14s}{'reach':>7s}{'in/ret d/d':>12s}{'d/buf':>8s}{'buf/d':>8s}{'buf/buf':>9s}{'rule':>8s}")
    for (driver, pin), group in fixes[fixes.length == TABLE_LENGTHS[-1]].groupby(["driver", "driver_pin"], sort=False):
        picks = [group[(group.input == i) & (group["return"] == r)].cost.max()
                 for i, r in (("direct", "direct"), ("direct", "buffer"), ("buffer", "direct"), ("buffer", "buffer"))]
        rule = ruled[(ruled.driver == driver) & (ruled.driver_pin == pin) & (ruled.length == TABLE_LENGTHS[-1])].cost.max()
        name = driver if pin in ("X", "Y", "Q") else f"{driver} {pin}"
        lines.append(f"{name:14s}{shown(out_reaches[(driver, pin)][1], longest, shortest):>7s}" + "".join(f"{value:>8.3f}" for value in picks[:1])
                     .rjust(12) + "".join(f"{value:>8.3f}" for value in picks[1:3]) + f"{picks[3]:>9.3f}{rule:>8.3f}")

    # ------------------------------------------------------------------------
    # Endpoint slack
    # ------------------------------------------------------------------------
    endpoints["slack"] = pd.to_numeric(endpoints.slack.replace({"INF": "inf", "-INF": "-inf"}), errors="coerce")
    if endpoints.slack.isna().any():
        print("spare_reach: unreadable slack in endpoints.tsv", file=sys.stderr)
        return 2
    timed = endpoints[np.isfinite(endpoints.slack)].copy()
    timed["instance"] = [name.rsplit("/", 1)[0] if master != "port" else name
                         for name, master in zip(timed.endpoint, timed.master)]
    timed["unit"] = [unit_of(name) if master != "port" else "ports" for name, master in zip(timed.instance, timed.master)]
    register_d = timed[(timed.pin == "D") & timed.master.str.match(r"sky130_fd_sc_hd__s?df")
                       & ~timed.instance.str.startswith(args.spares)]

    heading("Setup slack of the layout at ss_100C_1v60, func mode")
    lines.append(f"endpoints {len(endpoints)}, timed {len(timed)}, register D pins timed {len(register_d)}")
    lines.append(f"worst slack: register D {register_d.slack.min():.3f} ns, all {timed.slack.min():.3f} ns")
    thresholds = sorted([("0.5", 0.5), ("1.0", 1.0), (f"T={cost:.2f}", cost), ("1.5", 1.5), ("2.0", 2.0)],
                        key=lambda item: item[1])
    lines.append(f"{'endpoints':22s}" + "".join(f"{label:>10s}" for label, _ in thresholds))
    for label, group in (("register D", register_d), ("all timed", timed)):
        lines.append(f"{label:22s}" + "".join(f"{share(group.slack, value):>9.1f}%" for _, value in thresholds))
    lines.append("")
    lines.append(f"register D pins by unit, share with slack >= T = {cost:.2f} ns")
    lines.append(f"{'unit':22s}{'D pins':>8s}{'>= T':>8s}{'worst':>8s}")
    for unit, group in sorted(register_d.groupby("unit"), key=lambda item: -len(item[1])):
        lines.append(f"{unit:22s}{len(group):>8d}{share(group.slack, cost):>7.1f}%{group.slack.min():>8.3f}")

    # ------------------------------------------------------------------------
    # Distance to the groups
    # ------------------------------------------------------------------------
    flops = [(name.replace("\\", ""), x, y) for name, cell, x, y in components
             if FLOP.match(cell) and not name.startswith(args.spares)]
    groups = {}
    for name, cell, x, y in components:
        if name.startswith(args.spares):
            groups.setdefault(int(name[len(args.spares):].split("_", 1)[0]), []).append((x, y))
    if not flops or not groups:
        print("spare_reach: no registers or no spare groups in the DEF", file=sys.stderr)
        return 2
    centres = np.array([np.mean(points, axis=0) for _, points in sorted(groups.items())])
    nearest = distances(np.array([(x, y) for _, x, y in flops]), centres).min(axis=1)
    distance = dict(zip([name for name, _, _ in flops], nearest))

    planned = {}
    for report in args.plans:
        # The report's labels fill the first 26 columns
        fields = {line[:26].strip(): line[26:].strip() for line in Path(report).read_text().splitlines()}
        try:
            planned[int(float(fields["radius"].split()[0]))] = int(fields["groups planned"])
        except (KeyError, ValueError):
            print(f"spare_reach: no group count in {report}", file=sys.stderr)
            return 2

    heading("Registers by distance to the nearest group (Manhattan, origin to group centre)")
    lines.append(f"groups {len(centres)}, registers {len(flops)}, farthest {nearest.max():.1f} um, mean {nearest.mean():.1f} um")
    lines.append("groups planned: groups that a plan on the same registers takes at that radius")
    lines.append(f"{'within um':>10s}{'share':>9s}{'groups planned':>16s}")
    for limit in sorted({100, 120, 150, 200, 250} | set(planned)):
        count = f"{planned[limit]:>16d}" if limit in planned else f"{'-':>16s}"
        lines.append(f"{limit:>10d}{100.0 * (nearest <= limit).sum() / len(nearest):>8.1f}%{count}")

    # ------------------------------------------------------------------------
    # Registers that a fix at the nearest group can serve
    # ------------------------------------------------------------------------
    registers["distance"] = registers.name.map(distance)
    slack = dict(zip(register_d.instance.str.replace("\\", "", regex=False), register_d.slack))
    registers["slack"] = registers.name.map(slack)
    if registers.distance.isna().any():
        print("spare_reach: registers of the database missing from the DEF", file=sys.stderr)
        return 2
    step = TABLE_LENGTHS[0]
    registers["cost"] = [costs.get(min(TABLE_LENGTHS[-1], step * math.ceil(max(d, 1.0) / step)), math.nan)
                         for d in registers.distance]
    timed_registers = registers[registers.slack.notna()]
    reachable_d = timed_registers.d_reach >= timed_registers.distance
    reachable_q = timed_registers.q_reach >= timed_registers.distance
    paid = timed_registers.slack >= timed_registers.cost
    heading("Registers that a fix through the nearest group can serve")
    lines.append("the driver reaches the group at the margin slew, and the D pin's slack covers T at that distance")
    lines.append(f"timed register D pins             {len(timed_registers)}")
    lines.append(f"D driver reaches the group        {100.0 * reachable_d.mean():.1f}%")
    lines.append(f"own Q reaches the group           {100.0 * reachable_q.mean():.1f}%")
    lines.append(f"slack covers T at the distance    {100.0 * paid.mean():.1f}%")
    lines.append(f"both, at the D pin                {100.0 * (reachable_d & paid).mean():.1f}%")

    text = "\n".join(lines[1:]) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
