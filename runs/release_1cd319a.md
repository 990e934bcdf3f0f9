# Release routes of the whole image at 1cd319a

A fresh clone of 1cd319a with an empty build folder ran `make synth`,
`make pnr-seeds` (the four release seeds side by side, each judged by
`scripts/timing_report.py` and `scripts/crossing_check.py`), and
`make pack SEED=1`. The routes used the release options (`--placer static
--router router2`, no allow-fail option) with the block RAM floorplan of
`scripts/ebr_plan.py` and the receive path's box of `scripts/rx_region.py`.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 60.55 | 62.61 | 57.23 | 58.26 |
| sram_clk | 133.33 | 158.13 | 184.81 | 176.12 | 152.16 |
| tx_clk | 125 | 171.12 | 160.57 | 180.15 | 179.24 |
| rgmii_rxc | 125 | 126.09 | 132.15 | 132.63 | 129.45 |
| head_clk[0] to [3] | 75 | 105.27 to 128.62 | 107.08 to 113.55 | 104.50 to 121.29 | 106.04 to 128.11 |
| Hold violations | | 0 | 0 | 0 | 0 |

```
pnr-seeds: met on: 1 2 3 4, missed on: none
pnr-seeds: PASS
crossing_check: PASS, 14 pairs checked          (every seed)
pack: build/pnr/seed1/pg_top.bit, 1502800 bytes
```

Every seed meets every clock with no hold violation, so the release rule
(the committed seed and one other) holds and all four seeds meet. The core
clock has 14 to 25% of margin, against 5 to 8% on the seeds that met at
18af035 (`runs/release_18af035.md`). The receive clock has the least: 0.9%
on seed 1 and 3.6 to 6.1% on the others. The crossing check's closest pair
is core to sram or sram to core, 3.42 to 4.18 ns against 7.50 ns; rx to core
is 1.99 to 2.34 ns against 8.00 ns.

The image takes 52,844 of the 83,640 logic cells (63.2%), 34,321
flip-flops (41.0%), 149 of the 208 block RAMs and 100 I/O. The four routes
and the checks took 676 s side by side, after a synthesis of 260 s, on the
shared build machine while other runs went on.

## What changed since 18af035

The critical paths of the release routes of d789d68 were traced and fixed
(`runs/core_paths_d789d68.md`): the lanes' open pixel compares registered
before the candidate choice, trace capture's lost count restructured, a
copy of BINS per lane, the bridge's head FIFOs' front word in a register,
and the receive filter's payload flag and ring write select. Interim routes
of the merged design then missed `rgmii_rxc` on three seeds and, with the
receive path's box, the rx to core crossing bound on three
(`runs/rx_region_0385f79.md`); the register block now takes the receivers'
counter numbers and values into core registers first. The counter read,
decoder and trace capture fixes of review rows DR-47 to DR-53 are in this
netlist.

## Not checked

Only seed 1 was packed. The bitstream was not loaded on a board. The
routes did not write an SDF, so the worst endpoints of these seeds were not
listed with `scripts/endpoints.py`.
