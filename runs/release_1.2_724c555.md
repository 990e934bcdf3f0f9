# Release 1.2 run at 724c555

Release 1.2 is commit 724c555: release 1.1 with three groups of fixes and
one new netlist and set of routes, with no ECO.

* The lane jump (DR-55, DR-56). A gap longer than 32 positions now skips
  with a report of the last skipped position, so two lanes of a head that
  skip at once no longer wait for each other, and every visit that breaks
  the sequence of positions waits until the earlier visits have handed
  over their writes, so no read passes the write of its own pixel.
* BINS and LOSS_LIMIT cross into the head domains on two agreeing samples
  (DR-57), so a live LOSS_LIMIT write can no longer flag a healthy head.
* The receive path's local addresses and command port and the packer's
  header fields cross on agreeing samples too (DR-58).

A fresh clone of 724c555, with an empty build folder and an empty `HOME`,
ran the release target as one command on the shared build machine, while
a CI trial of the same commit ran beside it for its first 25 minutes:

```
git clone /work/main rel12b && cd rel12b        (main at 724c555)
HOME=<empty> make release
tools: every tool found
...
release: FAIL in coverage
Elapsed (wall clock) time: 1:49:59, largest resident set 4.3 GB
```

Every step passed except `make coverage`, which runs the whole test list
and fails on any failed test. Its one failure is `lane_jump_stall_1200`,
listed in `tb/known_failures.txt` with its cause (see Tests). The target
therefore failed, and release 1.2 has that listed miss.

An earlier run of the release target on a fresh clone of d54d05a was
stopped after its first steps: its whole list failed `pm_same_address`
(the drain then also waited for a pending write, which the test holds at a
rejoin; 724c555 waits for the history slots and the back stage only), and
seed 1's crossing check failed on the core reset into the SRAM side's
read-data queue reset synchronizer, 8.58 ns against 7.50 ns. Seeds 2 to 4
of that netlist passed the crossing check. On the netlist of 724c555 the
same crossing is 3.32 to 5.72 ns on the four seeds. Nothing in the flow
pulls the ends of that crossing together, so it stays in the README's Open
table.

| Step | Group | Result | Time (s) |
|---|---|---|---|
| `scripts/tools.sh check` | first | every tool found | 1 |
| `make synth` | first, alone | pass | 467 |
| `make pnr-seeds` | 1 | pass, seeds 1 to 4 meet every clock, hold 0, crossing check pass on each | 1,022 |
| `make pack` | 1 | pass, 1,581,482 bytes from seed 1 | 5 |
| `make netlist-smoke` | 1 | pass, `reset_values`, `cmd_clean` and `ic_pins` on the netlist | 2,305 |
| `make coverage` | 2 | fail, 98 of 99 tests, `lane_jump_stall_1200` listed; 99.5% of lines | 1,269 |
| `make tb-full` | 2 | pass, five full-length scenes with every point and record compared | 4,862 |
| `make model` | 3 | pass, eleven Murphi runs | 841 |
| `make rates-full` | 3 | pass | 18 |
| `make rates-lane` | 3 | pass, eight lanes against the model at the full rate, steady and in bursts | 91 |
| `make fpga-check` | 3 | pass | 68 |
| `make utilization` | 3 | pass, per-unit table | 5 |
| `make ooc` | 3 | pass, eight units alone | 300 |
| `make xcheck-top` | 3 | pass, 569,961 checks | 101 |
| `make xcheck-top-long` | 3 | pass, 15,976,003 checks | 1,524 |

## Release routes

```
pnr-seeds: met on: 1 2 3 4, missed on: none
crossing_check: PASS, 14 pairs checked          (every seed)
pack: build/pnr/seed1/pg_top.bit, 1581482 bytes
```

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 55.69 | 56.85 | 59.39 | 53.78 |
| sram_clk | 133.33 | 169.06 | 159.97 | 170.71 | 170.30 |
| tx_clk | 125 | 143.49 | 130.34 | 144.20 | 141.52 |
| rgmii_rxc | 125 | 161.08 | 132.82 | 158.28 | 165.65 |
| head_clk[0] | 75 | 115.54 | 117.32 | 118.81 | 108.57 |
| head_clk[1] | 75 | 108.01 | 112.41 | 105.91 | 104.41 |
| head_clk[2] | 75 | 123.76 | 124.86 | 116.32 | 129.84 |
| head_clk[3] | 75 | 109.03 | 117.51 | 106.54 | 118.64 |
| Hold violations | | 0 | 0 | 0 | 0 |

