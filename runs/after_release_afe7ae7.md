# Runs after release 1.0, at afe7ae7

Release 1.0 (9462a67) has one fault that later tests found, DR-54. The new
top-level tests of a counter read asked again after a stale answer
(`counter_reask_early`, `counter_reask_sweep`) showed a read return another
counter's count with COUNTER_READ_STATUS 0 when a head or the receive path
restarted its clock within about a core cycle of the first read after a
core reset (6 of 311 head restarts, 15 of 311 rx restarts). The receiver's
answer logic set its counter number when it took the core's reset tag,
while the answer tag and value of the request left over still stood.

`pg_counter_answer` now keeps the number it took in a register of its own
and sets `counter_served` in the cycle of the answer, with its tag and
value. The early test then failed once more on the receive path's re-asked
read, 10 cycles against the registers page's 9: the receiver answers the
reset tag first. The page now derives 7 to 13 cycles (head) and 5 to 12
(rx) for that case, and both tests pass.

| Run at afe7ae7 or later (no RTL change after it) | Before the fix | After |
|---|---|---|
| `counter_reask_early` | fails (wrong value) | pass |
| `counter_reask_sweep`, wrong values | 6 head, 15 rx of 311 steps each | none |
| `counter_reask_sweep`, stale answer to answer | head 7 to 11, rx 7 to 8 (163 reads) | head 7 to 11 (168 reads), rx 7 to 10 (178 reads) |
| `make tb-all TB_JOBS=4` | | 80 passed, 0 failed (739 s) |
| `make coverage TB_JOBS=4` at 6dbc399 | | 80 passed, 3,395 of 3,414 lines (99.4%) |
| `make unit-head`, `make unit-rx`, `make unit-regs`, `make plant-front`, `make lint` | | pass, every planted fault caught |

`trace_head_grouped` also found that the trace capture page gave a head
link entry's stamp as three cycles after its step at the port for every
step, while a step that joins a count already chosen is taken a cycle
sooner. The page and the shared check now say so; the RTL is unchanged.

## Release routes of afe7ae7

A fresh clone of afe7ae7 ran `make synth` (340 s) and `make pnr-seeds`
(792 s) with the release options.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 56.14 | 60.26 | 58.55 | 58.47 |
| sram_clk | 133.33 | 190.99 | 175.38 | 140.49 | 166.25 |
| tx_clk | 125 | 177.40 | 160.69 | 160.54 | 178.99 |
| rgmii_rxc | 125 | 139.84 | 137.01 | 145.62 | **122.16** |
| head_clk[0] to [3] | 75 | 93.57 to 130.33 | 100.16 to 129.53 | 110.17 to 129.37 | 105.08 to 124.98 |
| Hold violations | | 0 | 0 | 0 | 0 |

```
pnr-seeds: seed 4: timing_report: FAIL: clock rgmii_rxc reaches 122.16 MHz, below 125.00 MHz
pnr-seeds: met on: 1 2 3, missed on: 4
pnr-seeds: PASS
crossing_check: PASS, 14 pairs checked          (every seed)
```

The release rule holds (the committed seed and two others meet every
clock), and the crossing check passes on every seed. Seed 4 misses the
receive clock by 0.19 ns on a path of the receive filter, from a position
register through eight LUTs to a filter register with an enable, 1.84 ns of
logic and 6.35 ns of wire, one hop of 2.37 ns. The netlist differs from the
release's only by the three flip-flops of the taken number in each of the
five answer blocks (52,785 logic cells, 34,322 flip-flops, 149 EBR;
`make utilization` 48,009 LUT4 equivalents), so the miss is the receive
path's thin margin (0.9% on seed 1 of the release) moving with placement,
not the fix's logic.

## Other steps on the same clone

| Step | Result |
|---|---|
| `make pack` | seed 1 packs, 1,507,092 bytes |
| `make netlist-smoke` | `reset_values` (384 points, 504 pixel writes) and `cmd_clean` (1,462 points, 2,048 pixel writes, counters read by command) pass on the netlist |
| `make xcheck-top` | 569,961 checks, no unknown output |
| `make ooc UNIT="rx head"` | rx 177.78 MHz against 167, command ring 421.59 and 350.75, head receiver 129.18 against 100 (the SRAM wrapper ran with them, 235.52 and 165.10) |

## Not run

The full-length scenes, the four-state run through the history clear,
`make model` and `make ooc` of the other units were not run at afe7ae7,
and `make release` was not run on it. The counter answer logic is in the
rx and head domains only, and no full-length scene or four-state run reads
a counter during a clock restart.
