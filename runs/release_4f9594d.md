# Release routes at commit 4f9594d

`make pnr-seeds BUILD=build/rel3` synthesized commit 4f9594d (the three-slot
ring after each lane input queue's RAM) and routed the four release seeds
side by side with the release options (`--placer static --router router2`,
no placement regions, no allow-fail option), on a machine that was running
a CI trial beside them. The image uses 61,702 logic cells, 29,809
flip-flops, 57 EBR and 100 I/O, 619 logic cells and 880 flip-flops more
than aeeb68c.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 59.26 | 58.39 | not routed | 60.83 |
| sram_clk | 133.33 | **127.96** | 140.51 | not routed | 137.19 |
| tx_clk | 125 | 140.23 | 160.28 | not routed | 171.73 |
| head_clk[0] | 75 | 103.80 | 101.99 | not routed | 115.67 |
| head_clk[1] | 75 | 109.53 | 111.51 | not routed | 106.55 |
| head_clk[2] | 75 | 101.10 | 111.82 | not routed | 102.27 |
| head_clk[3] | 75 | 116.33 | 101.05 | not routed | 114.35 |
| rgmii_rxc | 125 | no logic | no logic | no logic | no logic |

| Clock, seed 1 | aeeb68c | 4f9594d |
|---|---|---|
| core_clk | 47.04 | 59.26 |
| sram_clk | 130.23 | 127.96 |

The ring removed the core clock's worst path. Every routed seed now meets
the core clock with 2.9 to 3.6 ns to spare, where seed 1 had missed it by
1.26 ns. Seeds 2 and 4 meet every clock that has logic. Seed 1, the
committed seed, misses the SRAM clock by 0.32 ns. No routed seed has a hold
violation. Router2 took 270, 191 and 250 s on seeds 1, 2 and 4.

```
pnr-seeds: seed 1: timing_report: FAIL: clock sram_clk reaches 127.96 MHz, below 133.33 MHz
pnr-seeds: seed 2: timing_report: FAIL: clock rgmii_rxc is not in the report
pnr-seeds: seed 4: timing_report: FAIL: clock rgmii_rxc is not in the report
pnr-seeds: met on: none, missed on: 1 2 3 4
pnr-seeds: FAIL, seed 1 misses
```

## Seed 3 does not route

Router2 on seed 3 came down to 5 overused wires by its 128th iteration,
stayed between 5 and 76 until about iteration 230, and then diverged, with
10,379 overused wires at iteration 297 and still rising. It was stopped
after 90 minutes of CPU time. The placement itself finished normally. This
is a router convergence failure on one placement, not a timing miss, and it
is not understood. No seed of the earlier commits failed to route.

## Worst paths

**sram_clk, seed 1** (7.82 ns against 7.50 ns). The round-robin pick into
lane 7's grant copy, as on the earlier routes. The pick's logic sits at
x = 47 to 48 and lane 7's grant copy at x = 82, so the last net carries
3.47 ns of wire.

```
Info:   clk-to-q  0.40  0.40 Source sram_wrapper.queue[1].request_queue.rd_fetch_..._TRELLIS_FF_Q_2.Q
Info:      logic  0.18  4.35 Source sram_wrapper.arbiter.choice_LUT4_Z_6.F
Info:    routing  3.47  7.82 Net sram_wrapper.arbiter.choice[4] (47,21) -> (82,23)
Info:      setup  0.00  7.82 Source sram_wrapper.arbiter.select[7].grant_copy_TRELLIS_FF_Q_4.M
Info: 1.48 ns logic, 6.34 ns routing
```

**core_clk** (16.4 to 17.1 ns of 20 ns on all three seeds). The bridge's
take of a committing ROTATION, from a head word FIFO's block RAM output
through the commit decision to the stage-one register or the FIFO's read
enable.

```
Info:   clk-to-q  4.26  4.26 Source gate.bridge.head_fifo[3].word_fifo.block_storage.mem.0.2.DOB7
Info:    routing  3.16 16.83 Net gate.bridge.take_commits_..._C[1] (39,25) -> (22,59)
Info:      setup  0.00 17.12 Source gate.bridge.stage1_TRELLIS_FF_Q_32.DI
Info: 5.88 ns logic, 11.24 ns routing
```

## Not checked

No seed was packed, and the crossing check was not run on these routes.
The SRAM clock's pick path is the same one that seed 3 of e63b382 and
seed 1 of aeeb68c missed on, so one seed in four misses it on each of the
last three commits.
