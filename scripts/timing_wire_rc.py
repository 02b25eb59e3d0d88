#!/usr/bin/env python3
# ============================================================================
# timing_wire_rc.py : wire RC per layer fitted to an extraction
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

import numpy

LAYERS = ["li1", "met1", "met2", "met3", "met4"]
CUTS = {"mcon": ("li1", "met1"), "via": ("met1", "met2"), "via2": ("met2", "met3"), "via3": ("met3", "met4")}


def read_def(path):
    """Routed length in um by layer and via count by cut layer, for each net."""
    vias = {"L1M1_PR": "mcon", "M1M2_PR": "via", "M2M3_PR": "via2", "M3M4_PR": "via3"}
    nets = {}
    clocks = set()
    dbu = None
    section = None
    name = None
    words = []

    def finish():
        lengths = defaultdict(float)
        cuts = defaultdict(int)
        layer = None
        last = None
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[index + 1]
                last = None
                index += 2
                continue
            if word == "(" and layer is not None:
                x, y = words[index + 1], words[index + 2]
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
                last = (x, y)
                index += 3
                while words[index] != ")":
                    index += 1
                index += 1
                continue
            if word == "RECT":
                index += 6
                continue
            for prefix, cut in vias.items():
                if word.startswith(prefix):
                    cuts[cut] += 1
                    break
            else:
                if word in via_layers:
                    cuts[via_layers[word]] += 1
            index += 1
        nets[name] = (lengths, cuts)

    via_layers = {}
    with open(path) as layout:
        for text in layout:
            line = text.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("VIAS "):
                section = "vias"
            elif line.startswith("END VIAS"):
                section = None
            elif section == "vias" and line.startswith("- "):
                layers = re.search(r"\+ LAYERS \S+ (\S+) \S+", line)
                if layers and layers.group(1) in CUTS:
                    via_layers[line.split()[1]] = layers.group(1)
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END NETS"):
                if name is not None:
                    finish()
                section = None
            elif section == "nets":
                if line.startswith("- "):
                    if name is not None:
                        finish()
                    name = line.split()[1].replace("\\", "")
                    words = []
                if "+ USE CLOCK" in line:
                    clocks.add(name)
                words.extend(line.replace(";", " ").split())
    if dbu is None or not nets:
        raise ValueError(f"{path}: no units or no nets")
    return nets, clocks


def read_spef(path):
    """Total wire capacitance in pF and summed resistance in ohms of each net."""
    names = {}
    nets = {}
    section = None
    name = None
    resistance = 0.0
    entry = re.compile(r"^\*(\d+)\s+(\S+)$")
    with open(path) as parasitics:
        for text in parasitics:
            line = text.strip()
            if section is None and name is None:
                mapped = entry.match(line)
                if mapped:
                    names["*" + mapped.group(1)] = mapped.group(2).replace("\\", "")
                    continue
            if line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                name = names.get(key, key)
                nets[name] = [float(cap), 0.0]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = "done"
            elif section == "res" and line:
                nets[name][1] += float(line.split()[3])
    if not nets:
        raise ValueError(f"{path}: no nets")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="its extraction at one corner")
    parser.add_argument("--min-length", type=float, default=20.0, help="shortest net fitted, in um")
    args = parser.parse_args()

    try:
        routes, clocks = read_def(args.layout)
        extracted = read_spef(args.spef)
    except (OSError, ValueError) as error:
        print(f"timing_wire_rc: {error}", file=sys.stderr)
        return 1

    for kind in ("signal", "clock"):
        rows, caps, resistances = [], [], []
        for name, (lengths, cuts) in routes.items():
            if (name in clocks) != (kind == "clock") or name not in extracted:
                continue
            if sum(lengths.values()) < args.min_length:
                continue
            rows.append([lengths[layer] for layer in LAYERS] + [cuts[cut] for cut in CUTS])
            caps.append(extracted[name][0])
            resistances.append(extracted[name][1])
        if len(rows) < 50:
            print(f"timing_wire_rc: only {len(rows)} {kind} nets to fit", file=sys.stderr)
            return 1
        matrix = numpy.array(rows)
        length = matrix[:, : len(LAYERS)]
        used = [i for i, layer in enumerate(LAYERS) if length[:, i].sum() > 0.01 * length.sum()]
        cap_fit, *_ = numpy.linalg.lstsq(length[:, used], numpy.array(caps), rcond=None)
        columns = used + list(range(len(LAYERS), len(LAYERS) + len(CUTS)))
        res_fit, *_ = numpy.linalg.lstsq(matrix[:, columns], numpy.array(resistances), rcond=None)
        total = length.sum(axis=0)
        print(f"{kind} nets fitted: {len(rows)}, routed length {total.sum() / 1000:.0f} mm")
        print(f"  {'layer':6s} {'share':>6s} {'fF/um':>8s} {'ohm/um':>8s}")
        for position, index in enumerate(used):
            print(f"  {LAYERS[index]:6s} {total[index] / total.sum():6.1%} {cap_fit[position] * 1000:8.4f} "
                  f"{res_fit[position]:8.4f}")
        for position, cut in enumerate(CUTS):
            count = matrix[:, len(LAYERS) + position].sum()
            print(f"  {cut:6s} {count / len(rows):6.2f} vias a net, {res_fit[len(used) + position]:8.3f} ohm a via")
        mean_cap = sum(caps) / length.sum() * 1000
        mean_res = (sum(resistances)) / length.sum()
        print(f"  whole net: {mean_cap:.4f} fF/um, {mean_res:.4f} ohm/um with vias")
    return 0


if __name__ == "__main__":
    sys.exit(main())
