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
(`make checks`) run beside them. The CI image is placed for wire length
alone (`--no-tmdriv`), so its timing is printed and not judged. The release
routes of `make pnr-seeds` judge every clock.

## Other targets

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of every unit |
| `make model` | the three Murphi protocol models (outside CI) |
| `make synth` | whole-design synthesis (`synth_ecp5 -nowidelut`) |
| `make pnr SEED=n` | full place and route on one seed, with the timing check |
| `make pnr-seeds` | the four release seeds side by side, judged as the requirements ask |
| `make pack` | bitstream |
| `make ooc UNIT=lane` | one unit alone, out of context, a third above its clock |
| `make rates-full` | accept and reject rates of the full-length scenes (model) |
| `make tb-test TEST=name` | one top-level testbench test (`make tb-list` lists them) |
| `make coverage` | the whole test list with line coverage, failing below 90% |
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
| `doc/pins.rst` | pin and bank plan |
| `doc/io_timing.rst`, `doc/sram.rst` | I/O timing budgets |
| `doc/bridge.rst`, `doc/lane.rst`, `doc/packer.rst` | unit guides |
| `doc/model.rst`, `doc/scenes.rst` | bit-exact model and scenes |
| `doc/verification.rst` | testbench and test list |
| `doc/design_review.rst` | review findings, fixes and covering tests |

## Status

Every figure below names the run record in `runs/` that holds it, and each
record names its commit.

### Specified and modeled

The specification is the set of pages above. It fixes every format at bit
level, the gate algorithm, the head receiver rules, the registers, the
clocks and resets, the crossing list, the pin plan, the I/O budgets and the
rates. The design review table has 28 rows: the 15 findings of the plan's
review, 5 cases from a second reading, 7 faults that the protocol models
found and one fault that the top-level testbench found (DR-28).

| Item | State | Record |
|---|---|---|
| Murphi models of the history crossing, the lane pipeline and the SRAM reset command | pass, each planted protocol bug caught | `runs/model_check.md`, `doc/protocol_models.rst` |
| Bit-exact C++ model | 68 unit tests written from the specification pass in CI | `make model-test` |
| Full-length rates (one rotation, 9.2 M returns/s) | 99.93% accepted on a clean static scene, 4.60 M points/s | `runs/rates_full.md` |

### Built and tested

The main path is built at full size: four head receivers, the bridge and
distributor, eight gate lanes, the SRAM wrapper with its NoBL controller,
the point packer, UDP/IPv4 transmit and the RGMII MAC, the register block,
the PLLs, the I/O cells and every pin. The top-level testbench drives the
pins in Verilator against the bit-exact model. Its CI set has 31 tests and
passes all of them (`runs/ci_image_e63b382.md`): clean and interfering
scenes, link errors, drifting clocks, stalls, resets of each domain alone, head loss and
rejoin, and one test for each case of the protocol models. The whole list
(`make tb-all`, 39 tests with those outside CI: the SRAM resets, the
reset window and double reset cases, the long target gap and the resets of
heads 0, 2 and 3) passed 39 of 39 at commit 452ca4b
(`runs/tb_all_452ca4b.md`). `make tb-plants` plants the protocol models'
faults in copies of the design and each is caught (`doc/verification.rst`).

| Unit | Timed alone | Target | Record |
|---|---|---|---|
| Gate lane | 106.0 MHz | 67 MHz | `runs/ooc_lane.md` |
| Bridge and distributor | 74.2 MHz | 67 MHz | `runs/ooc_front.md` |
| Head receiver | 127.5 MHz | 100 MHz | `runs/ooc_front.md` |
| Packer, core and tx | 101.6 and 188.9 MHz or more | 67 and 167 MHz | `runs/ooc_packer.md` |
| SRAM wrapper, SRAM and core | 192.2 and 158.7 MHz | 178 and 67 MHz | `runs/ooc_sram.md` |

### Full device

The whole design of commit 84c5e27 met every clock that has logic on all
four release seeds, without placement regions and with no hold violation
(`runs/release_84c5e27.md`):

| Clock | Target (MHz) | Seeds 1 to 4 (MHz) |
|---|---|---|
| core_clk | 50 | 58.88 to 61.92 |
| sram_clk | 133.33 | 135.76 to 148.59 |
| tx_clk | 125 | 164.72 to 169.15 |
| head_clk[0] to [3] | 75 | 88.34 to 123.66 |
| rgmii_rxc | 125 | no logic yet |

