# Release routes at commit e63b382

`make pnr-seeds` ran on the design of commit e63b382, whose RTL is that of
the CI image (`runs/ci_image_e63b382.md`), from that image's netlist. The
four seeds ran side by side with the release options of `mk/fpga.mk`
(`--placer static --router router2`, no placement regions, no allow-fail
option), while other routes and testbench runs shared the machine.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 50.11 | **49.99** | 59.86 | 62.05 |
| sram_clk | 133.33 | 133.80 | 140.88 | **127.94** | 133.58 |
| tx_clk | 125 | 168.10 | 172.32 | 166.69 | 172.41 |
| head_clk[0] | 75 | 107.63 | 108.97 | 104.49 | 113.96 |
| head_clk[1] | 75 | 106.77 | 108.45 | 112.70 | 110.31 |
| head_clk[2] | 75 | 89.86 | 103.65 | 96.83 | 95.72 |
| head_clk[3] | 75 | 86.45 | 103.05 | 92.12 | 85.01 |
| rgmii_rxc | 125 | no logic | no logic | no logic | no logic |

Seeds 1 and 4 meet every clock that has logic, seed 2 misses the core clock
by 0.01 MHz and seed 3 misses the SRAM clock. No seed has a hold violation,
and the crossing check passes on all 12 pairs of every seed. The target
reports all four seeds as missed and fails, because `scripts/timing_report.py`
requires a figure for `rgmii_rxc`, which clocks no logic until the receive
path lands:

```
pnr-seeds: seed 3: timing_report: FAIL: clock sram_clk reaches 127.94 MHz, below 133.33 MHz
pnr-seeds: seed 4: timing_report: FAIL: clock rgmii_rxc is not in the report
pnr-seeds: met on: none, missed on: 1 2 3 4
```

Set against the routes of 84c5e27 (`runs/release_84c5e27.md`), where every
seed met with 58.9 MHz or more on the core clock and 135.8 MHz or more on
the SRAM clock, the margins have shrunk. Between the two commits the design
gained only a tx flop in front of the `tx_active` synchronizer and lost the
reset of the SRAM controller's two data enable delay flops, so the spread
is placement. Router2 needed 481 to 997 s here against about 350 s before,
a sign of more congested placements.

## Worst paths

**sram_clk, seed 3** (7.82 ns). The round-robin pick behind the eligibility
registers, six LUT levels, then 2.60 ns of wire to a grant copy.

```
Info:   clk-to-q  0.40  0.40 Source sram_wrapper.queue[5].request_queue.rd_fetch_..._TRELLIS_FF_Q_1.Q
Info:    routing  2.60  7.82 Net sram_wrapper.arbiter.choice[2] (63,11) -> (91,11)
Info:      setup  0.00  7.82 Source sram_wrapper.arbiter.select[4].grant_copy_TRELLIS_FF_Q_2.M
Info: 1.48 ns logic, 6.34 ns routing
```

**core_clk, seed 2** (20.00 ns). Lane 4's input queue head runs 10.57 ns
across the lane's spread to its front stage, and the queue's read enable
2.95 ns back to its block RAM.

```
Info:   clk-to-q  0.40  0.40 Source gate.g_lane[4].lane.input_queue.buffer[0]_TRELLIS_FF_Q_190.Q
Info:    routing 10.57 10.97 Net gate.g_lane[4].lane.queue_head[72] (15,69) -> (52,68)
Info:    routing  2.95 19.75 Net gate.g_lane[4].lane.input_queue.read_enable (33,65) -> (71,70)
Info:      setup  0.26 20.00 Source gate.g_lane[4].lane.input_queue.ram.mem.0.1.CEB
Info: 2.09 ns logic, 17.91 ns routing
```

## A trial that failed

A trial moved the pick ahead of the eligibility registers, so that only the
pool select stood between registers and the grant copies. It was built in a
scratch branch, not committed, and passed `sram-test`, `sram-faults` and
the CI set of the top-level testbench (31 of 31). Its four routes, from the
same options, gave the SRAM clock 114.84 to 118.13 MHz on every seed (core
56.70 to 60.19 MHz). The eligibility of a lane depends on the request at
its queue's head, which comes straight from the queue's LUT RAM, so the
pick added six LUT levels behind the RAM read instead of behind a register:

```
Info:   clk-to-q  0.40  0.40 Source sram_wrapper.queue[2].request_queue.lut_storage_registered.column[20].read_address_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  3.62 Source sram_wrapper.arbiter.ready_next_LUT4_Z_6_D_LUT4_Z_1.F
Info:      setup  0.00  8.47 Source sram_wrapper.arbiter.choice_..._TRELLIS_FF_DI.DI
Info: 2.02 ns logic, 6.45 ns routing
```

A pick that moves must leave the RAM read and the eligibility compare in a
cycle of their own, for example by choosing from the eligibility registers
one cycle early for the lanes that are not being popped.

## Not checked

No seed was packed here. The lane input queue path above has no fix yet.
