#!/usr/bin/env python3
# Pin and bank plan check
"""Check the pin constraints against the bank plan and the package, and print the pin table."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from rst_tables import flat, list_tables, sections

ROOT = Path(__file__).resolve().parent.parent
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA381"
TABLE_START = ".. pin table start"
TABLE_END = ".. pin table end"

# banks of each side
SIDES = {"top": {0, 1}, "right": {2, 3}, "bottom": {4, 8}, "left": {6, 7}}

# bank plan, first matching pattern wins
PLAN = [
    (r"head_(clk|data0|data1|frame)_p\[[01]\]", {7}, "LVDS"),
    (r"head_(clk|data0|data1|frame)_p\[[23]\]", {2}, "LVDS"),
    (r"sram_.*", {0, 1}, "LVCMOS25"),
    (r"rgmii_.*|mdc|mdio|eth_rst_n", {3}, "LVCMOS25"),
    (r"osc_clk", {2}, "LVCMOS25"),
    (r"reset_n|led\[\d+\]", {2, 6, 7}, "LVCMOS25"),
]

# special pin functions
FUNCTIONS = {
    r"head_clk_p\[\d\]": "PCLKT",
    r"rgmii_rxc": "PCLKT",
    r"osc_clk": "URC_GPLL0T_IN",
}

# every clock and its frequency in MHz
CLOCKS = {
    ("PORT", "osc_clk"): 25.0,
    ("PORT", "rgmii_rxc"): 125.0,
    ("NET", "core_clk"): 50.0,
    ("NET", "sram_clk"): 133.333333,
    ("NET", "sram_clk_fwd"): 133.333333,
    ("NET", "tx_clk"): 125.0,
    ("NET", "tx_clk90"): 125.0,
}
for head in range(4):
    CLOCKS[("PORT", f"head_clk_p[{head}]")] = 150.0
    CLOCKS[("NET", f"head_eclk[{head}]")] = 150.0
    CLOCKS[("NET", f"head_clk[{head}]")] = 75.0

# the specification's estimate of used I/O
SPEC_IO = 140

# interfaces of the page's bank plan and their ports
INTERFACES = {
    "Heads 0 and 1": r"head_\w+\[[01]\]",
    "Heads 2 and 3": r"head_\w+\[[23]\]",
    "SRAM": r"sram_.*",
    "RGMII, MDIO and PHY reset": r"rgmii_.*|mdc|mdio|eth_rst_n",
    "Oscillator": r"osc_clk",
    "Reset button and eight LEDs": r"reset_n|led\[\d+\]",
}

LOCATE = re.compile(r'^LOCATE COMP "([^"]+)" SITE "([A-Z]+[0-9]+)";$')
IOBUF = re.compile(r'^IOBUF PORT "([^"]+)"((?: [A-Z_]+=[A-Z0-9_.]+)+);$')
FREQUENCY = re.compile(r'^FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHZ;$')
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire)\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$")


class Checker:
    def __init__(self):
        self.errors = 0

    def fail(self, message):
        print(f"pinplan: FAIL: {message}")
        self.errors += 1


def read_lpf(path, check):
    sites, buffers, clocks = {}, {}, {}
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        if match := LOCATE.match(line):
            if match.group(1) in sites:
                check.fail(f"{path.name}:{number}: second LOCATE for {match.group(1)}")
            sites[match.group(1)] = match.group(2)
        elif match := IOBUF.match(line):
            settings = dict(item.split("=") for item in match.group(2).split())
            buffers[match.group(1)] = settings
        elif match := FREQUENCY.match(line):
            clocks[(match.group(1), match.group(2))] = float(match.group(3))
        else:
            check.fail(f"{path.name}:{number}: cannot parse '{line}'")
    return sites, buffers, clocks


def read_ports(path, check):
    """Return the pin ports of pg_top, bit by bit, leaving out the testbench ports."""
    text = path.read_text()
    start = re.search(r"^module pg_top\b.*?^\) \(\s*$|^module pg_top\s*\(\s*$", text, re.M | re.S)
    if not start:
        check.fail(f"{path.name}: no port list of pg_top")
        return {}
    ports = {}
    testbench = False
    for number, line in enumerate(text[start.end():].splitlines(), text[:start.end()].count("\n") + 2):
        stripped = line.strip()
        if stripped.startswith(");"):
            break
        if stripped.startswith("`ifdef PG_TB_REG_PORT"):
            testbench = True
            continue
        if stripped.startswith("`endif"):
            testbench = False
            continue
        if not stripped or stripped == "," or stripped.startswith("//") or testbench:
            continue
        match = PORT.match(line)
        if not match:
            check.fail(f"{path.name}:{number}: cannot parse port line '{stripped}'")
            continue
        direction, _, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def read_package(path):
    database = json.loads(path.read_text())
    balls = database["packages"][PACKAGE]
    metadata = {(item["row"], item["col"], item["pio"]): item for item in database["pio_metadata"]}
    pins = {}
    for ball, place in balls.items():
        info = metadata.get((place["row"], place["col"], place["pio"]), {})
        pins[ball] = {
            "row": place["row"],
            "col": place["col"],
            "pio": place["pio"],
            "bank": info.get("bank"),
            "function": info.get("function", ""),
        }
    return pins


def complement(pins, ball):
    pin = pins[ball]
    partner = {"A": "B", "C": "D"}.get(pin["pio"])
    for other, place in pins.items():
        if place["row"] == pin["row"] and place["col"] == pin["col"] and place["pio"] == partner:
            return other
    return None


def side_of(bank):
    for side, banks in SIDES.items():
        if bank in banks:
            return side
    return "unknown"


def check_plan(ports, sites, buffers, clocks, pins, check):
    rows = []
    used = {}

    # check every port against the plan
    for port in sorted(ports, key=natural):
        site = sites.get(port)
        settings = buffers.get(port)
        if site is None:
            check.fail(f"{port} has no LOCATE")
            continue
        if settings is None or "IO_TYPE" not in settings:
            check.fail(f"{port} has no IO_TYPE")
            continue
        if site not in pins:
            check.fail(f"{port} is on {site}, which the {PACKAGE} package does not bond")
            continue
        pin = pins[site]
        rule = next((rule for rule in PLAN if re.fullmatch(rule[0], port)), None)
        if rule is None:
            check.fail(f"{port} is in no group of the bank plan")
            continue
        _, banks, standard = rule
        if pin["bank"] not in banks:
            check.fail(f"{port} is on {site} in bank {pin['bank']}, the plan asks for bank {sorted(banks)}")
        if settings["IO_TYPE"] != standard:
            check.fail(f"{port} is {settings['IO_TYPE']}, the plan asks for {standard}")
        for pattern, function in FUNCTIONS.items():
            if re.fullmatch(pattern, port) and not pin["function"].startswith(function):
                check.fail(f"{port} is on {site} ({pin['function'] or 'no function'}), it needs a {function} pin")
        balls = [site]
        partner = ""
        if standard == "LVDS":
            if settings.get("DIFFRESISTOR") != "100":
                check.fail(f"{port} has no DIFFRESISTOR=100")
            if pin["pio"] not in ("A", "C"):
                check.fail(f"{port} is on {site}, PIO {pin['pio']}, which is not the true pin of a pair")
            partner = complement(pins, site)
            if partner is None:
                check.fail(f"{port} on {site} has no bonded complement pin")
            else:
                balls.append(partner)
        for ball in balls:
            if ball in used:
                check.fail(f"{port} and {used[ball]} share ball {ball}")
            used[ball] = port
        rows.append((port, site, partner, pin, settings))

    # look for constraints on ports that do not exist
    for port in sorted(set(sites) | set(buffers), key=natural):
        if port not in ports:
            check.fail(f"LPF constrains {port}, which pg_top does not have")

    # check every clock constraint
    for key, mhz in CLOCKS.items():
        if key not in clocks:
            check.fail(f"no FREQUENCY {key[0]} {key[1]} {mhz} MHZ")
        elif abs(clocks[key] - mhz) > 1e-6 * mhz:
            check.fail(f"FREQUENCY {key[0]} {key[1]} is {clocks[key]} MHz, the plan asks for {mhz} MHz")
    for key in clocks:
        if key not in CLOCKS:
            check.fail(f"FREQUENCY {key[0]} {key[1]} is not in the clock plan")

    # check the heads, two on each side and one edge clock each
    heads = defaultdict(set)
    for port, site, _, pin, _ in rows:
        if match := re.fullmatch(r"head_\w+_p\[(\d)\]", port):
            heads[side_of(pin["bank"])].add(match.group(1))
    if sorted(len(heads[side]) for side in ("left", "right")) != [2, 2] or set(heads) - {"left", "right"}:
        check.fail(f"heads by side {dict(heads)}, the plan asks for two on the left and two on the right")
    return rows, used


def stated(check, text, pattern, what):
    """Find a statement of the page, failing when the page no longer makes it."""
    match = re.search(pattern, flat(text))
    if not match:
        check.fail(f"the page no longer states {what} (pattern '{pattern}'), so it cannot be checked")
    return match


def expect(check, what, page, actual):
    if str(page) != str(actual):
        check.fail(f"the page gives {what} as {page}, the constraints and package give {actual}")


def check_page(text, ports, sites, buffers, pins, rows, used, check):
    """Compare every pin, bank, standard and count that the page states with the constraints and the package."""
    parts = sections(text)
    for title in ("Pins and banks", "Bank plan", "Heads", "SRAM on the top side", "Pin counts"):
        if title not in parts:
            check.fail(f"the page has no section '{title}'")
            return
    balls_of = {port: [site] + ([partner] if partner else []) for port, site, partner, _, _ in rows}
    bank_of = {port: pin["bank"] for port, _, _, pin, _ in rows}
    lvds = [port for port in ports if buffers.get(port, {}).get("IO_TYPE") == "LVDS"]
    single = [port for port in ports if port not in lvds]
    print(f"pinplan: checking the statements of the page against {len(rows)} placed ports")

    # check the opening figures and the standards
    match = stated(check, parts["Pins and banks"], r"uses (\d+) of the (\d+) bonded I/O", "the used and bonded I/O")
    if match:
        expect(check, "the used balls", match.group(1), len(used))
        expect(check, "the bonded I/O", match.group(2), len(pins))
    match = stated(check, parts["Pins and banks"], r"estimates about (\d+)", "the specification's estimate")
    if match:
        expect(check, "the specification's estimate", match.group(1), SPEC_IO)
    if stated(check, parts["Pins and banks"], r"every single-ended pin is LVCMOS25 and every head pair is an LVDS input "
              r"with the 100 ohm on-chip termination", "the I/O standards"):
        for port in single:
            if buffers.get(port, {}).get("IO_TYPE") != "LVCMOS25" or "DIFFRESISTOR" in buffers.get(port, {}):
                check.fail(f"{port} is {buffers.get(port)}, the page says every single-ended pin is LVCMOS25")
        for port in lvds:
            if not port.startswith("head_") or ports[port] != "input" or buffers[port].get("DIFFRESISTOR") != "100":
                check.fail(f"{port} ({ports[port]}, {buffers[port]}) is not a head input with 100 ohm termination")

    # check the bank plan table row by row
    tables = list_tables(parts["Bank plan"])
    if len(tables) != 1 or tables[0][1][:1] != [["Interface", "Balls", "Bank", "Rule"]]:
        check.fail("the bank plan has no table of Interface, Balls, Bank and Rule")
    else:
        placed = set()
        for interface, balls, banks, rule in tables[0][1][1:]:
            pattern = INTERFACES.get(interface)
            members = [port for port in rows_ports(rows) if pattern and re.fullmatch(pattern, port)]
            if not members:
                check.fail(f"bank plan row '{interface}' matches no placed port")
                continue
            placed.update(members)
            expect(check, f"the balls of '{interface}'", balls, sum(len(balls_of[port]) for port in members))
            page_banks = sorted(int(bank) for bank in re.findall(r"\d+", banks.split("(")[0]))
            expect(check, f"the banks of '{interface}'", page_banks, sorted({bank_of[port] for port in members}))
            if side := re.search(r"\((\w+)\)", banks):
                expect(check, f"the side of '{interface}'", side.group(1), "/".join(sorted({side_of(bank_of[port]) for port in members})))
            if "eight LEDs" in interface:
                expect(check, "the LEDs", 8, sum(1 for port in members if port.startswith("led")))
            for function in re.findall(r"\b(?:URC|ULC|LRC|LLC)_GPLL\w+", rule):
                for port in members:
                    if not pins[sites[port]]["function"].startswith(function):
                        check.fail(f"{port} is on {sites[port]} ({pins[sites[port]]['function']}), the page says {function}")
        for port in sorted(set(rows_ports(rows)) - placed, key=natural):
            check.fail(f"{port} is in no row of the page's bank plan")

    # check the named balls
    for port, ball in re.findall(r"``([\w\[\]]+)`` on ([A-Z]\d+)", flat(text.split(TABLE_START)[0])):
        expect(check, f"the ball of {port}", ball, sites.get(port))
    match = stated(check, parts["Bank plan"], r"The reset button input has the internal pull-up, and MDIO has it as well",
                   "the pull-ups")
    if match:
        pulled = sorted(port for port in ports if buffers.get(port, {}).get("PULLMODE") == "UP")
        expect(check, "the ports with a pull-up", ["mdio", "reset_n"], pulled)
    match = stated(check, parts["Heads"], r"In bank (\d+) and in bank (\d+) only one PCLK pin is the true pin of an A/B pair",
                   "the true PCLK pins of banks 7 and 2")
    if match:
        for bank in (int(match.group(1)), int(match.group(2))):
            true_pins = [ball for ball, pin in pins.items()
                         if pin["bank"] == bank and pin["function"].startswith("PCLKT") and pin["pio"] == "A"]
            expect(check, f"the PCLK pins of bank {bank} on an A/B pair", 1, len(true_pins))
    match = stated(check, parts["Heads"], r"PCLK pin of a C/D pair \(([A-Z]\d+) and ([A-Z]\d+)\)", "the heads' C/D clock pins")
    if match:
        clock_balls = {sites[port] for port in ports if port.startswith("head_clk")}
        for ball in match.groups():
            if ball not in clock_balls or pins[ball]["pio"] != "C" or not pins[ball]["function"].startswith("PCLKT"):
                check.fail(f"{ball} is not a head clock on the true PCLK pin of a C/D pair")
        expect(check, "the head clocks on C/D pairs", sorted(match.groups()),
               sorted(ball for ball in clock_balls if pins[ball]["pio"] == "C"))

    # check the side counts of the SRAM section
    bonded = Counter(pin["bank"] for pin in pins.values())
    sram = sum(len(balls_of[port]) for port in rows_ports(rows) if port.startswith("sram_"))
    match = stated(check, parts["SRAM on the top side"], r"bottom side bonds only (\d+) pins, all of them in configuration "
                   r"bank (\d+), against the (\d+) that the bus needs, and bank (\d+) is not bonded", "the bottom side's pins")
    if match:
        expect(check, "the bottom side's bonded pins", match.group(1), sum(bonded[bank] for bank in SIDES["bottom"]))
        expect(check, "the bottom side's bonded banks", match.group(2),
               ",".join(str(bank) for bank in sorted(SIDES["bottom"]) if bonded[bank]))
        expect(check, "the SRAM balls", match.group(3), sram)
        expect(check, "the unbonded bank", match.group(4),
               ",".join(str(bank) for bank in sorted(SIDES["bottom"]) if not bonded[bank]))
    match = stated(check, parts["SRAM on the top side"], r"top side bonds (\d+) pins in banks (\d+) \((\d+)\) and "
                   r"(\d+) \((\d+)\), which hold the bus with one ball to spare", "the top side's pins")
    if match:
        top, first, first_count, second, second_count = (int(value) for value in match.groups())
        expect(check, "the top side's bonded pins", top, sum(bonded[bank] for bank in SIDES["top"]))
        expect(check, f"the bonded pins of bank {first}", first_count, bonded[first])
        expect(check, f"the bonded pins of bank {second}", second_count, bonded[second])
        expect(check, "the top side's banks", sorted((first, second)), sorted(SIDES["top"]))
        expect(check, "the spare top balls", 1, top - sram)

    # check the bank count table and its sum
    taken = Counter(pins[ball]["bank"] for ball in used)
    tables = list_tables(parts["Pin counts"])
    wanted = [["Bank", "Side", "Bonded", "Used"]] + [
        [str(bank), side_of(bank), str(bonded[bank]), str(taken[bank])] for bank in sorted(bonded)]
    if len(tables) != 1:
        check.fail("the pin counts section has no table")
    elif tables[0][1] != wanted:
        for row in [row for row in tables[0][1] if row not in wanted] + [row for row in wanted if row not in tables[0][1]]:
            check.fail(f"bank count row {row} differs between the page and the package and constraints")
    match = stated(check, parts["Pin counts"], r"the (\d+) LVDS pairs of the heads \((\d+) balls\) and (\d+) "
                   r"single-ended pins, (\d+) in all", "the used count")
    if match:
        expect(check, "the LVDS pairs", match.group(1), len(lvds))
        expect(check, "the LVDS balls", match.group(2), 2 * len(lvds))
        expect(check, "the single-ended pins", match.group(3), len(single))
        expect(check, "the used balls", match.group(4), len(used))


def rows_ports(rows):
    return [row[0] for row in rows]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def banks_table(pins, used):
    bonded = Counter(pin["bank"] for pin in pins.values())
    taken = Counter(pins[ball]["bank"] for ball in used)
    lines = ["Bank  Side    Bonded  Used"]
    for bank in sorted(bonded):
        lines.append(f"{bank:>4}  {side_of(bank):<7} {bonded[bank]:>6}  {taken[bank]:>4}")
    for side in ("top", "bottom", "left", "right"):
        count = sum(bonded[bank] for bank in SIDES[side])
        lines.append(f"{side} side bonds {count} pins in banks {sorted(bank for bank in SIDES[side] if bonded[bank])}")
    missing = sorted(bank for banks in SIDES.values() for bank in banks if not bonded[bank])
    lines.append(f"banks with no bonded pin: {missing}")
    lines.append(f"used {len(used)} of {len(pins)} bonded I/O, the specification's estimate is about {SPEC_IO}")
    return lines


def rst_table(rows):
    lines = [
        ".. list-table:: Pins, generated by scripts/pinplan.py from fpga/pg_top.lpf",
        "   :header-rows: 1",
        "",
        "   * - Port",
        "     - Ball",
        "     - Complement",
        "     - Bank",
        "     - Function",
        "     - I/O standard",
    ]
    for port, site, partner, pin, settings in rows:
        standard = " ".join(f"{key}={value}" for key, value in settings.items())
        lines += [
            f"   * - ``{port}``",
            f"     - {site}",
            f"     - {partner or ''}".rstrip(),
            f"     - {pin['bank']}",
            f"     - {pin['function']}".rstrip(),
            f"     - {standard}",
        ]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", type=Path, default=ROOT / "fpga/pg_top.lpf")
    parser.add_argument("--top", type=Path, default=ROOT / "fpga/pg_top.sv")
    parser.add_argument("--iodb", type=Path, default=IODB)
    parser.add_argument("--write-rst", type=Path, metavar="RST", help="replace the pin table in RST")
    parser.add_argument("--check-rst", type=Path, metavar="RST", help="fail if the pin table in RST is stale")
    args = parser.parse_args()
    check = Checker()

    for path in (args.lpf, args.top, args.iodb):
        if not path.is_file():
            check.fail(f"cannot read {path}")
    if check.errors:
        return 1

    print(f"pinplan: reading {args.lpf.name}, {args.top.name} and the {PACKAGE} package of {args.iodb}")
    pins = read_package(args.iodb)
    sites, buffers, clocks = read_lpf(args.lpf, check)
    ports = read_ports(args.top, check)
    if not ports:
        check.fail("pg_top has no pin ports")
    rows, used = check_plan(ports, sites, buffers, clocks, pins, check)

    print(f"pinplan: {len(ports)} port bits, {len(rows)} placed, {len(clocks)} clock constraints")
    for line in banks_table(pins, used):
        print(f"pinplan: {line}")
    for port, site, partner, pin, settings in rows:
        pair = f"/{partner}" if partner else ""
        print(f"pinplan:   {port:<18} {site + pair:<9} bank {pin['bank']}  {pin['function']:<14} {settings['IO_TYPE']}")

    # write or check the generated table
    table = rst_table(rows)
    for path in (args.write_rst, args.check_rst):
        if path is None:
            continue
        text = path.read_text() if path.is_file() else ""
        if TABLE_START not in text or TABLE_END not in text:
            check.fail(f"{path} has no '{TABLE_START}' and '{TABLE_END}' lines")
            continue
        head, rest = text.split(TABLE_START, 1)
        _, tail = rest.split(TABLE_END, 1)
        fresh = head + TABLE_START + "\n\n" + "\n".join(table) + "\n\n" + TABLE_END + tail
        if path == args.write_rst:
            path.write_text(fresh)
            print(f"pinplan: wrote the pin table into {path}")
        elif fresh != text:
            check.fail(f"the pin table in {path} is stale, rerun scripts/pinplan.py --write-rst {path}")
        if path == args.check_rst:
            check_page(text, ports, sites, buffers, pins, rows, used, check)

    if check.errors:
        print(f"pinplan: {check.errors} problems")
        return 1
    print("pinplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
