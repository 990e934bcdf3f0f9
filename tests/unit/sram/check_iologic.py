#!/usr/bin/env python3
# SRAM I/O register packing check
"""Check in a placed nextpnr netlist that every SRAM pin uses the registers of its I/O cell,
and that the strobes and the data pin enables are set by the SRAM reset without a clock edge."""

import argparse
import json
import sys

# port, bits, what its I/O cell must hold
PINS = [
    ("sram_a", 20, "output"),
    ("sram_ce_n", 1, "strobe"),
    ("sram_we_n", 1, "strobe"),
    ("sram_dq", 36, "bidir"),
    ("sram_clk_out", 1, "clock"),
]

# I/O buffer and I/O logic settings of each kind of pin
BUFFER = {
    "output": {"DATAMUX_OREG": "IOLDO"},
    "strobe": {"DATAMUX_OREG": "IOLDO"},
    "bidir": {"DATAMUX_OREG": "IOLDO", "TRIMUX_TSREG": "IOLTO"},
    "clock": {"DATAMUX_ODDR": "IOLDO"},
}
LOGIC = {
    "output": {"OUTREG.OUTREGMODE": "FF"},
    "strobe": {"OUTREG.OUTREGMODE": "FF", "OUTREG.REGSET": "SET", "SRMODE": "ASYNC", "LSROMUX": "LSRMUX"},
    "bidir": {"OUTREG.OUTREGMODE": "FF", "TSREG.OUTREGMODE": "FF", "FF.INREGMODE": "FF",
              "TSREG.REGSET": "SET", "SRMODE": "ASYNC", "LSROMUX": "LSRMUX"},
    "clock": {"MODE": "IDDRX1_ODDRX1"},
}

# kinds whose set and reset input must be the SRAM reset
RESET_NET = "sram_io.io_reset"
RESET_KINDS = ("strobe", "bidir")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="nextpnr --write JSON")
    args = parser.parse_args()

    # read the placed netlist
    try:
        with open(args.placed) as handle:
            design = json.load(handle)
        module = design["modules"]["top"]
        ports = module["ports"]
        cells = module["cells"]
        reset_bits = module["netnames"][RESET_NET]["bits"]
    except (OSError, ValueError, KeyError) as error:
        print(f"check_iologic: FAIL: cannot read {args.placed}: {error}")
        return 1

    # index buffers by pad net and logic cells by site
    buffers = {}
    logic = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        if cell["type"] == "TRELLIS_IO":
            for bit in cell["connections"].get("B", []):
                buffers[bit] = (name, cell, bel)
        elif cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            logic[bel.replace("SIOLOGIC", "PIO").replace("IOLOGIC", "PIO")] = (name, cell)

    # check every pin
    errors = 0
    checked = 0
    for port, width, kind in PINS:
        if port not in ports or len(ports[port]["bits"]) != width:
            print(f"check_iologic: FAIL: port {port} is missing or not {width} bits wide")
            errors += 1
            continue
        for index, bit in enumerate(ports[port]["bits"]):
            label = f"{port}[{index}]" if width > 1 else port
            if bit not in buffers:
                print(f"check_iologic: FAIL: {label} has no I/O buffer")
                errors += 1
                continue
            _, buffer, bel = buffers[bit]
            wrong = [f"{key}={buffer['parameters'].get(key)}" for key, value in BUFFER[kind].items()
                     if buffer["parameters"].get(key) != value]
            if bel not in logic:
                print(f"check_iologic: FAIL: {label} at {bel} has no I/O logic")
                errors += 1
                continue
            _, cell = logic[bel]
            wrong += [f"{key}={cell['parameters'].get(key)}" for key, value in LOGIC[kind].items()
                      if cell["parameters"].get(key) != value]
            if kind in RESET_KINDS and cell["connections"].get("LSR") != reset_bits:
                wrong.append(f"LSR not on {RESET_NET}")
            if wrong:
                print(f"check_iologic: FAIL: {label} at {bel}: {', '.join(wrong)}")
                errors += 1
            checked += 1

    print(f"check_iologic: {checked} SRAM pins checked, {errors} problems")
    if errors or checked != sum(width for _, width, _ in PINS):
        print("check_iologic: FAIL")
        return 1
    print("check_iologic: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
