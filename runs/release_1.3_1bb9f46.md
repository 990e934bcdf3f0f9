# Release 1.3 run at 1bb9f46

Release 1.3 is release 1.2 with one fix and one timing change, in one new
netlist and one set of routes, with no ECO.

* Word FIFO room (DR-59). The head receiver writes its word FIFO by the
  room that the bridge reports, dropping whole shots and keeping 16 entries
  for ROTATION words, and a ROTATION without room sends it back to its
  search (`runs/fifo_room_1bb9f46.md`).
* Lane link register. Each lane registers the other lane's halo and
  progress links as they arrive, which took the worst core path of every
  seed off the link (`runs/lane_link_5a8b3cb.md`).

A fresh clone of 1bb9f46, with an empty build folder and an empty `HOME`,
ran the release target as one command on the shared build machine, with
two CI trials and a coverage run of 3ae8fc9 beside it:

```
git clone /work/main rel13 && cd rel13        (main at 1bb9f46)
HOME=<empty> make release
...
release: FAIL in coverage
Elapsed (wall clock) time: 1:52:31, largest resident set 4.4 GB
```

Every step passed except `make coverage`, whose whole list failed one test,
`ic_resets`: the new probe of the word FIFO writes failed a write that a
core reset refused as it asserted, after head 1's receiver had decided on
the word. The speed bridge page allows that loss, so the probe was too
strict. 3ae8fc9 makes the probe tell a write refused in the FIFO's reset
from a write into a full FIFO and changes nothing but the testbench, the
verification page and the plant list. `make coverage` on a fresh clone of
3ae8fc9 with an empty `HOME` then passed the whole list, 101 of 101, in 19
min 33 s. The netlist and routes of 1bb9f46 are those of 3ae8fc9, since no
design file differs.

| Step | Group | Result | Time (s) |
|---|---|---|---|
| `make synth` | first, alone | pass | 441 |
| `make pnr-seeds` | 1 | pass, seeds 1 to 4 meet every clock, hold 0, crossing check pass on each | 1,143 |
| `make pack` | 1 | pass, 1,593,969 bytes from seed 1 | 4 |
| `make netlist-smoke` | 1 | pass, `reset_values`, `cmd_clean` and `ic_pins` on the netlist | 2,631 |
| `make coverage` | 2 | fail, 100 of 101 tests (`ic_resets`, the probe above); 99.4% of lines. At 3ae8fc9: 101 of 101, 3,616 of 3,637 lines (99.4%) | 1,276 |
| `make tb-full` | 2 | pass, five full-length scenes with every point and record compared | 5,034 |
| `make model` | 3 | pass, eleven Murphi runs | 865 |
| `make rates-full` | 3 | pass | 20 |
| `make rates-lane` | 3 | pass, eight lanes against the model at the full rate | 102 |
| `make fpga-check` | 3 | pass | 71 |
| `make utilization` | 3 | pass, per-unit table | 5 |
| `make ooc` | 3 | pass, eight units alone | 313 |
| `make xcheck-top` | 3 | pass, 569,961 checks | 93 |
| `make xcheck-top-long` | 3 | pass, 15,976,003 checks | 1,756 |

## Release routes

```
pnr-seeds: met on: 1 2 3 4, missed on: none
crossing_check: PASS, 14 pairs checked          (every seed)
pack: build/pnr/seed1/pg_top.bit, 1593969 bytes
```

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 56.75 | 52.62 | 58.58 | 53.43 |
| sram_clk | 133.33 | 138.27 | 152.77 | 156.45 | 160.82 |
| tx_clk | 125 | 141.18 | 140.69 | 141.36 | 146.26 |
| rgmii_rxc | 125 | 127.88 | 143.08 | 143.97 | 153.12 |
| head_clk[0] | 75 | 108.64 | 111.77 | 122.16 | 124.02 |
| head_clk[1] | 75 | 114.03 | 100.74 | 103.41 | 113.70 |
| head_clk[2] | 75 | 118.54 | 119.82 | 119.75 | 107.70 |
| head_clk[3] | 75 | 117.73 | 114.96 | 104.50 | 91.25 |
| Hold violations | | 0 | 0 | 0 | 0 |

The least margins are 5.2% on core_clk (seed 2), 2.3% on rgmii_rxc
(seed 1), 3.7% on sram_clk (seed 1) and 12.5% on tx_clk (seed 2), against
7.6%, 6.3%, 20.0% and 4.3% in release 1.2. The routes used `--placer
static --router router2` with no allow-fail or allow-unconstrained option.
`fpga/pg_top.lpf`, the PLLs, `scripts/ebr_plan.py` and
`scripts/rx_region.py` are those of release 1.2. Seed 1 takes 58,272 LUT4
and carry halves (69.7%), 38,395 flip-flops and 149 of the 208 block RAMs.
The closest crossing bounds are core to sram 3.85 to 5.39 ns against
7.50 ns and rx to core 2.00 to 2.52 ns against 8.00 ns. The CI image of
1bb9f46 is seed 1 to the last figure, and `runs/img/placement_ci_image.png`
is its placement. The paths that took the receive and SRAM margins on
seed 1 were not traced.

