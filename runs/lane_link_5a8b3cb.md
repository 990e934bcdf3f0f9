# Lane link register: core clock on the four release seeds

The word FIFO room fix (9d6d026) changed only the head receivers and the
bridge, but `make pnr-seeds` on a fresh clone of 9d6d026 missed core_clk on
seed 2 (45.86 MHz against 50). `scripts/endpoints.py` on each seed's routed
SDF gave the same worst group on every seed: the far lane's halo and
progress link flops straight into the receiving lane's back stage, through
the line buffer write select and the own-write wait into the enable of the
open pixel (`back.work` CE, fan-out 33).

```
9d6d026 seed 2  rank 1  slack -1.81  arrival 21.81  logic 2.74  wire 19.07  levels 13  maxfan 33
        gate.g_lane[4].lane.back.progress_tx_valid_..._TRELLIS_FF_DI -> gate.g_lane[5].lane.back.work_TRELLIS_FF_Q_98.CE
        first net 8.27 ns, lane 4's flop to lane 5's first LUT
9d6d026 seed 3  rank 1  slack  1.91  gate.g_lane[6]... -> gate.g_lane[7].lane.back.work_..._Q_110.CE
```

The two lanes of a head are placed apart, so the link carried up to 8 ns of
wire in front of twelve levels of logic. The path was already the worst of
release 1.2 and moved with placement. 5a8b3cb registers both links as they
arrive at the receiving lane (`pg_lane`), keeping the halo pulse and the
progress in the same edge, so the lane sees the other lane a cycle late.
The lane page states why that is safe. `make unit-lane` and `make
plant-lane` pass at 5a8b3cb, and the CI set of top-level tests passed 70 of
70 on main at 5a8b3cb.

| core_clk, MHz (`make pnr-seeds`, fresh clone) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 9d6d026 | 58.57 | **45.86** | 55.27 | 53.16 |
| 9d6d026 with the lane link register (the RTL of 5a8b3cb) | 56.75 | 52.62 | 58.58 | 53.43 |

Every other clock met on both netlists, and the crossing check passed on
all eight routes. With the register, the worst endpoint of seeds 1 and 3 is
lane 4's line buffer read address into the open pixel enable (2.38 and
2.93 ns of slack), of seed 2 lane 6's interferer scan (1.00 ns) and of
seed 4 lane 7's registered progress through the halo compare (1.29 ns).
Those paths are 12 or 13 levels with 15 to 16 ns of wire and were not
changed. These routes are trial runs; the release figures come from `make
release` (Release 1.3 in the README).
