#!/usr/bin/env python3
# SRAM I/O timing budget
"""Compute the SRAM bus margins for a forwarded clock phase and fail on a negative one."""

import argparse
import sys

PERIOD = 7.5
PHASE_STEP = 15.0
READ_CAPTURE_EDGE = 3

# idle command cycles that the controller leaves between a read and a write
TURNAROUND_CYCLES = 1

# FPGA figures in ns, Trellis speed-8 timing database (slow corner)
OREG_CLK_TO_OUT = (1.018, 1.018)
ODDR_CLK_TO_OUT = (0.739, 0.743)
TSREG_CLK_TO_OUT = (0.763, 0.763)
PAD_OUT = (1.736, 1.766)
PAD_ENABLE = (1.747, 1.940)
PAD_IN = (0.826, 0.876)
IREG_SETUP = 0.317
IREG_HOLD = 0.258

# FPGA figures that are assumed
FAST_CORNER = 0.5
CLOCK_SKEW = 0.25

# board figures, assumed
TRACE = (0.2, 0.6)

# SRAM figures, 133 MHz pipelined NoBL grade
SRAM_CLOCK_TO_OUT = 4.2
SRAM_OUTPUT_HOLD = 1.5
SRAM_SETUP = 1.5
SRAM_HOLD = 0.5
SRAM_LOW_Z = 1.5
SRAM_HIGH_Z = 3.5


def scaled(pair, corner):
    return (pair[0] * corner, pair[1] * corner)


def margins(phase_degrees, corner, turnaround=TURNAROUND_CYCLES):
    shift = PERIOD * phase_degrees / 360.0
    out = [a + b for a, b in zip(scaled(OREG_CLK_TO_OUT, corner), scaled(PAD_OUT, corner))]
    clock = [a + b for a, b in zip(scaled(ODDR_CLK_TO_OUT, corner), scaled(PAD_OUT, corner))]
    pad_in = scaled(PAD_IN, corner)

    # place the SRAM clock edge that samples the command of FPGA edge 0
    clock_early = shift - CLOCK_SKEW + clock[0] + TRACE[0]
    clock_late = shift + CLOCK_SKEW + clock[1] + TRACE[1]
    data_early = out[0] + TRACE[0]
    data_late = out[1] + TRACE[1]
    result = {}
    result["write setup"] = clock_early - data_late - SRAM_SETUP
    result["write hold"] = PERIOD + data_early - clock_late - SRAM_HOLD

    # read data follows the next SRAM edge and is taken by FPGA edge 3
    read_late = clock_late + PERIOD + SRAM_CLOCK_TO_OUT + TRACE[1] + pad_in[1]
    read_early = clock_early + 2 * PERIOD + SRAM_OUTPUT_HOLD + TRACE[0] + pad_in[0]
    capture = READ_CAPTURE_EDGE * PERIOD
    result["read setup"] = capture - IREG_SETUP * corner - read_late
    result["read hold"] = read_early - capture - IREG_HOLD

    # Measure the free time at the SRAM pins between one side releasing the
    # bus and the other side driving it, for a read at FPGA edge 0 and a write
    # after it, and for a write at edge 0 and a read after it. The second
    # command follows at edge 1 plus the idle cycles. Negative is an overlap.
    enable = [a + b for a, b in zip(scaled(TSREG_CLK_TO_OUT, corner), scaled(PAD_ENABLE, corner))]
    sram_release = clock_late + 2 * PERIOD + SRAM_HIGH_Z
    fpga_on = (3 + turnaround) * PERIOD + enable[0] + TRACE[0]
    fpga_off = 3 * PERIOD + enable[1] + TRACE[1]
    sram_drive = clock_early + (2 + turnaround) * PERIOD + SRAM_LOW_Z
    result["read to write gap"] = fpga_on - sram_release
    result["write to read gap"] = sram_drive - fpga_off

    # the last write data word must stay driven until the SRAM hold ends
    fpga_off_early = 3 * PERIOD + enable[0] + TRACE[0]
    result["write hold at release"] = fpga_off_early - (clock_late + 2 * PERIOD) - SRAM_HOLD
    return result


def worst(phase_degrees, turnaround=TURNAROUND_CYCLES):
    table = {}
    for corner in (FAST_CORNER, 1.0):
        for name, value in margins(phase_degrees, corner, turnaround).items():
            table[name] = min(table.get(name, value), value)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--phase", type=float, default=240.0,
                        help="forwarded clock phase in degrees of the SRAM clock")
    parser.add_argument("--sweep", action="store_true", help="print every phase step")
    args = parser.parse_args()

    # sweep the phase steps of the PLL
    if args.sweep:
        print("phase  write setup  write hold  read setup  read hold  read to write  write to read")
        steps = int(360 / PHASE_STEP)
        for step in range(steps):
            phase = step * PHASE_STEP
            table = worst(phase)
            print(f"{phase:5.0f}  {table['write setup']:11.2f}  {table['write hold']:10.2f}"
                  f"  {table['read setup']:10.2f}  {table['read hold']:9.2f}"
                  f"  {table['read to write gap']:13.2f}  {table['write to read gap']:13.2f}")

    # check the chosen phase
    if args.phase % PHASE_STEP:
        print(f"sram_budget: FAIL: {args.phase} degrees is not a multiple of the {PHASE_STEP} degree step")
        return 1
    table = worst(args.phase)
    adjacent = worst(args.phase, 0)
    print(f"sram_budget: phase {args.phase:.0f} degrees, {PERIOD * args.phase / 360:.3f} ns,"
          f" {TURNAROUND_CYCLES} idle cycle at a turnaround")
    failures = 0
    for name, value in table.items():
        state = "PASS" if value >= 0 else "FAIL"
        failures += state == "FAIL"
        print(f"  {name:<24} {value:6.2f} ns  {state}")

    # print what the turnaround would give without the idle cycle
    for name in ("read to write gap", "write to read gap"):
        print(f"  {name:<24} {adjacent[name]:6.2f} ns  without the idle cycle, not used")
    if failures:
        print(f"sram_budget: FAIL: {failures} negative margins")
        return 1
    print("sram_budget: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