## Tests

| Run | Figures |
|---|---|
| Whole list with coverage, 3ae8fc9 | 101 passed, 3,616 of 3,637 lines (99.4%, bar 90%) |
| Netlist smoke | netlist of 83,604 cells. `reset_values`: 384 points, 504 pixel writes and 8 records matched to the model; `cmd_clean`: 1,462 points, 2,048 pixel writes and 16 records; `ic_pins`: 278 points, 2,048 pixel writes and 24 of 24 count records |
| Four-state, short | 569,961 checks to 300 us, no unknown control output after reset, no cycle with both sides on the data pins |
| Four-state, through the history clear | 15,976,003 checks, no unknown output, no cycle with both sides on the data pins |
| Murphi models | the eleven runs of release 1.2 with the same state counts (history crossing 1,568,688, lane pipeline 4,344,098, lane jump 4,761,965, resend table with port resets 19,945,758 among them), no error |
| Model rates | 99.926% accepted on the static scene, 99.278% on the moving scene, 49.96% on the interference, crosstalk and noise scenes |
| Units alone (`make ooc`, seed 1) | lane 75.66 MHz (67), bridge core 88.95 and heads 134.61 to 149.28 (67, 100), head receiver 130.74 (100), SRAM wrapper sram 235.52 and core 165.10 (178, 67), packer core 98.59 and tx 190.08 (67, 167), receive path 213.45 (167), command ring 421.59 and 350.75 (167, 67), trace capture 86.53 (67) |

Every full-length scene ran two rotations of 1,800 bins with drifting head
clocks and passed against the model with every point and every count
record compared in order. No head's FIFO came near its room limit at the
full rate, and the figures equal those of release 1.2 to the last digit.

| Figure | Target | static | interference | crosstalk | noise | moving |
|---|---|---|---|---|---|---|
| Returns sent by the heads | 9.216 M/s | 9.2155 M/s | 9.2155 M/s | 9.2155 M/s | 9.2155 M/s | 9.2155 M/s |
| Points on the wire | 4.608 M/s at most | 4.6080 M/s | 4.6075 M/s | 4.6077 M/s | 4.6077 M/s | 4.6079 M/s |
| SRAM history accesses | 18.4 M/s | 18.4307 M/s | 18.4310 M/s | 18.4307 M/s | 18.4309 M/s | 18.4307 M/s |
| Point datagrams | 37,770/s | 37,880/s | 37,869/s | 37,874/s | 37,870/s | 37,875/s |
| RGMII wire rate | under 1 Gb/s | 465.6 Mb/s | 465.5 Mb/s | 465.5 Mb/s | 465.5 Mb/s | 465.6 Mb/s |
| Count records closed by ROTATION | 80/s | 80.0/s | 80.0/s | 80.0/s | 80.0/s | 80.0/s |
| Bytes added by records, at most | reported | 2,064 B | 2,064 B | 2,064 B | 2,064 B | 2,064 B |
| Longest latency, pins to last byte | under 1 ms | 43.7 us | 44.0 us | 43.8 us | 45.8 us | 45.2 us |
| Drops, errors, losses | none | 0 | 0 | 0 | 0 | 0 |

## Utilization

| Unit | LUT4 equivalents | Release 1.2 | Flip-flops | EBR |
|---|---|---|---|---|
| Head receiver (4) | 6,317 | | 4,273 | 0 |
| Speed bridge and lane distributor | 3,049 | | 3,612 | 14 |
| Gate lane (8) | 29,920 | 29,863 | 18,372 | 96 |
| Point packer, UDP/IPv4 transmit, RGMII MAC | 3,096 | 3,092 | 3,095 | 6 |
| Receive path, command decoder, register bus | 4,833 | 4,784 | 3,524 | 6 |
| Whole image | 53,312 | 52,960 | 38,525 | 149 |

The lanes gained 1,204 flip-flops for the link register and 57 LUT4
equivalents. The release 1.2 record has no per-unit row for the head
receivers and the bridge, so their share of the 352 LUT4 equivalents added
is not split out here. The whole image is 53,312 LUT4 equivalents against
the specification's estimate of 48,800, and 149 EBR against 116.

## Not run

The release target does not run the planted-fault targets outside CI.
`make tb-plants` ran for its six new rows only (`room_*`, all caught), and
`make model-plant` and `make plant-model` were not run for this release.
Nothing was run on the board.
