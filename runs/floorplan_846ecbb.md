# Whole image: block RAM floorplan and area, 9213257 to 846ecbb

The image with the command path and trace capture did not route at 9213257
(`runs/image_route_6994586.md`). This record covers the routes that led to
the block RAM floorplan of `scripts/ebr_plan.py` and to the area cuts of the
lanes, the register block, the counter crossings and trace capture. Every
route used the release options (`--placer static --router router2`) with
`--router2-heatmap`, on a netlist of `make synth SYNTH_DEFINES=` at the
commit given. Logic cells are nextpnr's TRELLIS_COMB. An overuse figure is
router2's count of overused wires at the iteration given; "stopped" means
the run was ended by hand once the count rose for many iterations.

## Cause

The placement of 9213257 (seed 1, written with `--no-route`) showed each
lane's ten block RAMs scattered over the device. Lanes 6 and 7 spread from
x = 10 to 119, row 46 held 52 of its 52 block RAMs (the lanes' input and
stage queues and the 22 block RAMs of the trace buffer, spread from x = 17
to 120), and a wire-density estimate from that placement put its peak on
the lanes' queue buses and the trace inputs in row 46. Router2's heatmap
agreed. Fixing the block RAMs by a floorplan brought the overuse down at
once, and the rest of the work moved the remaining hot spot, which sat
wherever the lanes' back stages met the SRAM wrapper's core side.

| Netlist | Design | Logic cells | Floorplan | Result |
|---|---|---|---|---|
| 9213257 | as landed | 68,604 (82%) | none | 13,338 (13) and 19,182 (10) on seeds 1, 3, stopped |
| 9213257 | | | quadrants, one lane per quarter of a row | 7,703 (14), then 18,621 (26), stopped |
| 9213257 | | | lanes in rows 22 and 46, the rest below | 10,679 (12), stopped |
| 9213257 | | | one vertical strip per lane (back stage row 22, front row 46) | least 326 (36) and 308 (41), then rising, stopped; hot spot x = 56 to 80, y = 8 to 32, below the SRAM pins |
| 6b5a94c | read data from one register per lane pair | 64,133 LUT4 eq | strips | 946 (30), rising; strips one row lower 403 (25), then rising |
| 6b5a94c | as above, without trace capture | | strips | routed, 939 s; sram_clk 127.32 MHz (staging enables), rgmii_rxc 110.99 MHz |
| 6b5a94c | as above, without trace capture | | strips one row lower | routed, 947 s; sram_clk 151.84, rgmii_rxc 121.11 MHz |
| 6b5a94c | as above, with `scripts/floorplan.py` | | strips | strict legalisation unfinished after 20 minutes on seeds 1, 2, stopped |
| 164b746 | front stage cut, staging enable copies | | strips, schedule store in row 46 | seed 2 routed, 1,104 s; core 50.68, sram_clk 119.39 MHz (gather enables), rgmii_rxc 122.65 MHz; seed 1 2,112 (69), stopped |
| d4a5598 | back stage cut too | 54,737 (65%) | strips | 650 at 20 to 25, then 1,000 to 4,000, seeds 1 to 4, stopped |
| d4a5598 | | | back stages in row 46, schedule stores in row 22 | 2,987 and 2,723 (48, 50), stopped; hot spot x = 32 to 64, y = 40 to 63 |
| 8825e42 | register, counter and trace cuts too | 51,760 (61%) | none | 5,130 (12) to 7,020 (24), stopped |
| 8825e42 | | | strips | least 327 (36), then rising; hot spot x = 40 to 72, y = 0 to 40 |
| 8825e42 | | | middle lanes' back stages in row 46 | 1,191 and 1,953 (60), stopped; hot spot x = 40 to 64, y = 32 to 55 |
| 8825e42 | | | back stages at the left and right edges (the floorplan now committed) | routed on seeds 1 and 2 in 661 and 690 s; core 50.29 and 50.69, sram_clk 169.84 and 183.39, rgmii_rxc 114.76 and 109.13 MHz |
| 8825e42 | without the command path | | strips | routed, 465 s, every clock met |

In every layout that failed, the hot spot lay where some lanes' back stages
and the SRAM wrapper's core side met. The back stages are the widest part
of a lane (history request and read data, 307 wires, the halo link and the
line buffer ports), and the wrapper gathers all eight of them. With the
back stages at the edges the wrapper's core side sits alone in the middle,
and each lane's buses reach it from the side.

## Fixes in the design

The clock misses of the routed trials each had one cause, and each was
fixed in the RTL with a testbench check that is seen failing on a planted
copy:

| Clock | Path | Fix |
|---|---|---|
| sram_clk | the staging window, one LUT, drove 166 clock enables over 23 columns | four registered copies of the next cycle's window (8e6a878) |
| sram_clk | the read gather's OR of the eight lane bits drove 147 enables over 38 columns | four registered copies of the controller's read-word valid (86c4e3a) |
| rgmii_rxc | the ring write mux behind an 11-bit compare of the byte position | last-byte flag formed a cycle early (d801cfb) |
| rgmii_rxc | the counter fold's 7:1 pending select in front of the 32-bit adder | select taken a cycle early (846ecbb) |

The area cuts (front stage, back stage and history port, register block and
counter crossings, trace capture) are recorded in
`runs/lane_back_546bade.md`, `runs/area_counters_regs.md`,
`runs/ooc_trace.md` and the lane page. They took the whole image from
64,133 to 47,024 LUT4 equivalents at 8825e42 (`make utilization`).

## Not checked

The wire-density estimate was read on two placements only (9213257 and
d4a5598). The runs were not repeated on other seeds except where the table
says so, and the routes of the trial layouts were stopped before their end,
so no timing exists for them. The release routes of the committed floorplan
are in their own record.
