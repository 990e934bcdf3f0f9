#!/usr/bin/env python3
# Per-unit utilization of the synthesized image
#
# usage: unit_utilization.py [--by-sinks] SYNTH_JSON
#
# A cell is given to a unit by its instance path. Synthesis names some cells
# after a net of the enclosing module, so a cell in pg_gate's own scope whose
# name matches no unit's instance is listed as glue. LUT4 equivalents count
# a carry cell (CCU2C) as two and a 16 x 4 LUT RAM (TRELLIS_DPR16X4) as four,
# the LUTs that it takes in its slices.
#
# With --by-sinks a flip-flop goes to the unit of its source file, and a LUT,
# carry or LUT RAM cell to the unit of the nearest flip-flop or block RAM that
# it drives, because ABC names a LUT after its output net, which can be a
# neighbor's. Cells from the common modules fall back to their names.
import json
import re
import sys
from collections import Counter, defaultdict, deque

# the specification's estimate table: LUTs and block RAMs
UNITS = [
    ("Head receiver (4)", 4800, 8, (r"gate\.g_head(_reset)?\[", r"head_io\.")),
    ("Speed bridge and lane distributor", 2500, 16, (r"gate\.bridge(_reset)?\.",)),
    ("Gate lane (8)", 28800, 48, (r"gate\.g_lane(_reset)?\[",)),
    ("SRAM wrapper", 3000, 8, (r"sram_wrapper\.", r"sram_io\.", r"wrapper_sram_reset\.", r"wrapper_core_reset\.")),
    ("Point packer, UDP/IPv4 transmit, RGMII MAC", 3000, 8,
     (r"gate\.packer(_core|_tx)?(_reset)?\.", r"gate\.udp_tx(_reset)?\.", r"gate\.mac_tx(_reset)?\.", r"rgmii_io\.")),
    ("Receive path, command decoder, register bus", 2800, 4,
     (r"gate\.(rx|cmd_ring|decoder|reg_arbiter|mdio|regs)(_reset)?\.", r"gate\.rx_[a-z_]*reset\.")),
    ("Trace capture", 2500, 24, (r"gate\.trace(_core_reset|_sram_reset)?\.",)),
    ("Clocks, resets, gate and divider wrappers", 1400, 0, (r"clocks\.",)),
]
SOURCE_UNITS = [
    (r"rtl/head/|fpga/io/pg_head_io", "Head receiver (4)"),
    (r"rtl/bridge/", "Speed bridge and lane distributor"),
    (r"rtl/lane/", "Gate lane (8)"),
    (r"fpga/sram/|fpga/io/pg_sram_io", "SRAM wrapper"),
    (r"rtl/packer/", "Point packer, UDP/IPv4 transmit, RGMII MAC"),
    (r"rtl/rx/|rtl/regs/", "Receive path, command decoder, register bus"),
    (r"rtl/trace/", "Trace capture"),
    (r"fpga/clk/", "Clocks, resets, gate and divider wrappers"),
]
GLUE = "pg_gate and pg_top glue (cells named after nets of those modules)"


def weight(cell_type):
    return {"LUT4": (1, 0, 0), "CCU2C": (2, 0, 0), "TRELLIS_DPR16X4": (4, 0, 0),
            "TRELLIS_FF": (0, 1, 0), "DP16KD": (0, 0, 1)}.get(cell_type, (0, 0, 0))


def source_unit(cell):
    source = cell.get("attributes", {}).get("src", "")
    for pattern, unit in SOURCE_UNITS:
        if re.match(pattern, source):
            return unit
    return None


