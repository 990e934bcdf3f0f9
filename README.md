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
| `make tb-all` | the whole top-level test list, CI set and longer tests |
| `make tb-full` | the five full-length scenes at 9.2 M returns/s (about 2.5 hours) |
| `make xcheck-top` | the four-state run of the whole design in Icarus |
| `make netlist-smoke` | the smoke test on the synthesized netlist |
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
| `doc/receive.rst` | receive path and command decoder (specified, not built) |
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
rates. The design review table has 32 rows: the 15 findings of the plan's
review, 5 cases from a second reading, 7 faults that the protocol models
found, two that the top-level testbench found (DR-28 and DR-29), one from a
unit test (DR-30) and two from the full-length and long runs (DR-31 and
DR-32).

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
pins in Verilator against the bit-exact model. Its CI set has 37 tests:
clean and interfering scenes, link errors, drifting clocks, stalls, resets
of each domain alone, head loss and rejoin, a live commit (DR-9), repaired
ROTATION words, two heads committing together, the network registers, head
word errors and one test for each case of the protocol models. All 37
passed in the CI trial of commit 5718a13 (`runs/ci_image_c457668.md`).
`make tb-plants` plants the protocol models' faults in copies of the design
and each is caught (`doc/verification.rst`).

| Run | Result | Record |
|---|---|---|
| Whole test list (`make tb-all`, 48 tests) | 48 of 48 pass on the design of 1463b72, with `clear_recovery` and `stall_recovery` | `runs/clear_recovery_1463b72.md` (46 of 46 at 4f9594d in `runs/coverage_4f9594d.md`) |
| Line coverage (`make coverage`) | 1,949 of 1,998 lines, 97.5% (bar 90%) on the design of 4f9594d | `runs/coverage_4f9594d.md` |
| Full-length runs (`make tb-full`), two rotations of 1,800 bins | 9.2155 M returns/s, 4.60 M points/s, 18.43 M SRAM accesses/s, about 37,720 datagrams/s and 464 Mb/s, longest point latency 256 to 264 us; all five scenes pass | `runs/full_length_8937669.md`, `runs/full_length_7eb6dc1.md` |
| Four-state run in Icarus (`make xcheck-top`) | no unknown control output after reset through 300 us, and through the history clear and a first frame in two 8.3 to 8.4 ms runs; the register port run passes again at 1463b72 | `runs/xcheck_top_a3bc0e9.md`, `runs/clear_recovery_1463b72.md` |
| Smoke test on the synthesized netlist (`make netlist-smoke`) | `reset_values` passes, 384 of 384 points and 504 of 504 pixel writes | `runs/netlist_smoke_534dc1e.md` |

The design review table (`doc/design_review.rst`) has 32 rows. DR-29 was
found by the top-level test `lost_rotation_commit`: a SHOT right behind a
committing ROTATION read the old seed. It is fixed at aeeb68c and the test
is in the CI set. DR-30 to DR-32 are the registered read of
`pg_async_fifo`, which now releases a slot one read edge after its read so
that the bubble shows the word just read at any clock ratio, the three
points of the full-length crosstalk scene, traced to a pair of SHOTs at a
window edge, and a lane that could not catch up once it had fallen behind
its schedule store, now fixed (`runs/clear_recovery_1463b72.md`).

| Unit | Timed alone | Target | Record |
|---|---|---|---|
| Gate lane | 100.2 MHz (seed 1 of 1463b72) | 67 MHz | `runs/ooc_lane.md`, `runs/clear_recovery_1463b72.md` |
| Bridge and distributor | 74.2 MHz | 67 MHz | `runs/ooc_front.md` |
| Head receiver | 127.5 MHz | 100 MHz | `runs/ooc_front.md` |
| Packer, core and tx | 101.6 and 188.9 MHz or more | 67 and 167 MHz | `runs/ooc_packer.md` |
| SRAM wrapper, SRAM and core | 184.9 and 158.6 MHz (seed 1 of b05656a, 205.6 and 170.4 MHz before it) | 178 and 67 MHz | `runs/ooc_sram.md` |

### Full device

The release routes of commit 4f9594d (`runs/release_4f9594d.md`):

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 59.26 | 58.39 | not routed | 60.83 |
| sram_clk | 133.33 | **127.96** | 140.51 | not routed | 137.19 |
| tx_clk | 125 | 140.23 | 160.28 | not routed | 171.73 |
| head_clk[0] to [3] | 75 | 101.10 to 116.33 | 101.05 to 111.82 | not routed | 102.27 to 115.67 |
| rgmii_rxc | 125 | no logic | no logic | no logic | no logic |

Seeds 2 and 4 meet every clock that has logic, with no hold violation.
Seed 1, the committed seed, misses the SRAM clock by 0.32 ns on the
round-robin pick into a grant copy. Router2 did not converge on seed 3 and
was stopped. Commit 4f9594d put a three-word ring after each lane input
queue's RAM, which removed the core clock's worst path of aeeb68c, where
seed 1 had reached 47.04 MHz (`runs/release_aeeb68c.md`). Every routed seed
now meets the core clock with 2.9 to 3.6 ns to spare.

