#!/usr/bin/env python3
# Clock and reset page check
"""Compare the clock and reset page with the elaborated design, the constraints and the clock source."""

import argparse
import json
import os
import re
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pinplan  # noqa: E402
import pll_check  # noqa: E402
from rst_tables import flat, list_tables, sections  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CLOCKS_SOURCE = ROOT / "fpga/clk/pg_clocks.sv"
REFERENCE_MHZ = 25.0
CORE_MHZ = 50.0
PLL_SITES = {"A": "X125/Y4/EHXPLL_UR", "B": "X124/Y94/EHXPLL_LR"}
# The board reset has one buffer, on the core clock, for the command
# decoder's table of resent commands, which no domain reset clears.
DOMAIN_NETS = {"core": "core_clk", "sram": "sram_clk", "tx": "tx_clk", "rx": "rx_clk", "board": "core_clk"}


class Checker:
    def __init__(self):
        self.errors = 0

    def fail(self, message):
        print(f"clock_page: FAIL: {message}")
        self.errors += 1

    def expect(self, what, page, actual):
        if str(page) != str(actual):
            self.fail(f"the page gives {what} as {page}, the design gives {actual}")


def number(value):
    text = str(value)
    return int(text, 2) if set(text) <= {"0", "1"} and len(text) >= 8 else int(text)


def elaborate(netlist):
    """Elaborate pg_top with read_slang into a flat word-level netlist."""
    sources = subprocess.run([str(ROOT / "scripts/sources.sh"), "design"], cwd=ROOT, capture_output=True, text=True, check=True)
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    netlist.parent.mkdir(parents=True, exist_ok=True)
    netlist.unlink(missing_ok=True)
    script = [
        "-p", "read_verilog -lib +/ecp5/cells_sim.v",
        "-p", f"read_slang --top pg_top {datdir}/ecp5/cells_bb.v {' '.join(sources.stdout.split())}",
        "-p", "hierarchy -top pg_top", "-p", "proc", "-p", "select pg_*",
        "-p", f"write_json -selected {netlist}",
    ]
    print(f"clock_page: elaborating pg_top with read_slang into {netlist}")
    result = subprocess.run(["yosys", "-q", *script], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"yosys failed: {result.stderr.strip() or result.stdout.strip()}")
    return json.loads(netlist.read_text())["modules"]["pg_top"]


class Names:
    """Name every bit by the nets of pg_top joined to it by buffers, or reached back through inverters."""

    def __init__(self, module):
        self.parent = {}
        self.inverted = {}
        for cell in module["cells"].values():
            connections = cell["connections"]
            if cell["type"] in ("$buf", "$pos"):
                for source, target in zip(connections["A"], connections["Y"]):
                    self.parent[self.find(target)] = self.find(source)
            elif cell["type"] in ("$not", "$logic_not") and len(connections["Y"]) == 1:
                self.inverted[connections["Y"][0]] = connections["A"][0]
        self.names = {}
        for name, net in module["netnames"].items():
            if "." in name or name.startswith("$"):
                continue
            for index, bit in enumerate(net["bits"]):
                label = f"{name}[{index}]" if len(net["bits"]) > 1 else name
                self.names.setdefault(self.find(bit), set()).add(label)

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def aliases(self, bit):
        """Return the names of the bit, or of the bit that it inverts."""
        for _ in range(8):
            found = self.names.get(self.find(bit))
            if found or bit not in self.inverted:
                return found or set()
            bit = self.inverted[bit]
        return set()

    def get(self, bit, default=None):
        found = self.aliases(bit)
        return "/".join(sorted(found)) if found else default


def source_parameters(text):
    """Read the parameter defaults and localparams of pg_clocks that are plain integers."""
    found = {}
    for name, value in re.findall(r"\b(?:parameter|localparam) int (\w+)\s*=\s*([0-9 <]+?)\s*[,;\n]", text):
        if re.fullmatch(r"\d+", value):
            found[name] = int(value)
        elif match := re.fullmatch(r"(\d+) << (\d+)", value):
            found[name] = int(match.group(1)) << int(match.group(2))
    return found


