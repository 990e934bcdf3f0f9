# Point gate FPGA prototype

This is the FPGA prototype of a lidar receiver ASIC's interference-rejection
point gate, on one LFE5U-85F-8BG381. Four heads send their returns over LVDS
links, eight gate lanes keep or reject each return by its code, the firing
schedule of the other channels and heads, and a vote over the history of its
pixel and that pixel's neighbors. The history lives in one external
1M x 36 NoBL SRAM. Accepted points leave as UDP datagrams on an RGMII port.

The gate RTL under `rtl/` is SystemVerilog in the form an ASIC flow takes it:
memory macros, clock gate and divider cells, and no FPGA primitive. The FPGA
layer under `fpga/` maps the macros onto block RAM or the external SRAM, the
cells onto clock enables, and holds the PLLs, I/O cells, top level and pin
constraints.

## Test command

```
make test
```

`.ci/run` installs what it needs and runs this command. It lints the RTL,
runs the unit tests, the bit-exact model's tests and the short top-level
testbench, synthesizes the whole design, places, routes and packs it, and
checks that the planted faults are caught. The synthesis and route of the
CI image start at once in a make of their own, and the other checks
(`make checks`) run beside them. The CI image is routed with the release
options on seed 1, and its timing is printed and not judged there. The
release routes of `make pnr-seeds` judge every clock.

## Other targets

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of every unit |
| `make model` | the three Murphi protocol models (outside CI) |
| `make synth` | whole-design synthesis (`synth_ecp5 -nowidelut`) of the release image, every unit included; `SYNTH_DEFINES=-DPG_IMAGE_COMMANDS_OFF` or `-DPG_IMAGE_TRACE_OFF` leaves the command path or trace capture out |
| `make utilization` | LUT4 equivalents, flip-flops and EBR per unit against the specification's estimates |
| `make pnr SEED=n` | full place and route on one seed, with the block RAM floorplan of `scripts/ebr_plan.py` and the timing and crossing checks |
| `make pnr-seeds` | the four release seeds side by side, judged as the requirements ask |
| `make pack` | bitstream |
| `make ooc UNIT=lane` | one unit alone, out of context, a third above its clock |
| `make sram-ooc-region` | the SRAM wrapper alone with its SRAM domain in the placement box of `scripts/floorplan.py` |
| `make rates-full` | accept and reject rates of the full-length scenes (model) |
| `make tb-test TEST=name` | one top-level testbench test (`make tb-list` lists them) |
| `make coverage` | the whole test list with line coverage, failing below 90% |
| `make tb-all` | the whole top-level test list, CI set and longer tests |
| `make unit-rx`, `make unit-trace`, `make unit-counters` | unit testbenches of the receive path, trace capture and the counter bank, with their `plant-` targets |
| `make tb-full` | the five full-length scenes at 9.2 M returns/s (about 2.5 hours) |
| `make xcheck-top` | the four-state run of the whole design in Icarus |
| `make netlist-smoke` | the smoke test on the synthesized netlist of the release image (`reset_values` and `cmd_clean`) |
| `make release` | every full-size result from committed files (outside CI) |

## Documents

| Page | Content |
|---|---|
| `doc/formats.rst` | every format at bit level |
| `doc/gate.rst` | the gate algorithm |
| `doc/head_receiver.rst` | capture, word checks, loss and rejoin |
| `doc/registers.rst` | register map and commit handshake |
| `doc/interface.rst` | what is seen at the ports and where requests meet |
| `doc/units.rst` | unit boundaries and ports |
| `doc/clocks_resets.rst` | domains, PLLs, resets |
| `doc/pins.rst` | pin and bank plan, block RAM floorplan |
| `doc/io_timing.rst`, `doc/sram.rst` | I/O timing budgets |
| `doc/bridge.rst`, `doc/lane.rst`, `doc/packer.rst` | unit guides |
| `doc/receive.rst` | receive path, command ring, decoder, ARP, register arbiter and MDIO |
| `doc/trace.rst` | trace capture |
| `doc/model.rst`, `doc/scenes.rst` | bit-exact model and scenes |
| `doc/verification.rst` | testbench and test list |
| `doc/design_review.rst` | review findings, fixes and covering tests |

## Status

Every figure below names the run record in `runs/` or the page that holds
it, and each record names its commit.

### Specified and modeled