At commit e63b382, with one tx flop more and two SRAM controller flops off
their reset, seeds 1 and 4 meet every clock that has logic, seed 2 misses
the core clock by 0.01 MHz (49.99) and seed 3 the SRAM clock (127.94 MHz),
on more congested placements (`runs/release_e63b382.md`). The requirement
of the committed seed and one other is met for every clock with logic,
with margins of 0.04 ns on the core clock and 0.03 ns on the SRAM clock on
seed 1.

The design uses 60,948 logic cells (72% of the device), 28,929
flip-flops, 57 EBR, 100 I/O, both PLLs and all four clock dividers. The crossing check passes
on all 12 pairs of domains on every seed of both commits, and seed 1 packs. Three changes
closed the SRAM and tx clocks, which the first CI image had missed at 115.0
and 112.6 MHz: the request queues read through registered address copies and
the arbiter muxes straight from them (`runs/ooc_sram.md`), and every unit
takes its own reset buffer flop, with the resets held high in the flops so
that no inverter sits in front of the clear pins (`runs/reset_tree.md`).

CI passed on fresh clones of commits 01ccc6e and c457668 in 35.2 and 26.9
minutes (`runs/ci_image_c457668.md`). An earlier CI run of commit c35b46d
failed because its timing-driven route of the CI image was still running at
its 90-minute time-out. The same route had taken about 25 minutes here, and
38.7 minutes on two cores, with the same result each time, so its run time
depends on the machine. The CI image has been placed for wire length alone
since then, which takes 13 to 17 minutes. The crossing check is still
judged on it.

`make coverage` runs the whole test list with Verilator line coverage. The
testbench covers 1,897 of the 1,995 counted lines of `rtl/` and `fpga/`
(95.1%, bar 90%) on the design of commit c35b46d
(`runs/coverage_c35b46d.md`). Of the 98 uncovered lines, 36 are the
response datagram assembly, which waits for the command path, and 46 are
reachable behaviour that no test drives yet (network registers, seed
read-back, a commit of a live head, repair of a lost ROTATION word).

### Open

| Item | Cause or state |
|---|---|
| Release timing check | `make pnr-seeds` fails on every seed, because no logic is clocked by `rgmii_rxc` until the receive path lands, so nextpnr reports no figure for it. Every other clock met on all four seeds at 84c5e27 and on seeds 1 and 4 at e63b382 |
| Receive path, command decoder, ARP, MDIO master | not built, so command datagrams, the outstanding-command window and the rx reset test are not covered |
| Trace capture | not built |
| Register bus in the synthesized image | tied idle until the command path lands, so synthesis can fold register values and the utilization and timing are optimistic |
| Timing margins | the core clock's worst path is a lane's input queue head across the lane's spread, and the SRAM clock's is the round-robin pick into the grant copies. One seed of four misses each at e63b382 (`runs/release_e63b382.md`). Moving the pick ahead of the eligibility registers made the SRAM clock worse (114.8 to 118.1 MHz), because the eligibility comes straight from the queues' LUT RAM (same record) |
| Registered read of `pg_async_fifo` | `make unit-cdc` lists one failure: the page says `rd_data` still shows the word just read in the bubble, which fails when three write periods are shorter than one read period. No user samples `rd_data` in the bubble, and the SRAM wrapper's clocks are inside the bound |
| Release runs | not run: the netlist smoke test, the four-state Icarus run of the whole design and the full-length Verilator runs |
| Line coverage | Verilator places a coverage point on 1,995 of the 6,886 source lines, so continuous assignments without a conditional operator are not measured, and a line counts as covered when any lane ran it (`runs/coverage_c35b46d.md`) |
| Later change (per-head interferer count) | not started |
| SRAM bus turnaround | the budget shows up to 1.88 ns of driver overlap at a read-write switch, found by reasoning |
| SRAM reset at a command edge | the SRAM domain reset asserts asynchronously, so a write command that reaches its I/O register at the edge where the reset asserts can see the data enable delay, which takes no reset, sample the other value; found by reasoning, not tested |
| Testbench reset sampling | the testbench samples the SRAM domain's reset at core edges, so a command registered within one core cycle after the reset asserts is not counted as an access in reset (`doc/verification.rst`) |
| Area | 60,900 logic cells against the specification's estimate of 48,800 LUTs. The estimate is neither padded nor cut to |
| Placement of the SRAM bus | on the top side, because the bottom side bonds 13 pins against the 59 needed (`doc/pins.rst`) |
| Heads per bank | both heads of a side share one bank, because each side's two clock dividers take edge clocks 0 and 1 of one bank (`runs/flow_head_edge_clocks.md`) |
| CI time | 26.9 minutes on a fresh clone of c457668 on a loaded machine (`runs/ci_image_c457668.md`), above the twenty minutes aimed at, because the synthesis (8 to 10 minutes) and the route of the CI image (13 to 17 minutes) run one after the other |
