#!/usr/bin/env python3
# Cells per clock domain of a synthesized netlist
"""Count the cells of each clock domain in a synth_ecp5 JSON netlist.

A flip-flop belongs to the domain of its clock and a LUT RAM cell's write
port to that of its write clock. A combinational cell, or the read side of a
LUT RAM cell, belongs to every domain whose flip-flops or write ports it
reaches through combinational cells alone. A LUT RAM cell written in one
domain and read in another is counted as a crossing cell.
"""

import argparse
import collections
import json
import sys

SEQUENTIAL_CLOCK = {"TRELLIS_FF": "CLK", "TRELLIS_DPR16X4": "WCK"}
SEQUENTIAL_INPUTS = {"TRELLIS_FF": {"DI", "M", "CE", "LSR"}, "TRELLIS_DPR16X4": {"DI", "WAD", "WRE"}}
COMBINATIONAL_OUTPUTS = {"LUT4": {"Z"}, "CCU2C": {"S0", "S1", "COUT"}, "TRELLIS_DPR16X4": {"DO"},
                         "PFUMX": {"Z"}, "L6MUX21": {"Z"}}


def load(path, top):
    with open(path) as handle:
        design = json.load(handle)
    if top not in design["modules"]:
        raise SystemExit(f"domain_cells: no module {top} in {path}")
    return design["modules"][top]


def classify(module, clocks):
    """Return {cell name: (type, frozenset of domains)} for every cell."""
    cells = module["cells"]
    sinks = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    sinks[bit].append((name, port))

    # name each clock net by its domain
    clock_of_bit = {}
    for domain, net in clocks.items():
        if net not in module["netnames"]:
            raise SystemExit(f"domain_cells: no clock net {net}")
        for bit in module["netnames"][net]["bits"]:
            clock_of_bit[bit] = domain

    def clock_domain(cell):
        bits = cell["connections"].get(SEQUENTIAL_CLOCK[cell["type"]], [])
        if len(bits) != 1 or bits[0] not in clock_of_bit:
            return None
        return clock_of_bit[bits[0]]

    # follow each combinational output to the sequential inputs it reaches
    memo = {}

    def reach(name):
        if name in memo:
            return memo[name]
        memo[name] = frozenset()
        cell = cells[name]
        found = set()
        for port in COMBINATIONAL_OUTPUTS.get(cell["type"], ()):
            for bit in cell["connections"].get(port, []):
                if not isinstance(bit, int):
                    continue
                for sink, sink_port in sinks[bit]:
                    sink_cell = cells[sink]
                    kind = sink_cell["type"]
                    if sink_port in SEQUENTIAL_INPUTS.get(kind, ()):
                        domain = clock_domain(sink_cell)
                        if domain:
                            found.add(domain)
                    elif kind in COMBINATIONAL_OUTPUTS:
                        found |= reach(sink)
        memo[name] = frozenset(found)
        return memo[name]

    sys.setrecursionlimit(100000)
    result = {}
    for name, cell in cells.items():
        kind = cell["type"]
        domains = set()
        if kind in SEQUENTIAL_CLOCK:
            domain = clock_domain(cell)
            if domain:
                domains.add(domain)
        if kind in COMBINATIONAL_OUTPUTS:
            domains |= reach(name)
        result[name] = (kind, frozenset(domains))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", default=[], metavar="DOMAIN=NET",
                        help="clock net of a domain, for example sram=sram_clk")
    parser.add_argument("--list", metavar="DOMAIN", help="print the cells of this domain, crossing LUT RAM included")
    args = parser.parse_args()
    clocks = {}
    for item in args.clock:
        domain, _, net = item.partition("=")
        if not net:
            raise SystemExit(f"domain_cells: bad clock '{item}'")
        clocks[domain] = net
    if not clocks:
        raise SystemExit("domain_cells: no clock given")

    cells = classify(load(args.netlist, args.top), clocks)
    if args.list:
        for name, (kind, domains) in sorted(cells.items()):
            if args.list in domains and (len(domains) == 1 or kind == "TRELLIS_DPR16X4"):
                print(name)
        return 0

    # count each type per domain
    print(f"domain_cells: {args.netlist}, {len(cells)} cells")
    counts = collections.Counter()
    for kind, domains in cells.values():
        if not domains:
            label = "none"
        elif len(domains) == 1:
            label = next(iter(domains))
        elif kind == "TRELLIS_DPR16X4":
            label = "crossing"
        else:
            label = "+".join(sorted(domains))
        counts[(label, kind)] += 1
    for label in sorted({label for label, _ in counts}):
        row = ", ".join(f"{counts[(label, kind)]} {kind}" for kind in sorted({k for l, k in counts if l == label}))
        print(f"domain_cells: {label}: {row}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