The specification is the set of pages above. It fixes every format at bit
level, the gate algorithm, the head receiver rules, the receive path and
command decoder, trace capture, the registers, the clocks and resets, the
crossing list, the pin plan, the I/O budgets and the rates. The design
review table (`doc/design_review.rst`) has 48 rows: the 15 findings of the
plan's review, 5 cases from a second reading, 7 faults that the protocol
models found, 2 that the top-level testbench found (DR-28, DR-29), and 7
from the budgets, the release routes and the long runs (DR-30 to DR-36), 2 from the routes of the image with the command path (DR-37, DR-38), 2 from the routes of the whole image (DR-39, DR-40) 5 from a review of this round's area changes (DR-41 to DR-45) and 3 on the command decoder (DR-50 to DR-52).

| Item | State | Record |
|---|---|---|
| Murphi models of the history crossing (now one shared request stream), the lane pipeline and the SRAM reset command | pass, each planted protocol bug caught, the new hazard-mark plant included. The lane pipeline model reads a visit's neighbors again for its return (3,986,276 states) | `runs/model_check.md`, `runs/lane_reread_760650d.md`, `doc/protocol_models.rst` |
| Bit-exact C++ model | 68 unit tests written from the specification pass in CI | `make model-test` |
| Full-length rates (one rotation, 9.2 M returns/s) | 99.93% accepted on a clean static scene, 4.60 M points/s | `runs/rates_full.md` |

### Built and tested

The main path is built at full size: four head receivers, the bridge and
distributor, eight gate lanes, the SRAM wrapper with its NoBL controller,
the point packer, UDP/IPv4 transmit and the RGMII MAC, the register block,
the PLLs, the I/O cells and every pin. The control side is built too: RGMII
receive with its MAC and frame checks, the four-slot command ring, the
command decoder with every opcode, ARP replies, the register bus arbiter
and the MDIO master (`doc/receive.rst`). Trace capture is built, wired
into the gate and tested alone and in the top-level testbench
(`doc/trace.rst`).

The top-level testbench drives the pins in Verilator against the bit-exact
model and reaches the registers by command: an RGMII PHY model sends UDP
commands and ARP requests into the receive path, every response is checked
against its command, and an MDIO PHY model checks the management frames
and MDC timing. The CI set has 47 tests. Besides the scenes, link errors,
drifting clocks, stalls, head loss and rejoin and the protocol model cases,
it covers every register by command, refused commands, a bad frame for
each receive check, sequence numbers, ARP, MDIO, a command flood past the
four-slot window while points flow (DR-10), commits to lost heads (DR-17),
resets of core, rx and tx by RESET command with an access in the first
cycle after each, and trace captures read by TRACE_READ: one pixel
triggered by its rejected return against the model, and the depths,
triggers, arm, stop and status. Four longer trace tests (a full buffer,
loss at the full rate, a read-out while points flow, SRAM and core resets)
are in the whole list. The CI set passed 47 of 47 in the CI trial of 9c93378
(`runs/ci_trial_9c93378.md`).

| Run | Result | Record |
|---|---|---|
| Whole test list and line coverage (`make coverage`, 63 tests) | 62 of 63 pass at 6e122fe (the design of the release routes), 3,294 of 3,317 lines covered (99.3%, bar 90%), the receive path's 673 of 676. `pm_dr27_reset_window`, which failed at 8825e42 and at 9213257, passes since its testbench fault was fixed (`runs/reset_window_write_lost.md`). It failed again at 808dedf, on a lane write that the testbench took out of the model twice, and passes since that fix (`runs/reset_window_808dedf.md`). `trace_depth_full` failed there on one token lost to the mark of a trigger write, which the trace page allows, and passes since the test predicts that loss (`runs/trace_depth_full_f97fbf7.md`, DR-46) | `runs/coverage_6e122fe.md`, `runs/coverage_8825e42.md` |
| Full-length runs (`make tb-full`), two rotations of 1,800 bins, five scenes | all pass at 8825e42 and again at b7aab62, the design of the release routes, with the same figures: 9.2155 M returns/s, 4.60 M points/s, 18.43 M SRAM accesses/s, about 37,722 datagrams/s and 465 Mb/s, longest point latency 255.9 to 264.1 us | `runs/full_length_8825e42.md` |
| Crosstalk scene traced (`make tb-full` with a token recording) | the three points fewer than the ideal-front-end model are one SHOT pair at a window edge (DR-35) | `runs/full_length_crosstalk_cf9310e.md` |
| Lane recovery (`clear_recovery`, `stall_recovery`) | no SHOT refused through the 7.9 ms clear at the full rate; after a 300 us stall the lanes catch up in 175.6 us with the front stage's two compares a row and 167.6 us with the back stage cut alone (168 us before) | `runs/clear_recovery_1463b72.md`, `doc/lane.rst` |
| Four-state run in Icarus (`make xcheck-top`) | passes on the whole design with the command path and trace capture at 1b96dbb: 569,961 checks with no unknown control output after reset and no write cycle with both sides on the data pins. This default run ends in the history clear (36,648 of 1,048,576 words), so it holds no history read; the longer run through the clear was last made at a3bc0e9. The Icarus copy's equivalence check now maps memories to flops, since trace capture's head events hold one | `runs/xcheck_top_a3bc0e9.md`, `doc/verification.rst` |
| Smoke test on the synthesized netlist (`make netlist-smoke`) | passes on the release netlist of d789d68 and on that of 8d73535: `reset_values` (384 points, 504 pixel writes) and `cmd_clean`, which commits the seeds and reads the counters by command (1,462 points, 2,048 pixel writes, head and lane counters equal to the words sent and to the model), both matched to the model. Only these two tests run on the netlist, and the front-end checks judge the RTL's recorded tokens | `runs/netlist_smoke_d789d68.md`, `runs/netlist_smoke_8d73535.md` |

