# First full-size place and route

The whole design was synthesized with `synth_ecp5 -nowidelut` and placed and
routed on the LFE5U-85F-8BG381 with the committed pin constraints. The
synthesis read the tree as it stood at commit 6c14713 (15:25), with the
lane's registered halo release of a582ed8 in progress, so the figures speak
for that tree and not for a later commit. Seed 1, `--placer static`.

## Router1 did not converge

The first run used the default router. Placement took 697 s of annealing
after the static placer, and router1 then stalled: after 2,080 s of routing
the overused arcs stayed at about 69,000 of 290,000, with batches of 1,000
iterations taking 50 to 330 s. The run was stopped.

```
Info: Routing 289918 arcs.
Info:     313000 |    41349     267130 |  230   770 |     69106|       8.76    1238.49|
Info:     319000 |    43976     270503 |  426   574 |     69783|     330.70    2081.89|
```

The same netlist routed with `--router router2` in 366 s, 26 min 47 s for
the whole run in 3.1 GB. The flow now needs router2 for this design.

## Result with router2

```
Info: Router2 time 365.50s
Info: Max frequency for clock    '$glbnet$core_clk': 50.74 MHz (PASS at 50.00 MHz)
Warning: Max frequency for clock    '$glbnet$sram_clk': 88.82 MHz (FAIL at 133.33 MHz)
Warning: Max frequency for clock      '$glbnet$tx_clk': 124.49 MHz (FAIL at 125.00 MHz)
```

| Resource | Used | Of | |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 64,986 | 83,640 | 78% |
| TRELLIS_FF | 34,974 | 83,640 | 42% |
| LUTRAM write ports | 1,440 | 10,455 | 14% |
| DP16KD (EBR) | 57 | 208 | 27% |
| TRELLIS_IO | 100 | 365 | 27% |
| IOLOGIC, SIOLOGIC | 18, 59 | 224, 141 | |
| EHXPLLL | 2 | 4 | |
| CLKDIVF | 4 | 4 | 100% |
| ECLKSYNCB | 4 | 10 | |

| Clock | Target (MHz) | Achieved (MHz) | |
|---|---|---|---|
| core_clk | 50 | 50.74 | met, 0.3 ns of slack |
| sram_clk | 133.33 | 88.82 | missed |
| tx_clk | 125 | 124.49 | missed |
| head_clk[0] to [3] | 75 | 97.81, 94.29, 96.43, 100.77 | met |
| rgmii_rxc | 125 | no paths | receive path not built |

There was no hold violation. The crossing check passed on all 12 pairs of
domains, the longest being tx to core at 4.38 ns against 8.00 ns.

## Worst paths and their causes

**sram_clk** (11.26 ns, 9.96 ns of it routing). The arbiter's choice
depends on the read data of the eight lane request queues, which are LUT
RAM read combinationally. The read pointer fans out to about 40 LUT RAM
cells that the placer puts near the core-side writers, 5.6 ns away, and
the selection and the 8:1 request mux follow in the same cycle. The fix
gives each lane a registered head-of-queue stage in the SRAM domain, so the
arbiter works from flops.

**tx_clk** (8.03 ns, 6.74 ns routing). The IPv4 header term and header byte
selection in `pg_udp_tx` sit five LUT levels after a control flop, and a
4.09 ns net appears when the tx logic spreads over the full device. The fix
precomputes the header terms into registers.

**core_clk** (19.71 ns of 20). The word FIFO block RAM output of head 0
(4.26 ns clock to output) feeds the distributor's take and commit logic
through seven LUT levels and 13.5 ns of routing across the bridge.

## Placement

The placement image of this run was replaced by that of the release routes (`runs/release_84c5e27.md`), so that the repository holds one image.

Each tile shows the unit with the most cells in it: lanes L0 to L7, bridge
(BR), head receivers (HD), SRAM wrapper (SR), packer and transmit path (TX)
and registers (RG). The SRAM wrapper's LUT RAM queues take the top middle,
next to the SRAM banks, and every lane is pulled towards them.

## Not checked

Only seed 1 was run. The image was packed by nothing in this run (the
config was written with `--timing-allow-fail`), so it is not a release
image. The rx clock has no logic yet.
