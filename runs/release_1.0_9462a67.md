# Release 1.0 run at 9462a67

Release 1.0 is commit 9462a67. A fresh clone of it, with an empty build
folder and an empty `HOME`, ran the release target as one command on the
shared build machine, while other engineers' unit and testbench runs took
up to six more cores:

```
git clone /work/main rel1 && cd rel1 && git checkout 9462a67
HOME=<empty> make release
...
release: PASS
Elapsed (wall clock) time: 1:33:30, largest resident set 3.9 GB
```

`make release` synthesizes the image and then runs three groups of steps
side by side, each group in order. Every step passed.

| Step | Group | Result | Time (s) |
|---|---|---|---|
| `make synth` | first, alone | pass (PLL check pass) | 270 |
| `make pnr-seeds` | 1 | pass, seeds 1 to 4 meet every clock, hold 0, crossing check pass on each | 614 |
| `make pack` | 1 | pass, 1,502,800 bytes from seed 1 | 4 |
| `make netlist-smoke` | 1 | pass, `reset_values` and `cmd_clean` on the netlist | 1,877 |
| `make coverage` | 2 | pass, 73 of 73 tests, 99.4% of lines | 687 |
| `make tb-full` | 2 | pass, five full-length scenes | 4,653 |
| `make model` | 3 | pass, three Murphi models | 270 |
| `make rates-full` | 3 | pass, six model scenes | 12 |
| `make rates-lane` | 3 | pass, eight lanes against the model at the full rate, steady and in bursts | 75 |
| `make pins` | 3 | pass, pin and bank plan and floorplan pages | 2 |
| `make utilization` | 3 | pass, per-unit table | 3 |
| `make ooc` | 3 | pass, eight units alone | 258 |
| `make xcheck-top` | 3 | pass, 569,961 checks | 81 |
| `make xcheck-top-long` | 3 | pass, 15,976,003 checks | 1,598 |

The netlist, the routes and every figure below equal those of 1cd319a
(`runs/release_1cd319a.md`), because the commits from 1cd319a to 9462a67
change no RTL, constraint or flow setting and the tools are deterministic
for a given seed.

## Release routes

```
pnr-seeds: met on: 1 2 3 4, missed on: none
pnr-seeds: PASS
crossing_check: PASS, 14 pairs checked          (every seed)
pack: build/pnr/seed1/pg_top.bit, 1502800 bytes
```

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 60.55 | 62.61 | 57.23 | 58.26 |
| sram_clk | 133.33 | 158.13 | 184.81 | 176.12 | 152.16 |
| tx_clk | 125 | 171.12 | 160.57 | 180.15 | 179.24 |
| rgmii_rxc | 125 | 126.09 | 132.15 | 132.63 | 129.45 |
| head_clk[0] | 75 | 128.62 | 113.55 | 121.29 | 123.99 |
| head_clk[1] | 75 | 106.95 | 107.08 | 104.50 | 107.53 |
| head_clk[2] | 75 | 105.27 | 107.70 | 115.39 | 106.04 |
| head_clk[3] | 75 | 126.63 | 111.87 | 110.74 | 128.11 |
| Hold violations | | 0 | 0 | 0 | 0 |

The routes used `--placer static --router router2` with no allow-fail or
allow-unconstrained option. Seed 1 takes 52,844 of the 83,640 logic cells
(63.2%), 34,321 flip-flops, 149 of the 208 block RAMs and 100 I/O buffers.
The closest crossing bounds of seed 1 were core to sram 3.42 ns against
7.50 ns and rx to core 2.34 ns against 8.00 ns.

## Tests

| Run | Figures |
|---|---|
| Whole list with coverage | 73 passed, 0 failed, 3,392 of 3,412 lines (99.4%, bar 90%) |
| Netlist smoke | `reset_values`: 384 points and 504 pixel writes matched to the model; `cmd_clean`: 1,462 points, 2,048 pixel writes and the counters read by command matched. Netlist of 74,743 cells |
| Four-state, short | 569,961 checks to 300 us, no unknown control output after reset, no cycle with both sides on the data pins |
| Four-state, through the history clear | 15,976,003 checks to 8,300 us, 1,048,576 clear writes then 16,296 history reads, no unknown output, no cycle with both sides on the data pins |
| Murphi models | history crossing 1,568,688 states, with the reset command 2,648,534, lane pipeline 3,986,276 and with link drops 2,680,092, no error |

Every full-length scene ran two rotations of 1,800 bins with drifting head
clocks and passed against the model:

| Figure | Target | static | interference | crosstalk | noise | moving |
|---|---|---|---|---|---|---|
| Returns sent by the heads | 9.216 M/s | 9.2155 M/s | 9.2155 M/s | 9.2155 M/s | 9.2155 M/s | 9.2155 M/s |
| Points on the wire | 4.608 M/s at most | 4.6027 M/s | 4.6023 M/s | 4.6025 M/s | 4.6025 M/s | 4.6028 M/s |
| SRAM history accesses | 18.4 M/s | 18.431 M/s | 18.431 M/s | 18.431 M/s | 18.431 M/s | 18.431 M/s |
| Point datagrams | 37,770/s | 37,726/s | 37,721/s | 37,722/s | 37,722/s | 37,723/s |
| RGMII wire rate | 465 Mb/s | 465.0 Mb/s | 464.9 Mb/s | 464.9 Mb/s | 464.9 Mb/s | 465.0 Mb/s |
| Longest latency, pins to last byte | under 1 ms | 255.9 us | 258.1 us | 261.7 us | 261.0 us | 264.1 us |
| Drops, errors, losses | none | 0 | 0 | 0 | 0 | 0 |
| Wall time (s) | | 2,241 | 2,216 | 2,252 | 2,318 | 2,323 |

The model's rates of one rotation (`make rates-full`) accept 99.93% of the
returns of the static scene and 99.28% of the moving scene, and reject the
other head's codes in the interference, crosstalk and noise scenes (49.96%
accepted, 50.00% code mismatch), at 4.60 M points/s.

## Not run

The release target of 9462a67 runs `make pins`, not `make fpga-check`, so
the clock and reset page's check against the PLLs and the reset tree and
the flow scripts' own checks were not in this run. They passed in CI at
9462a67 and in a separate `make fpga-check` on the same clone after the
release (67 flow script cases as expected, clock page pass). Later commits
make the release target run `make fpga-check`. Only seed 1 was packed, and
the bitstream was not loaded on a board. The routes wrote no SDF, so their
worst endpoints were not listed. The unit testbenches, planted faults and
CI set are CI's and were not run by the release target; CI passed at
9462a67 in 944 s.
