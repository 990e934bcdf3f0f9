#!/usr/bin/env python3
# nextpnr timing and utilization report
"""Check the clocks, hold and utilization of a nextpnr run."""

import argparse
import json
import re
import sys

# keep these in step with the nextpnr log format
FMAX_LINE = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock +'([^']+)': +([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
HOLD_LINE = re.compile(r"^Info: ([0-9]+) Hold/min time violations")
ROUTED_LINE = "Info: Routing complete."
FINISHED_LINE = "Info: Program finished normally."

# nextpnr rounds the constraint to whole picoseconds
ROUNDING = 1e-4

RESOURCES = [
    ("TRELLIS_COMB", "LUT4 and carry halves"),
    ("TRELLIS_FF", "flip-flops"),
    ("TRELLIS_RAMW", "LUTRAM write ports"),
    ("DP16KD", "EBR"),
    ("MULT18X18D", "multipliers"),
    ("TRELLIS_IO", "I/O buffers"),
    ("IOLOGIC", "I/O logic"),
    ("SIOLOGIC", "simple I/O logic"),
    ("EHXPLLL", "PLLs"),
    ("ECLKSYNCB", "edge clock syncs"),
    ("CLKDIVF", "clock dividers"),
    ("DCCA", "global clock buffers"),
]


def clock_name(net):
    """Strip the global buffer and I/O buffer decorations from a clock net."""
    name = net.removeprefix("$glbnet$")
    return name.removesuffix("$TRELLIS_IO_IN")


def fail(message):
    print(f"timing_report: FAIL: {message}")
    return 1


def parse_target(text):
    name, _, mhz = text.partition("=")
    if not name or not mhz:
        raise argparse.ArgumentTypeError(f"expected NET=MHZ, got '{text}'")
    return name, float(mhz)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("log", help="nextpnr log")
    parser.add_argument("--target", action="append", type=parse_target, default=[],
                        metavar="NET=MHZ", help="clock that must exist and reach MHZ")
    args = parser.parse_args()
    errors = 0

    # read both files
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return fail(f"cannot read report {args.report}: {error}")
    try:
        with open(args.log, errors="replace") as handle:
            log = handle.read().splitlines()
    except OSError as error:
        return fail(f"cannot read log {args.log}: {error}")
    for section in ("utilization", "fmax", "critical_paths"):
        if section not in report:
            errors += fail(f"report has no '{section}' section")
    if errors:
        return 1

    # print utilization
    print("Utilization")
    utilization = report["utilization"]
    for bel, label in RESOURCES:
        if bel not in utilization:
            errors += fail(f"utilization has no {bel}")
            continue
        used = utilization[bel]["used"]
        available = utilization[bel]["available"]
        print(f"  {bel:<14} {used:>7} / {available:<7} {100.0 * used / available:5.1f} %  {label}")

    # check every clock against its constraint
    print("Clocks")
    fmax = {clock_name(net): value for net, value in report["fmax"].items()}
    if not fmax:
        errors += fail("report has no clock")
    for name in sorted(fmax):
        achieved = fmax[name]["achieved"]
        constraint = fmax[name]["constraint"]
        state = "PASS" if achieved >= constraint * (1 - ROUNDING) else "FAIL"
        print(f"  {name:<40} {achieved:8.2f} MHz  target {constraint:8.2f} MHz  {state}")
        if state == "FAIL":
            errors += fail(f"clock {name} reaches {achieved:.2f} MHz, below {constraint:.2f} MHz")

    # check the named targets exist and were not eased
    for name, mhz in args.target:
        if name not in fmax:
            errors += fail(f"clock {name} is not in the report")
        elif fmax[name]["constraint"] < mhz * (1 - ROUNDING):
            errors += fail(f"clock {name} was constrained to {fmax[name]['constraint']:.2f} MHz, below {mhz:.2f} MHz")

    # take the final timing section of the log, after routing
    try:
        routed = max(i for i, line in enumerate(log) if line.startswith(ROUTED_LINE))
    except ValueError:
        return fail("log has no routed timing section")
    final = log[routed:]
    if FINISHED_LINE not in final:
        errors += fail("log does not end normally")
    logged = {}
    for line in final:
        match = FMAX_LINE.match(line)
        if match:
            logged[clock_name(match.group(1))] = float(match.group(2))
    missing = sorted(set(fmax) - set(logged))
    if missing:
        errors += fail(f"log has no routed Fmax line for {', '.join(missing)}")

    # count hold violations, which nextpnr prints only when there are some
    hold = 0
    for line in final:
        match = HOLD_LINE.match(line)
        if match:
            hold += int(match.group(1))
    print(f"Hold violations {hold}")
    if hold:
        errors += fail(f"{hold} hold violations")
    for line in log:
        if line.startswith("ERROR:"):
            errors += fail(f"log: {line}")

    if errors:
        print(f"timing_report: {errors} problems")
        return 1
    print("timing_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
