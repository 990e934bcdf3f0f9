#!/usr/bin/env python3
# Floorplan page check
"""Compare the floorplan section of the pin page with the block RAM plan and the placement regions."""

import argparse
import ast
import io
import json
import os
import re
import subprocess
import sys
from contextlib import redirect_stdout
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ebr_plan  # noqa: E402
from rst_tables import flat, list_tables, sections  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
MIDDLE_X = 63

# groups of the plan that are not lanes, by a word of the page's label
OTHERS = {"packer": r"gate\.(packer|ring|regs)\.", "bridge": r"gate\.bridge\.", "trace": r"gate\.trace\."}


class Checker:
    def __init__(self):
        self.errors = 0

    def fail(self, message):
        print(f"floorplan_page: FAIL: {message}")
        self.errors += 1


def groups():
    """Return the sites of every lane's back and front stage and of the other groups."""
    back, front, other = {}, {}, {}
    for pattern, sites in ebr_plan.PLAN:
        if match := re.match(r"gate\\\.g_lane\\\[(\d)\\\]", pattern):
            (back if "back" in pattern else front)[int(match.group(1))] = set(sites)
        else:
            name = next((key for key, value in OTHERS.items() if value == pattern), None)
            if name is None:
                raise SystemExit(f"floorplan_page: FAIL: plan group {pattern} has no label")
            other[name] = set(sites)
    return back, front, other


def page_sites(text):
    """Read 'y = R, x = A to B and C to D' into a set of sites, with the bounds of each range."""
    match = re.fullmatch(r"y = (\d+), x = (.+)", text)
    if not match:
        return None, []
    row = int(match.group(1))
    sites, bounds = set(), []
    for first, last in re.findall(r"(\d+) to (\d+)", match.group(2)):
        bounds += [int(first), int(last)]
        sites |= {(x, row) for x in ebr_plan.COLUMNS if int(first) <= x <= int(last)}
    return sites, bounds


class Context:
    """Stand in for nextpnr's context, with one block RAM in each group and one in none."""

    class Cell:
        def __init__(self):
            self.type = "DP16KD"
            self.attributes = {}

        def setAttr(self, key, value):
            self.attributes[key] = value

    class Pair:
        def __init__(self, first, second):
            self.first, self.second = first, second

    def __init__(self, names):
        self.table = {name: self.Cell() for name in names}
        self.cells = [self.Pair(name, cell) for name, cell in self.table.items()]


