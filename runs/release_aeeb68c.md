# Release routes at commit aeeb68c

`make pnr-seeds BUILD=build/rel2` synthesized commit aeeb68c and routed the
four release seeds side by side with the release options (`--placer static
--router router2`, no placement regions, no allow-fail option), while
testbench and coverage runs shared the machine. Against e63b382 the design
adds one term to the distributor's hold of a head (the DR-29 fix). The
image uses 61,083 logic cells and 28,929 flip-flops.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | **47.04** | 56.76 | 60.34 | 59.99 |
| sram_clk | 133.33 | **130.23** | 148.54 | 143.18 | 152.30 |
| tx_clk | 125 | 172.53 | 175.13 | 167.62 | 162.18 |
| head_clk[0] | 75 | 113.97 | 112.74 | 116.40 | 120.66 |
| head_clk[1] | 75 | 112.64 | 113.16 | 115.58 | 113.55 |
| head_clk[2] | 75 | 92.98 | 96.02 | 95.02 | 87.11 |
| head_clk[3] | 75 | 102.33 | 87.93 | 113.26 | 77.60 |
| rgmii_rxc | 125 | no logic | no logic | no logic | no logic |

Seeds 2, 3 and 4 meet every clock that has logic, and seed 1, the
committed seed, misses the core and SRAM clocks. No seed has a hold
violation. Router2 took 831 s on seed 1 and 366 to 574 s on the others.

```
pnr-seeds: met on: none, missed on: 1 2 3 4
pnr-seeds: FAIL, seed 1 misses
```

## Worst paths of seed 1

**core_clk** (21.26 ns). Lane 2's input queue head crosses the device
twice in one cycle: from a head register bit at x = 11 to the front stage
at x = 86, back through the queue's read enable logic at x = 22, and on to
the clock enable of another bit of the same head register at x = 67. The
head register's bits sit near the queue's block RAMs, which the
placer spread along one row, while the front stage sits elsewhere.

```
Info:   clk-to-q  0.40  0.40 Source gate.g_lane[2].lane.input_queue.buffer[0]_TRELLIS_FF_Q_156.Q
Info:    routing  6.66  7.06 Net gate.g_lane[2].lane.queue_head[68] (11,73) -> (86,73)
Info:    routing  3.98 16.17 Net gate.g_lane[2].lane.input_queue.read_enable_..._D[2] (86,73) -> (22,72)
Info:    routing  3.45 21.26 Net gate.g_lane[2].lane.input_queue.read_enable_..._Z (21,73) -> (67,73)
Info:      setup  0.00 21.26 Source gate.g_lane[2].lane.input_queue.buffer[0]_TRELLIS_FF_Q_166.CE
Info: 2.02 ns logic, 19.24 ns routing
```

**sram_clk** (7.68 ns). The round-robin pick into a grant copy, as on the
earlier routes, with 3.85 ns of wire on the last net.

## What followed

The pop of the queue reached both the head register's clock enable and
the block RAM's read enable, so every placement that spreads the lane can
put two crossings of it into one core cycle. Commit 4f9594d keeps three
words in a ring after the RAM. The slots load only from the RAM under
registered counts, the RAM read depends on registered counts alone, and
the pop moves only the ring's head index and count. Its routes are in
`runs/release_4f9594d.md`.

## Not checked

No seed was packed, and the crossing check was not run on these routes.