def sink_units(cells, named):
    # index every cell input by the net bit it reads
    readers = defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        readers[bit].append(name)

    # fix the sinks: flip-flops by source file, block RAMs by name
    units = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF":
            units[name] = source_unit(cell) or named[name]
        elif cell["type"] == "DP16KD":
            units[name] = named[name]

    # walk forward from each logic cell to its nearest sink
    logic = ("LUT4", "CCU2C", "TRELLIS_DPR16X4")
    for name, cell in cells.items():
        if cell["type"] not in logic:
            continue
        seen = {name}
        queue = deque([name])
        found = Counter()
        depth = {name: 0}
        limit = None
        while queue:
            current = queue.popleft()
            if limit is not None and depth[current] > limit:
                break
            here = cells[current]
            for port, bits in here["connections"].items():
                if here.get("port_directions", {}).get(port) != "output":
                    continue
                for bit in bits:
                    for reader in readers.get(bit, []):
                        if reader in seen:
                            continue
                        seen.add(reader)
                        if reader in units:
                            found[units[reader]] += 1
                            limit = depth[current]
                        elif cells[reader]["type"] in logic:
                            depth[reader] = depth[current] + 1
                            queue.append(reader)
        units[name] = found.most_common(1)[0][0] if found else named[name]
    for name in cells:
        units.setdefault(name, named[name])
    return units


def main():
    arguments = sys.argv[1:]
    by_sinks = "--by-sinks" in arguments
    arguments = [a for a in arguments if a != "--by-sinks"]
    if len(arguments) != 1:
        sys.exit("usage: unit_utilization.py [--by-sinks] SYNTH_JSON")
    print(f"unit_utilization: reading {arguments[0]}{', cells given to the units of their sinks' if by_sinks else ''}")
    design = json.load(open(arguments[0]))
    module = design["modules"].get("pg_top")
    if module is None:
        sys.exit("unit_utilization: FAIL, no pg_top module in the netlist")

    patterns = [(name, [re.compile(p) for p in pats]) for name, _, _, pats in UNITS]
    totals = defaultdict(lambda: [0, 0, 0])
    types = Counter()
    def by_name(cell_name):
        for name, regexes in patterns:
            if any(r.match(cell_name) for r in regexes):
                return name
        return GLUE

    units = {name: by_name(name) for name in module["cells"]}
    if by_sinks:
        units = sink_units(module["cells"], units)
    for cell_name, cell in module["cells"].items():
        luts, flops, rams = weight(cell["type"])
        types[cell["type"]] += 1
        if luts == flops == rams == 0:
            continue
        unit = units[cell_name]
        total = totals[unit]
        total[0] += luts
        total[1] += flops
        total[2] += rams

    # check that every counted type was seen in the whole
    counted = sum(t[0] for t in totals.values())
    expected = types["LUT4"] + 2 * types["CCU2C"] + 4 * types["TRELLIS_DPR16X4"]
    if counted != expected:
        sys.exit(f"unit_utilization: FAIL, {counted} LUT4 equivalents given to units against {expected} in the netlist")

    print("| Unit | LUT4 equivalents | Estimate (LUTs) | Flip-flops | EBR | Estimate (RAMs) |")
    print("|---|---|---|---|---|---|")
    for name, luts, rams, _ in UNITS:
        got = totals.get(name, [0, 0, 0])
        print(f"| {name} | {got[0]:,} | {luts:,} | {got[1]:,} | {got[2]} | {rams} |")
    glue = totals.get(GLUE, [0, 0, 0])
    print(f"| {GLUE} | {glue[0]:,} | | {glue[1]:,} | {glue[2]} | |")
    all_luts = sum(t[0] for t in totals.values())
    all_flops = sum(t[1] for t in totals.values())
    all_rams = sum(t[2] for t in totals.values())
    print(f"| Total | {all_luts:,} | 48,800 | {all_flops:,} | {all_rams} | 116 |")
    print(f"unit_utilization: {types['LUT4']} LUT4, {types['CCU2C']} CCU2C, "
          f"{types['TRELLIS_DPR16X4']} TRELLIS_DPR16X4, {types['TRELLIS_FF']} TRELLIS_FF, {types['DP16KD']} DP16KD")


if __name__ == "__main__":
    main()