def device_sites(check):
    """List the block RAM sites of the device through nextpnr, on a design of one block RAM."""
    work = Path(os.environ.get("BUILD", "build")) / "floorplan_page"
    work = work if work.is_absolute() else ROOT / work
    work.mkdir(parents=True, exist_ok=True)
    netlist, listing = work / "one_block_ram.json", work / "sites.json"
    listing.unlink(missing_ok=True)
    print("floorplan_page: listing the block RAM sites of the device with nextpnr-ecp5")
    steps = [
        (["yosys", "-q", "-p", f"synth_ecp5 -top one_block_ram -json {netlist}",
          str(ROOT / "tests/cases/flow/one_block_ram.v")], {}),
        (["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--json", str(netlist),
          "--pre-pack", str(ROOT / "scripts/ebr_sites.py"), "--pack-only"], {"EBR_SITES_OUT": str(listing)}),
    ]
    for command, extra in steps:
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=300, env={**os.environ, **extra})
        except (OSError, subprocess.TimeoutExpired) as error:
            check.fail(f"cannot run {command[0]}: {error}")
            return set()
        if result.returncode != 0:
            check.fail(f"{command[0]} failed: {(result.stderr or result.stdout).strip().splitlines()[-1:]}")
            return set()
    try:
        return {tuple(site) for site in json.loads(listing.read_text())}
    except (OSError, ValueError) as error:
        check.fail(f"no block RAM site listing from nextpnr: {error}")
        return set()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("page", type=Path, nargs="?", default=ROOT / "doc/pins.rst")
    parser.add_argument("--sites", type=Path, help="read the device's block RAM sites from this listing instead of nextpnr")
    args = parser.parse_args()
    check = Checker()

    if not args.page.is_file():
        check.fail(f"cannot read {args.page}")
        return 1
    text = sections(args.page.read_text()).get("Floorplan")
    if text is None:
        check.fail(f"{args.page} has no Floorplan section")
        return 1
    prose = flat(text)
    back, front, other = groups()
    print(f"floorplan_page: reading the Floorplan section of {args.page.name} against "
          f"{len(ebr_plan.PLAN)} groups of ebr_plan.py")

    # check the rows and their sites against the device
    match = re.search(r"four block RAM rows \(y = (\d+), (\d+), (\d+) and (\d+)\) of (\d+) sites each", prose)
    if not match:
        check.fail("the page no longer states the block RAM rows, so they cannot be checked")
    else:
        if args.sites:
            print(f"floorplan_page: reading the block RAM sites of {args.sites}")
            device = {tuple(site) for site in json.loads(args.sites.read_text())}
        else:
            device = device_sites(check)
        device_rows = sorted({y for _, y, _ in device})
        page_rows = [int(value) for value in match.groups()[:4]]
        plan_rows = sorted({y for _, sites in ebr_plan.PLAN for _, y in sites} | {46})
        if page_rows != device_rows or page_rows != plan_rows:
            check.fail(f"rows: page {page_rows}, device {device_rows}, plan {plan_rows}")
        if int(match.group(5)) != len(ebr_plan.COLUMNS):
            check.fail(f"the page gives {match.group(5)} sites a row, the plan has {len(ebr_plan.COLUMNS)} columns")
        for row in device_rows:
            columns = sorted(x for x, y, _ in device if y == row)
            if columns != list(ebr_plan.COLUMNS):
                check.fail(f"row {row} of the device has block RAM columns {columns}, the plan {list(ebr_plan.COLUMNS)}")
        for x, y, index in sorted(device):
            if x in ebr_plan.COLUMNS and index != ebr_plan.COLUMNS.index(x) % 4:
                check.fail(f"the device's block RAM at x = {x}, y = {y} is EBR{index}, the plan names EBR{ebr_plan.COLUMNS.index(x) % 4}")
        print(f"floorplan_page: the device has {len(device)} block RAM sites in rows {device_rows}")

    # check every row of the table against the plan's groups
    tables = list_tables(text)
    if len(tables) != 1 or tables[0][1][:1] != [["Block RAMs", "Sites (row y, columns x)"]]:
        check.fail("the Floorplan section has no table of block RAMs and sites")
        return 1
    covered = set()
    for label, where in tables[0][1][1:]:
        if match := re.match(r"lanes (\d) and (\d), (back|front) stage", label):
            lanes = [int(match.group(1)), int(match.group(2))]
            store = back if match.group(3) == "back" else front
            plan = set().union(*(store[lane] for lane in lanes))
            covered |= {(match.group(3), lane) for lane in lanes}
        else:
            name = next((key for key in OTHERS if key in label), None)
            if name is None:
                check.fail(f"table row '{label}' names no group of the plan")
                continue
            plan = other[name]
            covered.add((name, None))
        sites, bounds = page_sites(where)
        if sites is None:
            check.fail(f"table row '{label}' gives '{where}', which does not read as y = R, x = A to B")
            continue
        for bound in bounds:
            if bound not in ebr_plan.COLUMNS:
                check.fail(f"table row '{label}' bounds x = {bound}, which is no block RAM column")
        if sites != plan:
            page_only = sorted(sites - plan)
            plan_only = sorted(plan - sites)
            check.fail(f"table row '{label}': sites only on the page {page_only}, only in the plan {plan_only}")
        else:
            print(f"floorplan_page:   {label:<56} {len(plan):>2} sites, {where}")
    wanted = {(kind, lane) for kind in ("back", "front") for lane in range(ebr_plan.LANES)} | {(name, None) for name in OTHERS}
    for kind, lane in sorted(wanted - covered, key=str):
        check.fail(f"the table has no row for {kind} {'' if lane is None else lane}".rstrip())

    # check the placement statements of the prose
    if "back stages sit at the left and right edges of the two upper rows" not in prose:
        check.fail("the page no longer states where the back stages sit, so it cannot be checked")
    else:
        edge = set(ebr_plan.COLUMNS[:10] + ebr_plan.COLUMNS[-10:])
        for lane, sites in back.items():
            if {y for _, y in sites} - {22, 46} or {x for x, _ in sites} - edge:
                check.fail(f"the back stage of lane {lane} is not at an edge of the two upper rows: {sorted(sites)}")
    if "fronts of lanes 6 and 7 take the middle of row 46" not in prose:
        check.fail("the page no longer states where the fronts of lanes 6 and 7 sit, so it cannot be checked")
    else:
        for lane in (6, 7):
            if any(y != 46 or x in ebr_plan.COLUMNS[:10] + ebr_plan.COLUMNS[-10:] for x, y in front[lane]):
                check.fail(f"the front of lane {lane} is not in the middle of row 46")
    if "lanes of heads 0 and 1 are on the left" not in prose:
        check.fail("the page no longer states the side of the lanes of heads 0 and 1, so it cannot be checked")
    else:
        for lane in range(4):
            if any(x > MIDDLE_X for x, _ in back[lane] | front[lane]):
                check.fail(f"lane {lane} has block RAM sites right of x = {MIDDLE_X}")
    if "the two lanes of a head are neighbors" not in prose:
        check.fail("the page no longer states that the two lanes of a head are neighbors, so it cannot be checked")
    else:
        for head in range(4):
            first, second = sorted(back[2 * head]), sorted(back[2 * head + 1])
            indices = sorted(ebr_plan.COLUMNS.index(x) for x, _ in first + second)
            if {y for _, y in first + second} != {first[0][1]} or indices != list(range(indices[0], indices[0] + len(indices))):
                check.fail(f"the back stages of lanes {2 * head} and {2 * head + 1} are not neighbors")

    # run the plan on a stand-in design and look for the unmatched block RAM in row 46
    names = [f"gate.g_lane[{lane}].lane.back.memory" for lane in range(ebr_plan.LANES)]
    names += [f"gate.g_lane[{lane}].lane.front.memory" for lane in range(ebr_plan.LANES)]
    names += ["gate.packer.memory", "gate.bridge.memory", "gate.trace.memory", "gate.unplanned.memory"]
    context = Context(names)
    output = io.StringIO()
    with redirect_stdout(output):
        assigned = ebr_plan.place(context)
    if "goes to a free site of row 46, and the script prints it" not in prose:
        check.fail("the page no longer states where an unplanned block RAM goes, so it cannot be checked")
    elif assigned.get("gate.unplanned.memory", (0, 0))[1] != 46 or "gate.unplanned.memory beyond its group" not in output.getvalue():
        check.fail(f"an unplanned block RAM went to {assigned.get('gate.unplanned.memory')} without the page's message")
    for name, (x, y) in assigned.items():
        if context.table[name].attributes.get("BEL") != f"X{x}/Y{y}/EBR{ebr_plan.COLUMNS.index(x) % 4}":
            check.fail(f"the plan gave {name} no BEL of its site")

    # check the flow settings and the placement regions named by the page
    flow = (ROOT / "mk/fpga.mk").read_text()
    if not re.search(r"^EBR_PLAN := scripts/ebr_plan\.py$", flow, re.M) or "--pre-pack $(EBR_PLAN)" not in flow:
        check.fail("mk/fpga.mk does not pass scripts/ebr_plan.py to nextpnr as a pre-pack script")
    if not re.search(r"^PNR_PREPACK \?=\s*$", flow, re.M):
        check.fail("mk/fpga.mk does not leave the placement regions off by default")
    boxes = {}
    for node in ast.parse((ROOT / "scripts/floorplan.py").read_text()).body:
        if isinstance(node, ast.Assign) and isinstance(node.targets[0], ast.Name) and node.targets[0].id.endswith("_BOX"):
            boxes[node.targets[0].id] = ast.literal_eval(node.value)
    match = re.search(r"SRAM-domain cells in x = (\d+) to (\d+), y = (\d+) to (\d+), and the UDP and MAC transmit "
                      r"logic in x = (\d+) to (\d+), y = (\d+) to (\d+)\)", prose)
    if not match:
        check.fail("the page no longer states the placement regions, so they cannot be checked")
    else:
        values = [int(value) for value in match.groups()]
        sram = (values[0], values[2], values[1], values[3])
        transmit = (values[4], values[6], values[5], values[7])
        if boxes.get("SRAM_BOX") != sram:
            check.fail(f"the SRAM region is {sram} on the page and {boxes.get('SRAM_BOX')} in scripts/floorplan.py")
        if boxes.get("TX_BOX") != transmit:
            check.fail(f"the transmit region is {transmit} on the page and {boxes.get('TX_BOX')} in scripts/floorplan.py")

    if check.errors:
        print(f"floorplan_page: {check.errors} problems")
        return 1
    print("floorplan_page: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
