# Release 1.1 run at 09cae52

Release 1.1 is commit 09cae52: release 1.0 with the per-head interferer
count, the receive filter's registered position decode, and the fix of the
counter read fault found after release 1.0 (DR-54). A fresh clone of it,
with an empty build folder and an empty `HOME`, ran the release target as
one command on the shared build machine, while a CI trial of the same
commit and other runs took up to seven more cores:

```
git clone /work/main rel3 && cd rel3 && git checkout 09cae52
HOME=<empty> make release
tools: every tool found
...
release: PASS
Elapsed (wall clock) time: 1:44:52, largest resident set 4.1 GB
```

`make release` first checks every tool (`scripts/tools.sh check`), then
synthesizes the image and runs three groups of steps side by side, each
group in order. Every step passed.

| Step | Group | Result | Time (s) |
|---|---|---|---|
| `scripts/tools.sh check` | first | every tool found | 1 |
| `make synth` | first, alone | pass (PLL check pass) | 338 |
| `make pnr-seeds` | 1 | pass, seeds 1 to 4 meet every clock, hold 0, crossing check pass on each | 1,115 |
| `make pack` | 1 | pass, 1,545,303 bytes from seed 1 | 4 |
| `make netlist-smoke` | 1 | pass, `reset_values`, `cmd_clean` and `ic_pins` on the netlist | 2,281 |
| `make coverage` | 2 | pass, 94 of 94 tests, 99.5% of lines | 1,200 |
| `make tb-full` | 2 | pass, five full-length scenes with every point and record compared | 4,753 |
| `make model` | 3 | pass, seven Murphi runs | 768 |
| `make rates-full` | 3 | pass, six model scenes, records of every lane against counter 4 | 21 |
| `make rates-lane` | 3 | pass, eight lanes against the model at the full rate, steady and in bursts | 106 |
| `make fpga-check` | 3 | pass, pin and bank plan, floorplan, clock and reset page, flow script checks | 53 |
| `make utilization` | 3 | pass, per-unit table | 4 |
| `make ooc` | 3 | pass, eight units alone | 271 |
| `make xcheck-top` | 3 | pass, 569,961 checks | 116 |
| `make xcheck-top-long` | 3 | pass, 15,976,003 checks | 1,526 |

## An earlier attempt at c626da2

The first run of the release target, on a fresh clone of c626da2, failed
in both four-state runs after 44 s and 1 s: "pg_rx_filter.sv:337: sorry:
"inside" expressions not supported yet". The receive filter's registered
decode had used an `inside` expression, which Verilator and yosys take and
Icarus does not, and no CI step built the design in Icarus. The run was
stopped. Its other finished steps had passed (synth 338 s, pnr-seeds 876 s
with all four seeds meeting every clock, pack, coverage 1,030 s, model,
rates-full, rates-lane, fpga-check, utilization, ooc). 09cae52 writes the
compare as two equalities and runs `make xcheck-top` in CI.

## Release routes

```
pnr-seeds: met on: 1 2 3 4, missed on: none
pnr-seeds: PASS
crossing_check: PASS, 14 pairs checked          (every seed)
pack: build/pnr/seed1/pg_top.bit, 1545303 bytes
```

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 58.84 | 59.61 | 56.45 | 58.79 |
| sram_clk | 133.33 | 159.21 | 141.54 | 140.51 | 167.64 |
| tx_clk | 125 | 174.43 | 168.49 | 170.77 | 167.22 |
| rgmii_rxc | 125 | 144.53 | 145.60 | 154.13 | 165.65 |
| head_clk[0] | 75 | 121.37 | 116.59 | 120.13 | 120.13 |
| head_clk[1] | 75 | 93.06 | 101.10 | 113.88 | 106.24 |
| head_clk[2] | 75 | 116.44 | 123.46 | 117.88 | 111.16 |
| head_clk[3] | 75 | 111.16 | 122.31 | 118.64 | 124.95 |
| Hold violations | | 0 | 0 | 0 | 0 |

The least margins are 12.9% on core_clk (seed 3) and 15.6% on rgmii_rxc
(seed 1). The routes used `--placer static --router router2` with no
allow-fail or allow-unconstrained option, and `fpga/pg_top.lpf`, the PLLs,
`scripts/ebr_plan.py` and `scripts/rx_region.py` are those of 9462a67.
Seed 1 takes 55,477 of the 83,640 logic cells (66%), 36,061 flip-flops and
149 of the 208 block RAMs. The closest crossing bounds are core to sram
4.12 to 4.55 ns against 7.50 ns and rx to core 1.97 to 2.69 ns against
8.00 ns.

