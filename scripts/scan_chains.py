#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain order and lengths from a netlist
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CLK_CHAINS = 7
CHAINS = CLK_CHAINS + 1
CHAIN_SPREAD = 0.05

# Cells that a chain may pass through between two flops, with their polarity
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__sdf\w+_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


class ChainError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.master = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for master, name, body in INSTANCE.findall(text):
            name = net_name(name)
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body) if net.strip()}
            self.master[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        # A plain assign acts as a buffer named after its target
        for target, source in ASSIGN.findall(text):
            name = f"assign {net_name(target)}"
            self.master[name] = "assign"
            self.pins[name] = {"A": net_name(source), "X": net_name(target)}
            self.driver[net_name(target)] = (name, "X")
            self.loads[net_name(source)].append((name, "A"))

    def flops(self):
        return sorted(name for name, master in self.master.items() if SCAN_FLOP.match(master))

    def through(self, name):
        master = self.master[name]
        if master == "assign" or BUFFER.match(master):
            return self.pins[name].get("X"), 0
        if INVERTER.match(master):
            return self.pins[name].get("Y"), 1
        return None, 0

    # Scan inputs and ports reached from a net through buffers and inverters
    def successors(self, net, polarity):
        found = []
        pending = [(net, polarity)]
        visited = set()
        while pending:
            current, parity = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current):
                found.append(("port", current, parity))
            for name, pin in self.loads.get(current, []):
                if pin == "SCD" and SCAN_FLOP.match(self.master[name]):
                    found.append(("flop", name, parity))
                    continue
                if pin != "A":
                    continue
                output, invert = self.through(name)
                if output is not None:
                    pending.append((output, parity ^ invert))
        return found

    # Clock port of a flop, back through the clock tree and clock gates
    def clock_source(self, flop):
        net = self.pins[flop].get("CLK")
        for _ in range(256):
            if net in ("clk", "hclk"):
                return net
            source = self.driver.get(net)
            if source is None:
                return None
            name, _pin = source
            master = self.master[name]
            if CLOCK_GATE.match(master):
                net = self.pins[name].get("CLK")
            elif master == "assign" or BUFFER.match(master) or INVERTER.match(master):
                net = self.pins[name].get("A")
            else:
                return None
        return None


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
def trace(netlist, index):
    chain = []
    seen = set()
    found = netlist.successors(f"scan_in[{index}]", 0)
    while True:
        flops = [item for item in found if item[0] == "flop"]
        ports = [item for item in found if item[0] == "port"]
        where = f"after {chain[-1][0]}" if chain else f"at scan_in[{index}]"
        if len(found) > 1:
            names = ", ".join(item[1] for item in found[:4])
            raise ChainError(f"chain {index} forks {where} into {names}")
        if not found:
            raise ChainError(f"chain {index} is cut {where}, after {len(chain)} flops")
        if ports:
            kind, port, parity = ports[0]
            if port != f"scan_out[{index}]":
                raise ChainError(f"chain {index} ends on {port}")
            return chain, parity
        kind, flop, parity = flops[0]
        if flop in seen:
            raise ChainError(f"chain {index} loops at {flop}")
        seen.add(flop)
        chain.append((flop, parity))
        found = netlist.successors(netlist.pins[flop].get("Q"), parity)


def stitch_lengths(path):
    lengths = {}
    for match in re.finditer(r"^scan: chain (\d+) holds (\d+) flops", Path(path).read_text(), re.M):
        lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--stitch-log", help="log of the stitch step, whose lengths must agree")
    parser.add_argument("--args", help="plusargs file of lengths for the testbench")
    parser.add_argument("--order", help="file listing every chain's flops in shift order")
    options = parser.parse_args()

    if not Path(options.netlist).is_file():
        print(f"scan_chains: {options.netlist} is missing", file=sys.stderr)
        return 2
    netlist = Netlist(options.netlist)
    flops = netlist.flops()
    failures = []

    chains = []
    for index in range(CHAINS):
        try:
            chains.append(trace(netlist, index))
        except ChainError as problem:
            failures.append(str(problem))
            chains.append(None)

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------
    print(f"{'chain':>5}  {'flops':>5}  {'inverted':>8}  {'clock':<6}  first and last flop")
    for index, traced in enumerate(chains):
        if traced is None:
            print(f"{index:>5}  {'-':>5}  {'-':>8}  {'-':<6}  broken")
            continue
        chain, parity = traced
        want = "hclk" if index == CLK_CHAINS else "clk"
        sources = {flop: netlist.clock_source(flop) for flop, _parity in chain}
        wrong = [flop for flop, source in sources.items() if source != want]
        if wrong:
            failures.append(f"chain {index} holds {len(wrong)} flops not clocked by {want}, such as {wrong[0]}")
        inverting = [flop for flop, flop_parity in chain if flop_parity]
        if inverting or parity:
            where = f"ahead of {inverting[0]}" if inverting else "ahead of its port"
            failures.append(f"chain {index} inverts {where}")
        ends = f"{chain[0][0]} .. {chain[-1][0]}" if chain else "none"
        clock = "/".join(sorted(str(source) for source in set(sources.values()))) if chain else "-"
        print(f"{index:>5}  {len(chain):>5}  {'yes' if parity else 'no':>8}  {clock:<6}  {ends}")

    # ------------------------------------------------------------------------
    # Coverage and balance
    # ------------------------------------------------------------------------
    on_chains = {flop for traced in chains if traced for flop, _parity in traced[0]}
    outside = [flop for flop in flops if flop not in on_chains]
    print(f"scan flops: {len(flops)}, on chains: {len(on_chains)}, on none: {len(outside)}")
    if outside:
        failures.append(f"{len(outside)} scan flops are on no chain, such as {outside[0]}")

    lengths = [len(traced[0]) for traced in chains[:CLK_CHAINS] if traced]
    if len(lengths) == CLK_CHAINS and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        print(f"clk chains: {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.2f}% "
              f"(target {100 * CHAIN_SPREAD:.0f}%)")
        if spread > CHAIN_SPREAD:
            failures.append(f"clk chains differ by {100 * spread:.2f}%")

    if options.stitch_log:
        logged = stitch_lengths(options.stitch_log)
        for index, traced in enumerate(chains):
            if traced and logged.get(index) != len(traced[0]):
                failures.append(f"chain {index} has {len(traced[0])} flops, the stitch log {logged.get(index)}")

    # ------------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------------
    if options.args:
        words = []
        for index, traced in enumerate(chains):
            length = len(traced[0]) if traced else -1
            words.append(f"+length{index}={length}")
        Path(options.args).write_text("\n".join(words) + "\n")
    if options.order:
        lines = []
        for index, traced in enumerate(chains):
            for position, (flop, parity) in enumerate(traced[0] if traced else []):
                lines.append(f"{index} {position} {parity} {flop}")
        Path(options.order).write_text("\n".join(lines) + "\n")

    for failure in failures:
        print(f"scan_chains: {failure}")
    if failures:
        return 1
    print("scan_chains: eight chains traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