| Unit test | Result | Where |
|---|---|---|
| Receive path, command ring, decoder and arbiter, MDIO (`make unit-rx`, `make plant-rx`) | every check passes except two listed ones, written against an earlier version of the page (commit three rx cycles after the last FCS byte, and the window after an rx reset while the decoder holds a slot), the checks of the early last-byte flag, the counter fold's select and the served counter number included; every planted fault caught | `tests/unit/rx/known_failures.txt`, `doc/verification.rst` |
| Register block and counter reads (`make unit-regs`, `make unit-head`, `make unit-rx`, `make plant-front`) | pass, with a stopped head's counters read back frozen, a stale answer across a core reset asked again at once and answered with the current count, a head or rx reset during a read of counter 0 under tag 0 never taken as the answer, give-ups before any answer reading zero from a memory that starts random, COUNTER_READ_STATUS, and the 2, 3 and 34 cycle answer delays; every planted fault caught (15) | `runs/area_counters_regs.md`, `doc/registers.rst` |
| Point packer (`make unit-packer`, `make plant-packer`) | pass with each lane's point taken into a register of its own; every planted fault caught | `doc/packer.rst` |
| Trace capture (`make unit-trace`, `make plant-trace`) | 11 of 11 tests pass against a reference model written from the page, 30 of 30 planted faults caught | `doc/verification.rst` |
| Lane counter bank (`make unit-counters`) | passes, 3 planted faults caught | `doc/lane.rst` |
| SRAM wrapper (`make sram-test`, `sram-faults`, `sram-xcheck`) | bus 89.0% busy while requests wait (bar 80%), 91.2% with lane 0 alone, no cycle with both sides on the data pins, the registered enable copies of the staging register and the read gather checked every cycle, 10 of 10 faults caught; `sram-xcheck` passes, 0 cycles with both sides on the data pins | `runs/ooc_sram.md`, `doc/sram.rst` |
| Crossing cell (`make unit-cdc`) | every clock ratio passes, the earlier listed failure included (DR-34) | `doc/crossings.rst` |

| Unit | Timed alone | Target | Record |
|---|---|---|---|
| Gate lane | 100.2 MHz at 1463b72, before the counter bank, the block RAM line buffer and the front and back stage cuts; not timed alone since | 67 MHz | `runs/ooc_lane.md` |
| Bridge and distributor | 74.2 MHz | 67 MHz | `runs/ooc_front.md` |
| Head receiver | 127.5 MHz | 100 MHz | `runs/ooc_front.md` |
| Packer, core and tx | 101.6 and 188.9 MHz or more | 67 and 167 MHz | `runs/ooc_packer.md` |
| SRAM wrapper, SRAM and core | 201.8 and 178.8 MHz (230.7 and 204.0 in its placement box) | 178 and 67 MHz | `runs/ooc_sram.md` |
| Receive path, rx | 175.07 to 183.96 MHz on four seeds | 167 MHz | `runs/ooc_rx.md` |
| Command ring, rx and core | 384.9 and 352.6 MHz or more | 167 and 67 MHz | `runs/ooc_rx.md` |
| Trace capture, core | 84.46 and 87.94 MHz on two seeds, with the pre-trigger limit loaded at the depth write (DR-53) | 67 MHz | `runs/ooc_trace.md` |