## Tests

| Run | Figures |
|---|---|
| Whole list with coverage | 94 passed, 0 failed, 3,544 of 3,562 lines (99.5%, bar 90%) |
| Netlist smoke | netlist of 78,594 cells built in 1,419 s. `reset_values`: 384 points and 504 pixel writes matched to the model; `cmd_clean`: 1,462 points and 2,048 pixel writes; `ic_pins`: 278 points, 2,048 pixel writes and 24 of 24 count records matched to the model |
| Four-state, short | 569,961 checks to 300 us, no unknown control output after reset, no cycle with both sides on the data pins |
| Four-state, through the history clear | 15,976,003 checks to 8,300 us, no unknown output, no cycle with both sides on the data pins |
| Murphi models | history crossing 1,568,688 states, with the reset command 2,648,534, lane pipeline with BACK_CLOSE 4,344,098 and with link drops 2,811,213, resend table 4,698,278, 19,945,758 with port resets and 8,785,906 with four sources, no error |
| Model rates | 99.926% accepted on the static scene, 99.278% on the moving scene, 49.96% on the interference, crosstalk and noise scenes, whose second layer is the other heads' codes |
| Units alone (`make ooc`, seed 1) | lane 78.79 MHz (67), bridge core 93.01 and heads 232.61 to 282.25 (67, 100), head receiver 129.18 (100), SRAM wrapper sram 235.52 and core 165.10 (178, 67), packer core 101.74 and tx 188.47 (67, 167), receive path 212.59 (167), command ring 421.59 and 350.75 (167, 67), trace capture 86.53 (67) |

Every full-length scene ran two rotations of 1,800 bins with drifting head
clocks, ended with one more ROTATION word of every head, and passed
against the model with every point and every count record compared in
order. The figures equal those of a4cb3d2 to the last digit
(`runs/full_length_interferers_a4cb3d2.md`).

| Figure | Target | static | interference | crosstalk | noise | moving |
|---|---|---|---|---|---|---|
| Returns sent by the heads | 9.216 M/s | 9.2155 M/s | 9.2155 M/s | 9.2155 M/s | 9.2155 M/s | 9.2155 M/s |
| Points on the wire | 4.608 M/s at most | 4.6080 M/s | 4.6075 M/s | 4.6077 M/s | 4.6077 M/s | 4.6079 M/s |
| SRAM history accesses | 18.4 M/s | 18.4307 M/s | 18.4310 M/s | 18.4307 M/s | 18.4309 M/s | 18.4307 M/s |
| Point datagrams | 37,770/s | 37,880/s | 37,869/s | 37,874/s | 37,870/s | 37,875/s |
| RGMII wire rate | under 1 Gb/s | 465.6 Mb/s | 465.5 Mb/s | 465.5 Mb/s | 465.5 Mb/s | 465.6 Mb/s |
| Count records closed by ROTATION | 80/s | 80.0/s | 80.0/s | 80.0/s | 80.0/s | 80.0/s |
| Records matched to the model | every one | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 |
| Bytes added by records, at most | reported | 2,064 B | 2,064 B | 2,064 B | 2,064 B | 2,064 B |
| Longest latency, pins to last byte | under 1 ms | 43.7 us | 44.0 us | 43.8 us | 45.8 us | 45.2 us |
| Drops, errors, losses | none | 0 | 0 | 0 | 0 | 0 |

The wire totals of every lane and head equal the model's and those of
`pg_rates --records`. The records close the last datagram of each scene,
so no datagram of these runs waits for the flush timer, and the longest
latency is 45.8 us against 264.1 us at release 1.0, whose last datagrams
left on the timer.

## Utilization

| Unit | LUT4 equivalents | Release 1.0 | Growth | Flip-flops | EBR |
|---|---|---|---|---|---|
| Gate lane (8) | 27,762 | 25,535 | +8.7% | 16,832 | 96 |
| Point packer, UDP/IPv4 transmit, RGMII MAC | 2,943 | 2,744 | +7.3% | 2,561 | 6 |
| Whole image | 50,597 | 48,068 | +5.3% | 36,061 | 149 |

The release 1.0 figures are `make utilization` of today, which gives cells
to units by the flip-flop or block RAM they drive, on the netlist of
9462a67 (`runs/area_interferers.md`). The lanes and the packer each grew
by less than a tenth, and no block RAM was added. The whole image is
50,597 LUT4 equivalents against the specification's estimate of 48,800, and
149 EBR against 116.

## Not run

The release target does not run the planted-fault targets outside CI
(`make tb-plants`, `make model-plant`, `make plant-model`); CI runs the
others. Nothing was run on the board.
