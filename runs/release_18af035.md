# Release routes of the whole image at 18af035

The netlist is that of `make synth` on commit d789d68, the release image
with every unit: the command path and trace capture included. The commits
up to 18af035 change only pages, run records and the block RAM floorplan,
and the routes used the floorplan as 18af035 commits it (`scripts/ebr_plan.py`).
Each seed was routed with the release options of `make pnr`
(`--placer static --router router2 --pre-pack scripts/ebr_plan.py`, no
allow-fail option) plus `--router2-heatmap`, four seeds side by side on the
shared build machine, and judged with `scripts/timing_report.py` and
`scripts/crossing_check.py` on their reports, as `make pnr-seeds` does.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 52.92 | 54.05 | **48.40** | **49.98** |
| sram_clk | 133.33 | 160.59 | 176.46 | 190.19 | 195.20 |
| tx_clk | 125 | 139.55 | 164.77 | 170.56 | 152.11 |
| rgmii_rxc | 125 | 130.86 | 125.44 | 125.27 | 128.70 |
| head_clk[0] to [3] | 75 | 106.03 to 130.98 | 107.09 to 119.35 | 103.91 to 121.70 | 117.86 to 127.65 |
| Hold violations | | 0 | 0 | 0 | 0 |
| Route time | | 572 s | 527 s | 598 s | 562 s |

Seeds 1 and 2 meet every clock with no hold violation, so the committed
seed and one other meet the release rule. Seeds 3 and 4 miss the core clock
by 0.66 ns and 0.01 ns. The crossing check passes on 14 pairs of domains on
every seed; the closest pair is rx to core, at 6.44, 6.12, 6.34 and 7.37 ns
against its bound of 8.00 ns on seeds 1 to 4. The image takes 51,790 of the
83,640 logic cells (61.9%), 33,167 flip-flops, 145 of the 208 block RAMs
and 100 I/O.

```
timing_report: PASS            (seed 1)
timing_report: PASS            (seed 2)
timing_report: FAIL: clock core_clk reaches 48.40 MHz, below 50.00 MHz   (seed 3)
timing_report: FAIL: clock core_clk reaches 49.98 MHz, below 50.00 MHz   (seed 4)
crossing_check: PASS, 14 pairs checked   (every seed)
```

## Before this floorplan

The same netlist with the earlier edge layout (the lanes' front stages of
6 and 7 in the lower right, the packer and command ring in the middle of
row 70 and the register block in the middle of row 46) routed on all four
seeds, but the receive path was placed in the middle of the device, away
from the RGMII pins, and missed its clock on three seeds:

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk | 54.57 | 50.93 | 52.13 | 54.36 |
| rgmii_rxc | 131.72 | **110.01** | **123.46** | **111.84** |
| sram_clk | 190.91 | 167.76 | 167.39 | 189.14 |

Moving the fronts of lanes 6 and 7 to the middle of row 46 left the corner
beside the RGMII pins to the packer, the command ring and the register
block, and the receive clock met 125 MHz on all four seeds. The core clock
lost its margin on seeds 3 and 4, where it was 52.13 and 54.36 MHz before.

Earlier netlists of this round show the other fixes at work: at 8d73535
the core clock missed on seeds 2 to 4 (48.91 to 49.24 MHz) on the packer's
point_ready, formed from every lane's valid, which 1549e7d moved into a
register per lane, and at 846ecbb the receive clock missed on seeds 2 to 4
(111.17 to 120.99 MHz) on the receive filter's last-byte compare and ring
write, which 8d73535 and d789d68 form a cycle early.

## Not checked

The exact bitstream of these routes was not packed here; the CI route of
the same netlist on seed 1 with the same options packs. The core clock's
critical paths on seeds 3 and 4 were not traced. The release steps were run
one by one on the commits named in the README, not as `make release`.