The image of 4f9594d uses 61,702 logic cells (74% of the device), 29,809
flip-flops, 57 EBR, 100 I/O, both PLLs and all four clock dividers. The
crossing check passes on all 12 pairs of domains on the CI image. Earlier
routes are recorded in `runs/release_84c5e27.md`, where every clock with
logic met on all four seeds, `runs/release_e63b382.md` and
`runs/release_aeeb68c.md`.

The CI image is placed for wire length alone (`--no-tmdriv`), so its timing
is printed and not judged. An earlier CI run of commit c35b46d failed
because its timing-driven route was still running at its 90-minute
time-out (`runs/ci_image_c457668.md`). CI passed on fresh clones of
01ccc6e, c457668, 5718a13 and 9a22fca in 35.2, 26.9, 11.5 and 12.5
minutes, the last two on a less loaded machine (same record).

`make release` runs every full-size step from committed files (the
protocol models, the rates, the out-of-context runs, the four seeds, the
bitstream, the whole test list, coverage, the four-state run, the netlist
smoke test and the full-length runs) and fails at the end if any step
failed. It has not been run as one command. Each step has been run on its
own, at the commits given above.

### Open

| Item | Cause or state |
|---|---|
| Release timing check | `make pnr-seeds` fails on every seed, because no logic is clocked by `rgmii_rxc` until the receive path lands, so nextpnr reports no figure for it. At 4f9594d seed 1 also misses the SRAM clock (127.96 MHz) and seed 3 does not route (`runs/release_4f9594d.md`) |
| SRAM clock margin | the round-robin pick into the grant copies has missed on one seed in four on each of the last three commits (e63b382, aeeb68c, 4f9594d). The wrapper alone lost 3.5 to 20.8 MHz of its SRAM clock on three seeds with the FIFO change of b05656a, and the whole design of 1463b72 reached 122.06 and 96.01 MHz on seeds 1 and 2 (127.96 and 140.51 at 4f9594d), on a queue pop and on the lane reset's release, neither through the changed logic. The cause is not found, seeds 3 and 4 were not routed, and the change has to be counted as a possible cause (`runs/ooc_sram.md`). Three changes have been tried: registered address copies with the arbiter muxing straight from them and per-group grant copies, which closed it at 84c5e27, and moving the pick ahead of the eligibility registers, which made it worse (114.8 to 118.1 MHz, `runs/ooc_sram.md`) |
| Router convergence | router2 diverged on seed 3 of 4f9594d after coming down to 5 overused wires; not understood |
| Receive path, command decoder, ARP, MDIO master | not built, so command datagrams, the outstanding-command window (DR-10) and the rx reset test are not covered, and the response assembly's 26 of 62 lines are the only ones of `pg_packer_response` that run |
| Trace capture | not built |
| Register bus in the synthesized image | tied idle until the command path lands, so synthesis can fold register values and the utilization and timing are optimistic. For the same reason the netlist smoke test can run only `reset_values` |
| Line coverage | Verilator places a coverage point on 1,995 of the 6,886 source lines, so continuous assignments without a conditional operator are not measured, and a line counts as covered when any lane ran it (`runs/coverage_c35b46d.md`). |
| Lanes after a stall beyond the schedule store | a lane whose shots' windows have left its store (a back-stage stall over 222 us at the full rate) now catches up, but it counts an overrun for each such shot and decides it without the lost interferers, so those decisions are not compared with the model (DR-32, `runs/clear_recovery_1463b72.md`). In the four-state register port run, whose heads send 4.3 times the specification's shot rate, the lanes now refuse no SHOT after the clear but count an overrun on almost every shot, as that rate is outside their sizing |
| Ideal front end at a window edge | the model behind the ideal front end stamps at arrival and the bridge at the take, so a pair of SHOTs within a few cycles of a window edge can fall either way; in the full-length crosstalk scene one such pair gives three points fewer than `pg_rates`, while the model on the observed stream matches the design (DR-31, `runs/full_length_crosstalk_cf9310e.md`) |
| Later change (per-head interferer count) | not started |
| SRAM bus turnaround | the budget shows up to 1.88 ns of driver overlap at a read-write switch, found by reasoning, and 1.875 ns was seen in the four-state run |
| SRAM reset at a command edge | the SRAM domain reset asserts asynchronously, so a write command that reaches its I/O register at the edge where the reset asserts can see the data enable delay, which takes no reset, sample the other value; found by reasoning, not tested |
| Testbench reset sampling | the testbench samples the SRAM domain's reset at core edges, so a command registered within one core cycle after the reset asserts is not counted as an access in reset (`doc/verification.rst`) |
| Area | 61,700 logic cells against the specification's estimate of 48,800 LUTs. The estimate is neither padded nor cut to |
| Placement of the SRAM bus | on the top side, because the bottom side bonds 13 pins against the 59 needed (`doc/pins.rst`) |
| Heads per bank | both heads of a side share one bank, because each side's two clock dividers take edge clocks 0 and 1 of one bank (`runs/flow_head_edge_clocks.md`) |
| CI time | 12.5 minutes on a fresh clone of 9a22fca, and 26.9 minutes on a loaded machine at c457668, against the twenty minutes aimed at, because the synthesis (8 to 10 minutes) and the route of the CI image (13 to 17 minutes) run one after the other |