Faults of the main path fixed since 4f9594d, each with its row in the review
table: one idle SRAM cycle at every read-write turnaround, so the FPGA and
the SRAM never drive the data pins together (DR-30, budget 5.85 and
5.62 ns free); the SRAM I/O control registers set by the SRAM reset without
a clock edge (DR-31); every port's accesses in reset checked on its own
clock in the testbench (DR-32); the lanes' requests taken round robin in
the core domain into one request stream, so the SRAM domain holds 79 LUT
RAM cells and 744 flops instead of 400 and 1,739 (DR-33); the registered
read of the crossing cell at every clock ratio (DR-34); the three missing
points of the full-length crosstalk scene traced to a SHOT pair 100.4 core
cycles apart against a 100-cycle window, where the design follows its
specification (DR-35, `runs/full_length_crosstalk_cf9310e.md`); and a lane
that fell behind its schedule store, which now catches up in 168 us after a
300 us stall instead of never (DR-36, `runs/clear_recovery_1463b72.md`).

The whole image, with the command path and trace capture, routes since the
changes of review rows DR-39 and DR-40: a block RAM floorplan that keeps the
lanes' back stages at the edges of the device (`scripts/ebr_plan.py`,
`doc/pins.rst`), area cuts in the lanes' front and back stages, the
register block, the counter crossings and trace capture, registered copies
of the SRAM wrapper's wide enables, a point register per lane in the packer
and an earlier last-byte flag in the receive filter
(`runs/floorplan_846ecbb.md`).

### Full device

The release routes of the whole image, command path and trace capture
included, on the netlist of d789d68 with the block RAM floorplan of 18af035
(`runs/release_18af035.md`):

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 52.92 | 54.05 | **48.40** | **49.98** |
| sram_clk | 133.33 | 160.59 | 176.46 | 190.19 | 195.20 |
| tx_clk | 125 | 139.55 | 164.77 | 170.56 | 152.11 |
| rgmii_rxc | 125 | 130.86 | 125.44 | 125.27 | 128.70 |
| head_clk[0] to [3] | 75 | 106.03 to 130.98 | 107.09 to 119.35 | 103.91 to 121.70 | 117.86 to 127.65 |

Seeds 1 and 2 meet every clock with no hold violation, so the committed
seed and one other meet the release rule. Seeds 3 and 4 miss the core clock
by 0.66 and 0.01 ns. The crossing check passes on 14 pairs of domains on
every seed, the rx pair included (rx to core 6.12 to 7.37 ns against
8.00 ns). The image takes 51,790 logic cells (61.9% of the device), 33,167
flip-flops, 145 EBR and 100 I/O. Each seed routed in under ten minutes.
The release records before this one hold the image without the command
path (`runs/release_6994586.md` and earlier).

Per unit, from `make utilization` on the synthesized release image of
d789d68:

| Unit | LUT4 equivalents | Estimate (LUTs) | Flip-flops | EBR | Estimate (RAMs) |
|---|---|---|---|---|---|
| Head receiver (4) | 4,850 | 4,800 | 3,319 | 0 | 8 |
| Speed bridge and lane distributor | 3,897 | 2,500 | 3,381 | 14 | 16 |
| Gate lane (8) | 25,559 | 28,800 | 15,543 | 96 | 48 |
| SRAM wrapper | 2,441 | 3,000 | 2,904 | 0 | 8 |
| Point packer, UDP/IPv4 transmit, RGMII MAC | 4,522 | 3,000 | 3,427 | 6 | 8 |
| Receive path, command decoder, register bus | 2,428 | 2,800 | 1,917 | 2 | 4 |
| Trace capture | 2,972 | 2,500 | 2,546 | 23 | 24 |
| Clocks, resets, gate and divider wrappers | 264 | 1,400 | 160 | 0 | 0 |
| pg_gate and pg_top glue (cells named after nets of those modules) | 117 | | 100 | 4 | |
| Total | 47,050 | 48,800 | 33,297 | 145 | 116 |

The estimate is neither padded nor cut to. The script gives each cell to the
unit whose net it is named after, so cells on the boundary between two units
can move between their rows from one synthesis to the next, and the total is
the firmer figure. The whole image is now below the estimate's 48,800 LUTs.
The lanes take 96 EBR against 48, because their queues, line buffers and
1,024-word schedule stores are in block RAM, and the image uses 145 of the
208 EBR against the estimate's 116.

The CI image is the release image, routed with the release options and the
block RAM floorplan on seed 1; its timing is printed and judged only by the
release routes. CI passed on a fresh clone of 9c93378 with an empty `HOME`
in 13.8 minutes (`runs/ci_trial_9c93378.md`), and
`runs/img/placement_ci_image.png` is the placement of that route, which
equals seed 1 of the release routes. Earlier trials are in
`runs/ci_trial_92540f5.md` and the records before it.