The least margins are 7.6% on core_clk (seed 4), 4.3% on tx_clk (seed 2)
and 6.3% on rgmii_rxc (seed 2), against 12.9%, 33.8% and 15.6% in release
1.1. The routes used `--placer static --router router2` with no allow-fail
or allow-unconstrained option. `fpga/pg_top.lpf`, the PLLs,
`scripts/ebr_plan.py` and `scripts/rx_region.py` are those of release 1.1.
Seed 1 takes 57,904 LUT4 and carry halves (69.2%), 37,148 flip-flops and
149 of the 208 block RAMs. The closest crossing bounds are core to sram
3.32 to 5.72 ns against 7.50 ns and rx to core 1.85 to 2.52 ns against
8.00 ns. The CI image of the same commit is seed 1 to the last figure, and
`runs/img/placement_ci_image.png` is its placement. The paths that took
the transmit and receive margins were not traced for this release.

## Tests

| Run | Figures |
|---|---|
| Whole list with coverage | 98 passed, 1 failed (`lane_jump_stall_1200`, listed), 3,580 of 3,598 lines (99.5%, bar 90%) |
| Netlist smoke | netlist of 82,031 cells built in 1,393 s. `reset_values`: 384 points, 504 pixel writes and 8 records matched to the model; `cmd_clean`: 1,462 points, 2,048 pixel writes and 16 records; `ic_pins`: 278 points, 2,048 pixel writes and 24 of 24 count records |
| Four-state, short | 569,961 checks to 300 us, no unknown control output after reset, no cycle with both sides on the data pins |
| Four-state, through the history clear | 15,976,003 checks, no unknown output, no cycle with both sides on the data pins |
| Murphi models | history crossing 1,568,688 states, with the reset command 2,648,534, lane pipeline 4,344,098 and with link drops 2,811,213, lane jump 4,761,965, with a fill bound of 1 7,046,273, with 3 slots 6,877,638 and at one bin 2,478,650, resend table 4,698,278, 19,945,758 with port resets and 8,785,906 with four sources, no error |
| Model rates | 99.926% accepted on the static scene, 99.278% on the moving scene, 49.96% on the interference, crosstalk and noise scenes, whose second layer is the other heads' codes |
| Units alone (`make ooc`, seed 1) | lane 74.64 MHz (67), bridge core 93.01 and heads 232.61 to 282.25 (67, 100), head receiver 128.63 (100), SRAM wrapper sram 235.52 and core 165.10 (178, 67), packer core 98.59 and tx 190.08 (67, 167), receive path 213.45 (167), command ring 421.59 and 350.75 (167, 67), trace capture 86.53 (67) |

`lane_jump_stall_1200` holds lane 0's history requests for 1,200 us with
head 0 alone at 2 bins. A ROTATION then waits for room in both full lanes
long enough that head 0's 512-word FIFO loses the ROTATION words of
rotations 16 to 18, as the speed bridge page says it does, and the lanes
place the later SHOTs in rotation 15. The read order check holds, but lane
0 sends a point of channel 1, bin 1 where the model has one of channel 8,
bin 1 (12.351 ms). The cause of that difference was not traced. The other
lane jump tests (300, 500, 700 and 1,100 us) pass, and the 1,100 us run is
in CI.

Every full-length scene ran two rotations of 1,800 bins with drifting head
clocks and passed against the model with every point and every count
record compared in order. The figures equal those of release 1.1
(`runs/release_1.1_09cae52.md`) to the last digit.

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

| Unit | LUT4 equivalents | Release 1.1 | Release 1.0 | Flip-flops | EBR |
|---|---|---|---|---|---|
| Gate lane (8) | 29,863 | 27,762 | 25,535 | 17,168 | 96 |
| Point packer, UDP/IPv4 transmit, RGMII MAC | 3,092 | 2,943 | 2,744 | 3,094 | 6 |
| Receive path, command decoder, register bus | 4,784 | 4,761 | | 3,517 | 6 |
| Whole image | 52,960 | 50,597 | 48,068 | 37,278 | 149 |

`make area-alone` at f1fd2bb (release 1.1's design) and at 724c555 gives
lane 2 alone 3,536 and 3,802 LUT4 equivalents (+7.5%, 2,091 and 2,133
flip-flops) and the packer, UDP and MAC alone 2,854 and 3,105 (+8.8%,
2,486 and 3,063 flip-flops). The lane's part is the drain and skip logic:
the position after each visit and its compare in the front stage, the
position before a marked fill in the back stage, and 42 flip-flops. The
packer's part is seven agreeing synchronizers and the hold of the header
fields. The interferer count's growth of release 1.1 (+8.7% lanes, +7.3%
packer) is unchanged, and against release 1.0 the lanes are now 16.9% and
the packer 12.7% larger. The whole image is 52,960 LUT4 equivalents
against the specification's estimate of 48,800, and 149 EBR against 116.

## Not run

The release target does not run the planted-fault targets outside CI
(`make tb-plants`, `make model-plant`, `make plant-model`); CI runs the
others. `make model-plant` ran at ddb63e4 (`runs/lane_jump_model.md`).
Nothing was run on the board.