def check_plls(parts, cells, names, check):
    """Compare both PLL tables and the phase sentences with the elaborated EHXPLLL cells."""
    plls = {cell["attributes"].get("BEL"): cell for cell in cells.values() if cell["type"] == "EHXPLLL"}
    outputs = {}
    text = parts["PLL settings"]
    tables = [table for table in list_tables(text) if table[0].startswith("PLL ")]
    if len(tables) != len(PLL_SITES):
        check.fail(f"the page has {len(tables)} PLL tables, the plan {len(PLL_SITES)}")
    for caption, rows in tables:
        match = re.fullmatch(r"PLL (\w), site (X\d+/Y\d+) \(.*\), VCO (\d+) MHz", caption)
        if not match:
            check.fail(f"PLL table caption '{caption}' does not read as PLL, site and VCO")
            continue
        letter, site, vco_page = match.group(1), match.group(2), int(match.group(3))
        bel = PLL_SITES.get(letter)
        cell = plls.get(bel)
        if cell is None or not bel.startswith(site + "/"):
            check.fail(f"PLL {letter} at {site} has no EHXPLLL cell there (cells at {sorted(map(str, plls))})")
            continue
        params = cell["parameters"]
        pfd = REFERENCE_MHZ / number(params["CLKI_DIV"])
        feedback = params["FEEDBK_PATH"]
        vco = pfd * number(params["CLKFB_DIV"]) * number(params[f"{feedback}_DIV"])
        check.expect(f"the VCO of PLL {letter}", vco_page, f"{vco:g}")
        check.expect(f"the reference divide of PLL {letter}", 1, number(params["CLKI_DIV"]))
        check.expect(f"the feedback of PLL {letter}", "CLKOP", feedback)
        if rows[:1] != [["Output", "Use", "DIV", "CPHASE", "FPHASE", "Frequency", "Phase"]]:
            check.fail(f"the table of PLL {letter} has other columns than Output, Use, DIV, CPHASE, FPHASE, Frequency, Phase")
            continue
        enabled = sorted(output for output in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3") if params.get(f"{output}_ENABLE") == "ENABLED")
        check.expect(f"the enabled outputs of PLL {letter}", sorted(row[0] for row in rows[1:]), enabled)
        for output, use, divide, cphase, fphase, frequency, phase in rows[1:]:
            real_divide = number(params[f"{output}_DIV"])
            steps = 8 * (number(params[f"{output}_CPHASE"]) - (real_divide - 1)) + number(params[f"{output}_FPHASE"])
            real_mhz = vco / real_divide
            real_phase = 360.0 * steps / (8 * real_divide)
            check.expect(f"DIV of PLL {letter} {output}", divide, real_divide)
            check.expect(f"CPHASE of PLL {letter} {output}", cphase, number(params[f"{output}_CPHASE"]))
            check.expect(f"FPHASE of PLL {letter} {output}", fphase, number(params[f"{output}_FPHASE"]))
            check.expect(f"the frequency of PLL {letter} {output}", frequency, f"{real_mhz:.2f}".rstrip("0").rstrip(".") + " MHz")
            check.expect(f"the phase of PLL {letter} {output}", phase, "0" if real_phase == 0 else f"{real_phase:g} degrees")
            if fb := re.search(r"feedback \(CLKFB_DIV (\d+)\)", use):
                check.expect(f"the feedback output of PLL {letter}", output, feedback)
                check.expect(f"CLKFB_DIV of PLL {letter}", fb.group(1), number(params["CLKFB_DIV"]))
            net = names.get(cell["connections"][output][0], "")
            outputs[(letter, output)] = (net, real_mhz, steps, vco)
            print(f"clock_page:   PLL {letter} {output:<6} {net:<14} divide {real_divide}  {real_mhz:.4f} MHz  {real_phase:g} degrees")

    # check the phase shifts in whole VCO periods
    prose = flat(text)
    if not re.search(r"reference divide of 1, so the phase detector runs at 25 MHz, and both feed back from CLKOP", prose):
        check.fail("the page no longer states the reference divide and feedback, so they cannot be checked")
    match = re.search(r"At (\d+) degrees the shift is (\w+) whole VCO periods \(([\d.]+) ns\), and the TXC shift of (\d+) "
                      r"degrees is (\w+) whole VCO period of PLL B \(([\d.]+) ns\)", prose)
    words = {"one": 1, "two": 2, "three": 3, "four": 4}
    if not match:
        check.fail("the page no longer states the phase shifts in VCO periods, so they cannot be checked")
    else:
        for (letter, output), degrees, periods, nanoseconds in ((("A", "CLKOS2"), *match.group(1, 2, 3)),
                                                                (("B", "CLKOS"), *match.group(4, 5, 6))):
            _, _, steps, vco = outputs.get((letter, output), ("", 0, 0, 1))
            check.expect(f"the whole VCO periods of PLL {letter} {output}", words.get(periods, periods), f"{steps / 8:g}")
            check.expect(f"the shift of PLL {letter} {output}", nanoseconds, f"{1000 * steps / 8 / vco:.1f}")
    # check the VCO choice and the ecppll results that the page quotes
    match = re.search(r"common multiple of (\d+) and ([\d.]+) MHz, so only (\d+) and (\d+) MHz fit the (\d+) to (\d+) MHz VCO range", prose)
    if not match:
        check.fail("the page no longer states the VCO choice of PLL A, so it cannot be checked")
    else:
        low, high = pll_check.VCO_RANGE
        check.expect("the VCO range", f"{match.group(5)} to {match.group(6)}", f"{low:g} to {high:g}")
        core = Fraction(match.group(1))
        sram = Fraction(outputs.get(("A", "CLKOS"), ("", 0, 0, 1))[3]) / number_or(plls, "X125/Y4/EHXPLL_UR", "CLKOS_DIV")
        fits = [vco for vco in range(int(low), int(high) + 1)
                if (vco / core).denominator == 1 and (vco / sram).denominator == 1]
        check.expect("the VCOs that fit both outputs", [int(match.group(3)), int(match.group(4))], fits)
        check.expect("the SRAM clock", match.group(2), f"{float(sram):.2f}")
    quoted = [
        (r"``(ecppll -i 25 -o 50 --clkout1 133\.333333)`` gives VCO (\d+) MHz and (\d+) MHz on the second output",
         lambda result, m: (("VCO", m.group(2), result.get("VCO frequency")), ("second output", m.group(3), result.get("clkout1 frequency")))),
        (r"``(ecppll -i 25 -o 125 --clkout1 125 --phase1 90)`` gives a VCO of (\d+) MHz with divide (\d+)",
         lambda result, m: (("VCO", m.group(2), result.get("VCO frequency")), ("divide", m.group(3), result.get("clkout0 divisor")))),
    ]
    for pattern, pairs in quoted:
        match = re.search(pattern, prose)
        if not match:
            check.fail(f"the page no longer quotes '{pattern}', so it cannot be checked")
            continue
        result = ecppll(match.group(1).split()[1:], check)
        for what, page, actual in pairs(result, match):
            check.expect(f"the {what} of '{match.group(1)}'", page, actual)
    return outputs


def number_or(plls, site, parameter):
    cell = plls.get(site)
    return number(cell["parameters"][parameter]) if cell else 1


def ecppll(arguments, check):
    """Run ecppll as the page quotes it and read its parameter lines."""
    target = Path(os.environ.get("BUILD", "build")) / "clock_page/ecppll.v"
    target = target if target.is_absolute() else ROOT / target
    target.parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(["ecppll", *arguments, "-f", str(target)], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        check.fail(f"cannot run ecppll: {error}")
        return {}
    if result.returncode != 0:
        check.fail(f"ecppll {' '.join(arguments)} failed: {result.stderr.strip()}")
        return {}
    found = {}
    for line in result.stdout.splitlines():
        if match := re.fullmatch(r"([\w ]+): ([\d.]+)(?: MHz)?", line.strip()):
            found[match.group(1)] = f"{float(match.group(2)):g}"
    print(f"clock_page:   ecppll {' '.join(arguments)}: VCO {found.get('VCO frequency')} MHz")
    return found


def check_domains(parts, cells, names, outputs, lpf, package, check):
    """Compare the domain table and the head edge clocks with the PLL outputs, the constraints and the cells."""
    sites, buffers, frequencies = lpf
    tables = list_tables(parts["Domains"])
    if not tables or tables[0][1][:1] != [["Domain", "Clock net", "Frequency", "Source"]]:
        check.fail("the Domains section has no table of Domain, Clock net, Frequency and Source")
        return
    for domain, net, frequency, source in tables[0][1][1:]:
        net = net.strip("`")
        mhz = float(re.match(r"([\d.]+) MHz", frequency).group(1))
        if match := re.match(r"PLL (\w), (CLKO\w+)", source):
            pll_net, real_mhz, _, _ = outputs.get((match.group(1), match.group(2)), ("", 0, 0, 1))
            if net not in pll_net.split("/"):
                check.fail(f"the page gives {net} for PLL {match.group(1)} {match.group(2)}, whose nets are {pll_net}")
            check.expect(f"the frequency of {domain}", f"{mhz:.2f}", f"{real_mhz:.2f}")
            check.expect(f"the constraint of {net}", f"{mhz:.2f}", f"{frequencies.get(('NET', net), 0):.2f}")
            for other, use in re.findall(r"(CLKO\w+) gives (.+?)(?: at \d+ degrees)?\.", source):
                if (match.group(1), other) not in outputs:
                    check.fail(f"PLL {match.group(1)} {other}, which the page says gives {use}, is not enabled")
        elif domain == "rx":
            ball = re.search(r"PCLK pin ([A-Z]\d+)", source)
            check.expect("the RXC ball", ball.group(1) if ball else None, sites.get("rgmii_rxc"))
            if not package[sites["rgmii_rxc"]]["function"].startswith("PCLKT"):
                check.fail(f"rgmii_rxc is on {sites['rgmii_rxc']}, which is no true PCLK pin")
            check.expect("the rx frequency", f"{mhz:.2f}", f"{frequencies.get(('PORT', 'rgmii_rxc'), 0):.2f}")
            connected = {names.get(bit) for cell in cells.values() if cell["type"] == "IDDRX1F"
                         for bit in cell["connections"].get("SCLK", [])}
            if len(connected) != 1 or net not in str(next(iter(connected))).split("/"):
                check.fail(f"the page gives {net} for the RGMII receive registers, which run on {connected}")
        elif domain.startswith("head"):
            dividers = [cell for cell in cells.values() if cell["type"] == "CLKDIVF"]
            forwarded = re.search(r"(\d+) MHz forwarded clock", source)
            for head in range(4):
                port = frequencies.get(("PORT", f"head_clk_p[{head}]"), 0)
                check.expect(f"the forwarded clock of head {head}", forwarded.group(1) if forwarded else None, f"{port:g}")
                check.expect(f"the constraint of head_clk[{head}]", f"{mhz:g}", f"{frequencies.get(('NET', f'head_clk[{head}]'), 0):g}")
            check.expect("the head dividers", "4 of DIV 2.0", f"{len(dividers)} of DIV " + "/".join(sorted({cell['parameters']['DIV'] for cell in dividers})))
            check.expect("the head logic clock", f"{mhz:g}", f"{float(forwarded.group(1)) / 2:g}" if forwarded else None)
        else:
            check.fail(f"domain row '{domain}' has a source that the check does not read: {source}")

    # check the head clock pins and the cells per head
    tables = list_tables(parts["Head edge clocks"])
    if not tables or tables[0][1][:1] != [["Head", "Clock pin", "ECLKSYNCB site", "CLKDIVF site"]]:
        check.fail("the Head edge clocks section has no table of Head, Clock pin, ECLKSYNCB site and CLKDIVF site")
    else:
        for head, pin, _, _ in tables[0][1][1:]:
            ball, bank = re.fullmatch(r"([A-Z]\d+), bank (\d+)", pin).groups()
            port = f"head_clk_p[{head}]"
            check.expect(f"the clock ball of head {head}", ball, sites.get(port))
            check.expect(f"the clock bank of head {head}", bank, package[sites[port]]["bank"])
    prose = flat(parts["Head edge clocks"])
    match = re.search(r"clocks the (\w+) ``IDDRX2F`` of the head", prose)
    count = sum(1 for cell in cells.values() if cell["type"] == "IDDRX2F")
    if not match:
        check.fail("the page no longer states the IDDRX2F of a head, so they cannot be checked")
    else:
        check.expect("the IDDRX2F of a head", {"two": 2, "three": 3, "four": 4}.get(match.group(1)), f"{count / 4:g}")
    check.expect("the ECLKSYNCB cells", 4, sum(1 for cell in cells.values() if cell["type"] == "ECLKSYNCB"))


def check_resets(parts, cells, names, check):
    """Compare the reset figures with pg_clocks and the reset tree with the elaborated design."""
    source = CLOCKS_SOURCE.read_text()
    values = source_parameters(source)
    table = next((rows for caption, rows in list_tables(parts["Reset sequence"]) if "Parameters" in caption), None)
    if table is None:
        check.fail("the Reset sequence section has no parameter table")
    else:
        listed = set()
        for name, value, _ in table[1:]:
            name = name.strip("`")
            listed.add(name)
            check.expect(f"{name}", value, values.get(name))
        for name in re.findall(r"^\s*parameter int (\w+)", source, re.M):
            if name not in listed:
                check.fail(f"parameter {name} of pg_clocks is not in the page's table")
    lock, hold = values.get("LOCK_WAIT_CYCLES", 0), values.get("RESET_HOLD_CYCLES", 0)
    phy, drain, settle = values.get("PHY_RESET_CYCLES", 0), values.get("TX_DRAIN_CYCLES", 0), values.get("SETTLE_CYCLES", 0)
    prose = flat(parts["Reset sequence"]) + " " + flat(parts["Head edge clocks"]) + " " + flat(parts["Reset of one domain"])

    # check each figure of the prose against the parameters
    statements = [
        (r"waits ([\d,]+) core cycles \(([\d.]+) us\) after both PLLs lock", lambda m: (
            (m.group(1).replace(",", ""), lock), (m.group(2), f"{lock / CORE_MHZ:.1f}"))),
        (r"holds every domain in reset for (\d+) more core cycles \(([\d.]+) us, (\d+) oscillator cycles\)", lambda m: (
            (m.group(1), hold), (m.group(2), f"{hold / CORE_MHZ:.2f}"), (m.group(3), f"{hold * REFERENCE_MHZ / CORE_MHZ:g}"))),
        (r"held low for 2\^(\d+) core cycles \(([\d.]+) ms", lambda m: (
            (1 << int(m.group(1)), phy), (m.group(2), f"{phy / CORE_MHZ / 1000:.1f}"))),
        (r"The steps take (\d+), (\d+) and (\d+) core cycles of the (\d+)-cycle hold", lambda m: (
            (m.group(4), hold), *steps_of(source, hold, m))),
        (r"holds it for (\d+) core cycles after the last request", lambda m: ((m.group(1), hold),)),
        (r"from the (\w+) core cycle of the wait on", lambda m: (
            ({"eighth": 8, "tenth": 10, "fourth": 4}.get(m.group(1)), settle),)),
        (r"``TX_DRAIN_CYCLES`` \(([\d,]+)\) core cycles into the wait", lambda m: ((m.group(1).replace(",", ""), drain),)),
        (r"The bits are \[(\d)\] core, \[(\d)\] sram, \[(\d)\] tx, \[(\d)\] rx and \[7:(\d)\] head 0 to 3", lambda m: tuple(
            (m.group(index + 1), values.get(f"DOMAIN_{name}")) for index, name in enumerate(("CORE", "SRAM", "TX", "RX", "HEAD")))),
    ]
    for pattern, pairs in statements:
        match = re.search(pattern, prose)
        if not match:
            check.fail(f"the page no longer states '{pattern}', so it cannot be checked")
            continue
        for page, actual in pairs(match):
            check.expect(f"'{match.group(0)}'", page, actual)

    # find every reset synchronizer and buffer of the design by its flops
    flops = {}
    for name, cell in cells.items():
        if cell["type"] not in ("$aldff", "$adff", "$dff", "$adffe", "$aldffe"):
            continue
        if match := re.fullmatch(r"\$driver\$(.+)\.(meta|reset)", name):
            flops.setdefault(match.group(1), {})[match.group(2)] = cell
    synchronizers = {prefix: stages for prefix, stages in flops.items() if set(stages) == {"meta", "reset"}}
    buffers = {prefix: stages["reset"] for prefix, stages in flops.items() if set(stages) == {"reset"}}
    for prefix in ("clocks.core_sync", "clocks.sram_sync", "clocks.tx_sync", "clocks.rx_sync"):
        if prefix not in synchronizers:
            check.fail(f"{prefix} is not a two-flop synchronizer")
    if not re.search(r"asserts at once and releases two edges of the domain's own clock later, and through the reset "
                     r"buffer of each unit, which releases one edge after that", prose):
        check.fail("the page no longer states the release edges, so they cannot be checked")

    # count the buffers of each domain by the synchronizer output that clears them
    counts = {}
    for prefix, cell in sorted(buffers.items()):
        reset = set().union(*(names.aliases(bit) for bit in cell["connections"].get("ALOAD", cell["connections"].get("ARST", []))))
        clock = set().union(*(names.aliases(bit) for bit in cell["connections"]["CLK"]))
        domain = next((re.sub(r"_rst_n", "", name) for name in sorted(reset) if re.fullmatch(r"\w+_rst_n(\[\d\])?", name)), None)
        if domain is None:
            check.fail(f"reset buffer {prefix} is cleared by {reset}, which is no domain reset")
            continue
        counts.setdefault(domain, []).append((prefix, clock))
    text = parts["Reset distribution"]
    table = next((rows for caption, rows in list_tables(text) if caption == "Reset buffers"), None)
    if table is None:
        check.fail("the Reset distribution section has no table of reset buffers")
        return
    for domain, count, units in table[1:]:
        if domain == "head h":
            for head in range(4):
                found = counts.get(f"head[{head}]", [])
                check.expect(f"the reset buffers of head {head}", re.match(r"(\d+)", count).group(1), len(found))
            continue
        found = counts.get(domain, [])
        print(f"clock_page:   {domain:<5} {len(found):>2} reset buffers: " + ", ".join(prefix for prefix, _ in found))
        check.expect(f"the reset buffers of {domain}", count, len(found))
        for prefix, clock in found:
            if DOMAIN_NETS[domain] not in clock:
                check.fail(f"reset buffer {prefix} of {domain} runs on {clock}")
    listed = {row[0] for row in table[1:]}
    for domain in counts:
        if domain not in listed and not domain.startswith("head["):
            check.fail(f"domain {domain} has reset buffers and no row in the page's table")


def steps_of(source, hold, match):
    """Derive the head restart steps from the thresholds on the hold count."""
    stop = re.search(r"eclk_stop\[h\]\s*<= hold\[DOMAIN_HEAD \+ h\] > HOLD_WIDTH'\(RESET_HOLD_CYCLES / (\d+)\)", source)
    divider = re.search(r"divider_reset\[h\]\s*<= hold\[DOMAIN_HEAD \+ h\] > HOLD_WIDTH'\(RESET_HOLD_CYCLES / (\d+)\)", source)
    if not stop or not divider:
        return (("the restart thresholds", "not found in pg_clocks"),)
    stop_end, divider_end = hold // int(stop.group(1)), hold // int(divider.group(1))
    return ((match.group(1), hold - divider_end), (match.group(2), divider_end - stop_end), (match.group(3), stop_end))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("page", type=Path, nargs="?", default=ROOT / "doc/clocks_resets.rst")
    parser.add_argument("--netlist", type=Path, default=Path(os.environ.get("BUILD", "build")) / "clock_page/pg_top.json",
                        help="where the elaborated netlist is written")
    parser.add_argument("--reuse", action="store_true", help="read the netlist that an earlier run wrote")
    args = parser.parse_args()
    check = Checker()

    if not args.page.is_file():
        check.fail(f"cannot read {args.page}")
        return 1
    parts = sections(args.page.read_text())
    for title in ("Domains", "PLL settings", "Head edge clocks", "Reset sequence", "Reset distribution", "Reset of one domain"):
        if title not in parts:
            check.fail(f"{args.page} has no section '{title}'")
    if check.errors:
        return 1
    netlist = args.netlist if args.netlist.is_absolute() else ROOT / args.netlist
    try:
        if args.reuse:
            print(f"clock_page: reading the elaborated pg_top of {netlist}")
            module = json.loads(netlist.read_text())["modules"]["pg_top"]
        else:
            module = elaborate(netlist)
    except (OSError, RuntimeError, subprocess.CalledProcessError, ValueError, KeyError) as error:
        check.fail(f"cannot elaborate pg_top: {error}")
        return 1
    cells, names = module["cells"], Names(module)
    lpf_check = pinplan.Checker()
    lpf = pinplan.read_lpf(ROOT / "fpga/pg_top.lpf", lpf_check)
    package = pinplan.read_package(pinplan.IODB)
    if lpf_check.errors:
        check.fail("the constraints do not parse")

    outputs = check_plls(parts, cells, names, check)
    check_domains(parts, cells, names, outputs, lpf, package, check)
    check_resets(parts, cells, names, check)

    if check.errors:
        print(f"clock_page: {check.errors} problems")
        return 1
    print("clock_page: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
