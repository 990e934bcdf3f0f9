# Trace capture out-of-context timing

`make ooc-trace` times `pg_trace` alone on the LFE5U-85F-8BG381 with
`scripts/ooc.sh`, static placer, core at 67 MHz and the SRAM side of the
event FIFO at 178 MHz, a third above both clocks. Seed 2 runs the same
command with `SEED=2`. Every run used the ASIC form of `pg_ram_1r1w` and
`pg_async_fifo` from `rtl/common`.

| Run | Commit | LUT4 | CCU2C | FF | EBR | core seed 1 | core seed 2 | sram seed 1 |
|---|---|---|---|---|---|---|---|---|
| 1 | 7eed0bb | 3,721 | 447 | 2,795 | 22 | 33.77 FAIL | - | 320.92 |
| 2 | a63f35d | 3,196 | 400 | 2,853 | 22 | 67.32 | - | 298.69 |
| 3 | db0f1ba | 3,170 | 400 | 2,853 | 22 | 68.10 | - | 303.12 |
| 4 | 5073f74 | 3,173 | 400 | 2,882 | 22 | 72.79 | 77.13 | 280.11 |
| 5 | 5135736 | 3,167 | 400 | 2,882 | 22 | 75.88 | 74.86 | 297.80 |
| 6 | 52a7808 | 2,483 | 347 | 2,538 | 23 | 79.21 | 79.52 | 240.67 |
| 7 | 289ea77 | 2,563 | 347 | 2,538 | 23 | 86.52 | 87.38 | 264.76 |
| 8 | f1e5c50 | 2,577 | 347 | 2,538 | 23 | 84.46 | 87.94 | 254.45 |

Frequencies are nextpnr's routed Fmax in MHz, and LUT4, CCU2C and FF are
yosys' counts. Every run had no hold violation. At run 5 nextpnr reports
4,197 `TRELLIS_COMB` (LUT4 and carry halves), 2,882 flip-flops, 6 LUTRAM
write ports (the event FIFO) and 22 DP16KD. The specification's estimate
for the unit is 2,500 LUTs and 24 EBR. The buffer of 4,096 entries of 96
bits maps onto 22 blocks at 2,048 x 9.

## Run 1: wrapped round-robin indices

```
ERROR: Max frequency for clock 'core_clk': 33.77 MHz (FAIL at 67.00 MHz)
```

The merge and the head link pick computed each candidate's slot number as
an integer sum of the pointer and an offset, wrapped by a compare and a
subtract. Synthesis built a 32-bit carry chain for every offset, and the
path ran through them into the slot load enables. Both picks now keep a
one-hot mask of the slots above the last one taken and take the lowest set
bit of the masked requests, or of all requests when none is above. The
loss count, which added a population count of the lost flags straight into
the 32-bit counter, is now summed in two registered steps.

## Runs 2 and 3: the head link pick behind the merge

Run 2 met 67 MHz by 0.32 MHz. Its worst path ran from the merge's choice
through the head slot's free flag into the pick of the 28 pending head link
counts. Run 3 refills the head slot only when it is empty, and its worst
path was then the 28-bit pick itself into the head slot. Run 4 registers
the pick one cycle ahead of the take, and a take is followed by one cycle
without a pick. The worst path of run 4 runs from the bus request ports
through the arm decode to the slot clears; in the whole design those ports
come from the register block's flops.

## Run 5: generate blocks for Icarus

Run 5 times the same logic written as generate blocks on unpacked arrays,
which Icarus 13 elaborates. Its figures differ from run 4 only by placement.

Not run: seeds 3 and 4, and the unit inside the whole design, because it is
not wired into `pg_gate` yet.

## Run 6: area cut

Run 6 times the unit after the cuts that the trace capture page describes
under Sizes: slots that keep 5 stamp bits, pixel range comparisons on the
carry chain, one pixel index conversion at the bound write, the head link
search by head and kind, the register copy in block RAM (the 23rd EBR) and
synchronous clears of the capture's counts and flags. nextpnr reports 3,383
`TRELLIS_COMB` against 4,197 at run 5, and no hold violation on either
seed. The SRAM side is slower than at run 5 and still 62 MHz above its
target. Not run: seeds 3 and 4.

## Runs 7 and 8: pre-trigger limit at the depth write

Run 8 loads the pre-trigger limit at the edge of the TRACE_PRE or
TRACE_POST write, from the written value and the other depth (design review
row DR-53), and run 7 times the commit before it with the same command.
The change adds 14 LUT4 in this synthesis and 14 `TRELLIS_COMB` (3,463 to
3,477). The worst core path of run 8 on seed 1 is the merge, as before:

```
Info: Critical path report for clock 'core_clk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source merge_above_TRELLIS_FF_Q_8.Q
Info:      setup  0.00  11.84 Source entry_TRELLIS_FF_Q_12.DI
Info: 2.91 ns logic, 8.93 ns routing
```

Seed 1 lost 2.06 MHz and seed 2 gained 0.56 MHz, which is placement
spread, since the new logic is on no reported worst path. Not run: seeds
3 and 4, and the whole image with this change.