`make release` runs every full-size step from committed files and fails at
the end if any step failed. It has not been run as one command. Each step
has been run on its own, at the commits given above.

### Open

| Item | Cause or state |
|---|---|
| Release timing check | met on seeds 1 and 2 at 18af035; seeds 3 and 4 miss the core clock by 0.66 and 0.01 ns, paths not traced, and the core clock has 5 to 8% of margin on the seeds that meet it (`runs/release_18af035.md`) |
| Netlist smoke test | passes on the release netlist (`runs/netlist_smoke_d789d68.md`), but only `reset_values` and `cmd_clean` run on the netlist, and the front-end checks judge the RTL's recorded tokens |
| Trace capture tests | the six top-level trace tests (`doc/verification.rst`) leave out the head receivers' error events, filter changes during a capture and a core reset in mid-traffic. The trace page's statement of when a written pixel bound reaches the SRAM event filter (DR-45) has no test |
| Counter reads | the three faults of DR-47 to DR-49 are fixed and unit tested, but no top-level test yet covers a receiver reset during a read, a stale answer or COUNTER_READ_STATUS. The 7 to 11 and 5 to 9 cycles of a read asked again are derived from the 8 to 12 and 6 to 10 of a plain read, with the register block and a real receiver never run together in a unit testbench (`doc/registers.rst`). The change adds 57 LUT4 equivalents and 49 flip-flops to the synthesized release image (47,107 and 33,346 against 47,050 and 33,297 at e67f01d, `make utilization`), which has not been placed and routed since. The receivers' value registers now have no reset; `make xcheck-top` passes on this design (569,961 checks, no unknown output), but that run reads no counter |
| Head receiver test at its default seed | `tb_head_rx` with no arguments (8 bins, seed 1) fails 766 word checks after its head reset step, at e67f01d as well; cause not traced. `make unit-head` runs seeds 8 and 100, which pass, and `make plant-front` now runs the head test with seed 8, since before it counted any head plant as caught by that failure |
| Lane tests | the two rules of the back stage that had no failing test now fail lane harness runs 20 and 21 when taken out (`make plant-lane`). Run 21 keeps the memory over a history port outage, which the SRAM wrapper would clear. The top-level test `pm_stale_halo` also fails without the emptying of the own line buffer entries at a rejoin (plant `rejoin_keeps_entries`). With the clear, a pixel read never holds a candidate of the current rotation, so the rule that keeps one out of the own sources cannot act in the design (`doc/lane.rst`). The lane pipeline model now reads the neighbors again for each return (`doc/protocol_models.rst`) |
| Receive path page against its first tests | two unit checks of `tests/unit/rx` were written against an earlier version of the page and stay listed (see above) |
| Resent commands, tx reset race, take at an rx reset | fixed (DR-50 to DR-52) and tested in `make unit-rx` only. The top-level test `cmd_sequence` still expects a repeated number to run again and is listed in `tb/known_failures.txt` until it is rewritten from the receive path page. The resend rule is not model-checked. `make synth` of the resend table gives 47,498 LUT4 equivalents, 33,701 flip-flops and 149 EBR in the whole image, against 47,050, 33,297 and 145 in the record of d789d68 (a different base, so the difference is approximate); the receive path row of `make utilization` reads 3,664 LUT4 equivalents and 6 EBR, above its estimates of 2,800 LUTs and 4 RAMs. The image has not been placed and routed with it, so its effect on the core clock's 5 to 8% margin is unknown |
| Line coverage | Verilator places a coverage point on only part of the source lines, so continuous assignments without a conditional operator are not measured, and a line counts as covered when any lane ran it (`runs/coverage_c35b46d.md`) |
| Later change (per-head interferer count) | not started |
| Area | 47,050 LUT4 equivalents in the release image at d789d68, with every unit, against the estimate of 48,800 LUTs; 145 EBR against 116, the lanes 96 against 48 (see Full device). The estimate is neither padded nor cut to |
| Placement of the SRAM bus | on the top side, because the bottom side bonds 13 pins against the 59 needed (`doc/pins.rst`) |
| Heads per bank | both heads of a side share one bank, because each side's two clock dividers take edge clocks 0 and 1 of one bank (`runs/flow_head_edge_clocks.md`) |
| CI time | 13.8 minutes on a fresh clone of 9c93378 (`runs/ci_trial_9c93378.md`), within the twenty minutes aimed at |
