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

## Tools

`scripts/tools.sh install` installs the Debian packages below and then checks
every tool. `.ci/run` calls it, and `make release` runs `scripts/tools.sh
check` before its first step, so a missing tool fails the release at once
with its name. The FPGA and simulation tools are not Debian packages in the
versions the flow needs (Yosys must have `read_slang` built in), so they must
already be on `PATH`.

| Tool | Source | Version used | Used by |
|---|---|---|---|
| make, gcc, g++, git, coreutils (`timeout`, `sha256sum`), time (`/usr/bin/time`), gawk | Debian packages | GNU Make 4.4.1, GCC 12.4 | every target |
| python3 | Debian package | 3.11 | reports, checks, planted faults (standard library only) |
| rumur | Debian package | 2025.02.02 | `make model` |
| yosys, yosys-config | on `PATH`, with `read_slang` | 0.69 | synthesis, units alone, clock page check |
| nextpnr-ecp5, ecppack, ecppll, Trellis database (`iodb.json` of the LFE5U-85F) | on `PATH`, database under `/usr/local/share/trellis` | nextpnr 0.11.1 | routes, pack, pin and clock checks |
| verilator, verilator_coverage | on `PATH` | 5.046 | lint, unit and top-level testbenches, coverage, netlist smoke |
| iverilog, vvp | on `PATH` | 13.0 | four-state runs |

## Other targets

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of every unit |
| `make model`, `make model-plant` | the Murphi protocol models and their planted protocol bugs (outside CI) |
| `make synth` | whole-design synthesis (`synth_ecp5 -nowidelut`) of the release image, every unit included; `SYNTH_DEFINES=-DPG_IMAGE_COMMANDS_OFF` or `-DPG_IMAGE_TRACE_OFF` leaves the command path or trace capture out |
| `make utilization` | LUT4 equivalents, flip-flops and EBR per unit against the specification's estimates, each flip-flop given to the unit of its source file and each LUT to the unit of the flip-flop or block RAM it drives |
| `make area-alone` | lane 2 and the packer, UDP and MAC synthesized alone the image's way, for growth against a base |
| `make pnr SEED=n` | full place and route on one seed, with the block RAM floorplan of `scripts/ebr_plan.py` and the timing and crossing checks |
| `make pnr-seeds` | the four release seeds side by side, judged as the requirements ask |
| `make pack` | bitstream |
| `make ooc UNIT=lane` | one unit alone, out of context, a third above its clock |
| `make sram-ooc-region` | the SRAM wrapper alone with its SRAM domain in the placement box of `scripts/floorplan.py` |
| `make rates-full` | accept and reject rates of the full-length scenes (model) |
| `make tb-test TEST=name` | one top-level testbench test (`make tb-list` lists them) |
| `make coverage` | the whole test list with line coverage, failing below 90% |
| `make tb-all` | the whole top-level test list, CI set and longer tests |
| `make unit-rx`, `make unit-trace`, `make unit-counters`, `make unit-interferers`, `make unit-packer` | unit testbenches of the receive path, trace capture, the counter bank, the lanes' interferer counts and the packer, with their `plant-` targets |
| `make tb-full` | the five full-length scenes at 9.2 M returns/s (about 2.5 hours) |
| `make xcheck-top` | the four-state run of the whole design in Icarus |
| `make netlist-smoke` | the smoke test on the synthesized netlist of the release image (`reset_values`, `cmd_clean` and `ic_pins`) |
| `make mutants`, `make plant-lane` | the planted faults of `tests/mutants.tsv` and the lane harness's planted rules, each against its CI check |
| `make pins`, `make fpga-check` | the pin, bank and floorplan pages against the LPF, the package database and `scripts/ebr_plan.py`; the clock and reset page against the PLLs and the reset tree |
| `make release` | every full-size result from committed files (outside CI): the netlist, then the release routes and pack, the netlist smoke test, the whole list with coverage, the full-length runs, the models, rates, the pin, floorplan and clock page checks (`make fpga-check`), utilization, units alone and both four-state runs, in three groups side by side after the netlist, with each step's log and time in `build/release` |
| `make xcheck-top-long` | the four-state run through the history clear into history reads (about an hour) |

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
| `doc/interferer_count.rst` | the per-head interferer count: counting, records, latency, review fixes and the built image's figures |

## Release 1.3

Release 1.3 is commit 3ae8fc9: release 1.2 with the word FIFO room rule
(a history stall that fills a head's word FIFO drops whole shots, keeps 16
entries for ROTATION words, and sends the receiver back to its search when
a ROTATION finds no room, DR-59) and a register on each lane's input of the
other lane's halo and progress links, which took the worst core path off
the link. Both went into one new netlist and one set of release routes,
with no ECO, so no ECO script or patch exists. `make release` ran on a
fresh clone of 1bb9f46 with an empty build folder and an empty `HOME` in 1
hour 53 minutes and failed only in its coverage step, on `ic_resets`, where
the new probe of the FIFO writes took a write refused by a core reset as it
asserted for a write into a full FIFO. 3ae8fc9 corrects the probe and
changes no design file, so the netlist and routes of 1bb9f46 are those of
3ae8fc9, and `make coverage` on a fresh clone of 3ae8fc9 passed
(`runs/release_1.3_1bb9f46.md`). Commits after 3ae8fc9 change only the
README and run records.

| Release requirement | Figure | Met |
|---|---|---|
| Same pins, I/O standards, clocks and PLLs as release 1.2 | `fpga/pg_top.lpf`, the PLL settings, `scripts/ebr_plan.py` and `scripts/rx_region.py` have no change against 724c555; `make fpga-check` passes at 1bb9f46 | yes |
| Every clock, committed seed and one other, four reported, no allow-fail option | at 1bb9f46 seeds 1 to 4 meet every clock: core 52.62 to 58.58 MHz against 50 (least margin 5.2%), sram 138.27 to 160.82 against 133.33 (least 3.7%), tx 140.69 to 146.26 against 125, rgmii_rxc 127.88 to 153.12 against 125 (least 2.3%), heads 91.25 to 124.02 against 75 | yes, on all four seeds |
| Hold | 0 violations on every seed | yes |
| Every clock crossing listed, synchronized and bounded | 14 pairs within their bounds on every seed, the least margin core to sram, 5.39 ns against 7.50 ns | yes |
| Rates, full-length runs in Verilator (`make tb-full`) | at 1bb9f46 five scenes of two rotations pass against the model: 9.2155 M returns/s, 4.6075 to 4.6080 M points/s, 18.431 M SRAM accesses/s, 37,869 to 37,880 datagrams/s, 465.5 to 465.6 Mb/s, 80.0 records/s, no drop or error | yes |
| Point latency under 1 ms | longest 43.7 to 45.8 us, pins to last byte, every point traced | yes |
| Accept and reject rates from the bit-exact model (`make rates-full`) | 99.926% accepted on the static scene, 99.278% on the moving scene, the other heads' codes rejected in the interference, crosstalk and noise scenes | yes |
| Every port has its pin and I/O standard | 100 port bits, 100 placed with their standards, 116 of 205 bonded I/O used | yes |
| Line coverage of 90% (`make coverage`) | at 3ae8fc9, 101 of 101 tests pass, 3,616 of 3,637 lines (99.4%); at 1bb9f46 100 of 101 (`ic_resets`, the probe above) | yes, at 3ae8fc9 |
| Smoke test on the synthesized netlist | `reset_values`, `cmd_clean` and `ic_pins` (24 of 24 records) pass on the netlist of 83,604 cells | yes |
| Short four-state run in Icarus | `make xcheck-top` 569,961 checks, `make xcheck-top-long` 15,976,003 checks, none unknown | yes |
| Bitstream packs | 1,593,969 bytes from seed 1 | yes |
| Long history stall (lane 0 held 300 us to 3.6 ms at 2 bins) | `lane_jump_stall_300` to `_1200` and `fifo_room_stall_1500` pass with a record of every rotation and every SHOT in its own rotation; `fifo_room_restart` (3.6 ms) passes with LOST and FIRST records at the restart; each new test failed on the RTL before the fix (`runs/fifo_room_1bb9f46.md`) | yes |
| Utilization against the estimates | 53,312 LUT4 equivalents against 48,800 LUTs, 149 EBR against 116 | no (see Open) |
| CI within about twenty minutes | 19 min 59 s and 24 min 23 s on fresh clones of 3ae8fc9 and 68dafed (3ae8fc9 with README and records) with no other run of this project beside them, 24 min 35 s beside the release run (`runs/ci_trial_3ae8fc9.md`) | at the aim, not below it |

## Release 1.2

Release 1.2 is commit 724c555: release 1.1 with the lane jump fixed (a gap
of more than 32 positions skips with a report of the last skipped
position, and every visit that breaks the sequence of positions waits for
the earlier write-backs, DR-55 and DR-56), and with BINS, LOSS_LIMIT, the
receive path's addresses and command port and the packer's header fields
taken on two agreeing samples in their clock domains (DR-57, DR-58). The
three fixes went into one new netlist and one set of release routes, with
no ECO, so no ECO script or patch exists. Every figure in this section
comes from one `make release` on a fresh clone of 724c555 with an empty
build folder and an empty `HOME`, which ran in 1 hour 50 minutes and failed in one
step: its whole list has one failing test, `lane_jump_stall_1200`, listed
with its cause (`runs/release_1.2_724c555.md`). Commits after 724c555
change only the README, the pages' wording and run records.

| Release requirement | Figure at 724c555 | Met |
|---|---|---|
| Same pins, I/O standards, clocks and PLLs as release 1.1 | `fpga/pg_top.lpf`, the PLL settings, `scripts/ebr_plan.py` and `scripts/rx_region.py` have no change against 09cae52; `make fpga-check` passes | yes |
| Every clock, committed seed and one other, four reported, no allow-fail option | seeds 1 to 4 meet every clock: core 53.78 to 59.39 MHz against 50 (least margin 7.6%), sram 159.97 to 170.71 against 133.33, tx 130.34 to 144.20 against 125 (least 4.3%), rgmii_rxc 132.82 to 165.65 against 125 (least 6.3%), heads 104.41 to 129.84 against 75 | yes, on all four seeds |
| Hold | 0 violations on every seed | yes |
| Every clock crossing listed, synchronized and bounded | 14 pairs within their bounds on every seed, the least margin core to sram, 5.72 ns against 7.50 ns | yes |
| Rates, full-length runs in Verilator (`make tb-full`) | five scenes of two rotations pass against the model: 9.2155 M returns/s, 4.6075 to 4.6080 M points/s, 18.431 M SRAM accesses/s, 37,869 to 37,880 datagrams/s, 465.5 to 465.6 Mb/s, 80.0 records/s, no drop or error | yes |
| Point latency under 1 ms | longest 43.7 to 45.8 us, pins to last byte, every point traced | yes |
| Accept and reject rates from the bit-exact model (`make rates-full`) | 99.926% accepted on the static scene, 99.278% on the moving scene, the other heads' codes rejected in the interference, crosstalk and noise scenes | yes |
| Every port has its pin and I/O standard | 100 port bits, 100 placed with their standards, 116 of 205 bonded I/O used | yes |
| Line coverage of 90% (`make coverage`) | 98 of 99 tests pass, 3,580 of 3,598 lines (99.5%); `lane_jump_stall_1200` fails, listed | coverage yes; the whole list has one listed failure |
| Smoke test on the synthesized netlist | `reset_values`, `cmd_clean` and `ic_pins` (24 of 24 records) pass on the netlist of 82,031 cells | yes |
| Short four-state run in Icarus | `make xcheck-top` 569,961 checks, `make xcheck-top-long` 15,976,003 checks, none unknown | yes |
| Bitstream packs | 1,581,482 bytes from seed 1 | yes |
| Lane jump tests (history requests of one lane held 300 to 1,200 us) | 300, 500, 700 and 1,100 us pass against the model with every record sent and read order held; 1,200 us fails on lane 0's points after the head's FIFO lost three ROTATION words | four of five |
| LOSS_LIMIT and other fields written live | the unit steps that drive a field's bits one destination cycle apart flag a head, accept a command and send a header of neither value before the fix, and pass after it | yes |
| Utilization against the estimates | 52,960 LUT4 equivalents against 48,800 LUTs, 149 EBR against 116 | no (see Open) |
| CI within about twenty minutes | 18 min 12 s on a fresh clone of 2d28f2c (724c555 with README commits) with two cores busy beside it, 25 min 3 s beside the release run (`runs/ci_trial_724c555.md`) | yes, with other runs beside it |

## Release 1.1

Release 1.1 is commit 09cae52: release 1.0 with the per-head interferer
count, the receive filter's registered position decode and the DR-54 fix.
Every figure in this section comes from one `make release` on a fresh clone
of it with an empty build folder and an empty `HOME`, which passed in
1 hour 45 minutes (`runs/release_1.1_09cae52.md`). A first run on c626da2
failed in both four-state runs, because Icarus cannot build an `inside`
expression that the receive filter had gained; 09cae52 replaces it, and CI
now runs `make xcheck-top`.

| Release requirement | Figure at 09cae52 | Met |
|---|---|---|
| Same pins, I/O standards, clocks and PLLs as release 1.0 | `fpga/pg_top.lpf`, the PLL settings, `scripts/ebr_plan.py` and `scripts/rx_region.py` have no change against 9462a67; `make fpga-check` passes | yes |
| Every clock, committed seed and one other, four reported, no allow-fail option | seeds 1 to 4 meet every clock: core 56.45 to 59.61 MHz against 50 (least margin 12.9%), sram 140.51 to 167.64 against 133.33, tx 167.22 to 174.43 against 125, rgmii_rxc 144.53 to 165.65 against 125 (least margin 15.6%), heads 93.06 to 124.95 against 75 | yes, on all four seeds |
| Hold | 0 violations on every seed | yes |
| Every clock crossing listed, synchronized and bounded | 14 pairs within their bounds on every seed, the least margin core to sram, 4.55 ns against 7.50 ns | yes |
| Rates, full-length runs in Verilator (`make tb-full`) | five scenes of two rotations pass against the model: 9.2155 M returns/s, 4.6075 to 4.6080 M points/s, 18.431 M SRAM accesses/s, 37,869 to 37,880 datagrams/s, 465.5 to 465.6 Mb/s, no drop or error | yes |
| Point latency under 1 ms | longest 43.7 to 45.8 us, pins to last byte, every point traced; the records close each scene's last datagram, so no datagram waited for the flush timer in these runs | yes |
| Accept and reject rates from the bit-exact model (`make rates-full`) | 99.926% accepted on the static scene, 99.278% on the moving scene, the other heads' codes rejected in the interference, crosstalk and noise scenes; every lane's own-head record totals equal its counter 4 | yes |
| Every port has its pin and I/O standard (`make pins` in `make fpga-check`) | 100 port bits, 100 placed with their standards, 116 of 205 bonded I/O used | yes |
| A timing budget for each external interface | unchanged from release 1.0 (`doc/io_timing.rst`, `doc/sram.rst`), assumed figures marked | yes, with assumed figures listed on the pages |
| Line coverage of 90% (`make coverage`) | 94 of 94 tests pass, 3,544 of 3,562 lines (99.5%) | yes |
| Smoke test on the synthesized netlist | `reset_values`, `cmd_clean` and the interferer count test `ic_pins` (24 of 24 records) pass on the netlist of 78,594 cells | yes |
| Short four-state run in Icarus | `make xcheck-top` 569,961 checks, `make xcheck-top-long` 15,976,003 checks, none unknown | yes |
| Bitstream packs | 1,545,303 bytes from seed 1 | yes |
| Hand-off pages | the clock and reset page gives each domain reset's effect on the records; the floorplan page is unchanged, because the block RAM plan and the receive box are; `doc/interface.rst` gives the order of a lane's points and records, a COUNT_ENABLE commit and the records at each reset | yes |
| Utilization against the estimates | 50,597 LUT4 equivalents against 48,800 LUTs, 149 EBR against 116, 55,477 logic cells (66%) | the LUT and EBR figures no (see Open) |
| Interferer count: records and bytes on the wire | 80.0 records/s closed by ROTATION in every scene, at most 2,064 bytes added a scene of 200 ms (82.6 kb/s) | yes |
| Interferer count: growth under a tenth | lanes 25,535 to 27,762 LUT4 equivalents (+8.7%), packer, UDP and MAC 2,744 to 2,943 (+7.3%), no block RAM added | yes |
| Interferer count: FLUSH_US limit and point latency with records | the 1 ms limit holds for FLUSH_US from 2 to 684 (778 without records), derived on the rates page; a point waits at most 119.0 us at its lane port; longest measured latency 45.8 us | yes, derived |
| Interferer count: records against the model in the full-length scenes | 24 of 24 records matched in each of the five scenes, the totals of every lane and head equal to `pg_rates --records` | yes |
| CI within about twenty minutes | 18 min 42 s on a fresh clone of 09cae52 with an empty `HOME` (`runs/ci_trial_09cae52.md`) | yes |

## Release 1.0

Release 1.0 is commit 9462a67. Every figure in this section comes from one
`make release` on a fresh clone of it with an empty build folder and an
empty `HOME`, which passed in 1 hour 34 minutes
(`runs/release_1.0_9462a67.md`). The netlist and routes of that run equal
those of 1cd319a, because no RTL, constraint or flow setting changed
between the two.

| Release requirement | Figure at 9462a67 | Met |
|---|---|---|
| Rates, full-length runs in Verilator (`make tb-full`) | five scenes of two rotations pass against the model: 9.2155 M returns/s, 4.6023 to 4.6028 M points/s, 18.431 M SRAM accesses/s, 37,721 to 37,726 datagrams/s, 464.9 to 465.0 Mb/s, no drop or error | yes |
| Point latency under 1 ms | longest 255.9 to 264.1 us, pins to last byte, every point traced | yes |
| Accept and reject rates from the bit-exact model (`make rates-full`) | 99.93% accepted on the static scene, 99.28% on the moving scene, the other heads' codes rejected in the interference, crosstalk and noise scenes, 4.60 M points/s | yes |
| Every clock, committed seed and one other, four reported, no allow-fail option | seeds 1 to 4 meet every clock. Core 57.23 to 62.61 MHz against 50, sram 152.16 to 184.81 against 133.33, tx 160.57 to 180.15 against 125, rgmii_rxc 126.09 to 132.63 against 125, heads 104.50 to 128.62 against 75 | yes, with 0.9% on rgmii_rxc of seed 1 |
| Hold | 0 violations on every seed | yes |
| Every port has its pin and I/O standard (`make pins`) | 100 port bits, 100 placed with their standards, 116 of 205 bonded I/O used against the estimate of about 140, heads on the left and right sides in 2.5 V banks | yes |
| Every clock crossing listed, synchronized and bounded | 14 pairs of `doc/crossings.rst` within their bounds in the routed delays of every seed, the least margin core to sram, 4.18 ns against 7.50 ns on seed 3 | yes |
| A timing budget for each external interface, assumed figures marked | head links 0.68 ns setup and hold, RGMII transmit 0.32 ns at the FPGA pins, RGMII receive 0.6 ns on assumed tSU and tHO, SRAM at 240 degrees 0.65 ns read setup and 0.54 ns read hold (`doc/io_timing.rst`, `doc/sram.rst`). These are computed on the pages, not measured | yes, with assumed figures listed on the pages |
| Line coverage of 90% (`make coverage`) | 73 of 73 tests pass, 3,392 of 3,412 lines (99.4%) | yes |
| Smoke test on the synthesized netlist | `reset_values` and `cmd_clean` pass on the netlist of 74,743 cells | yes |
| Short four-state run in Icarus, no unknown control output after reset | `make xcheck-top` 569,961 checks, `make xcheck-top-long` through the history clear 15,976,003 checks, none unknown | yes |
| Bitstream packs | 1,502,800 bytes from seed 1 | yes |
| Hand-off: pin and bank plan, clock and reset plan, floorplan | `make pins` passed in the run (pin plan against the LPF and the package database, floorplan against `scripts/ebr_plan.py`). The clock and reset page's check against the PLLs and the reset tree is in `make fpga-check`, which the release target of 9462a67 did not run; it passed in CI at 9462a67 and on the release clone after the run | yes |
| Ports and registers specified where requests meet (`doc/interface.rst`) | every meeting point of the command path and trace capture with its outcome or a free order | yes |
| Utilization against the estimates | 48,068 LUT4 equivalents against 48,800 LUTs, 149 EBR against 116 (lanes 96 against 48), 52,844 logic cells (63.2%) | the LUT figure yes, the EBR figure no (see Open) |
| CI within about twenty minutes | 944 s at 9462a67 | yes |

The per-head interferer count is not part of this release.

Release 1.0 has one fault that later tests found (DR-54): a counter read
that meets a clock restart right after a core reset can return another
counter's count with COUNTER_READ_STATUS 0. It is fixed on main in
afe7ae7, the only RTL change since the release (`pg_counter_answer`). The
release routes of afe7ae7 meet every clock on seeds 1 to 3, with hold 0
and the crossing check on all four, and seed 4 misses rgmii_rxc at 122.16
MHz; the whole list passes (80 of 80, 99.4% of lines), seed 1 packs, and
the netlist smoke test, the short four-state run and the rx and head units
alone pass. The full-length runs and the long four-state run were not run
on it (`runs/after_release_afe7ae7.md`). The
other commits since the release change tests and documents only: the head
receiver unit test's prediction (`runs/head_rx_default_seed_1ce805d.md`),
the resend table's Murphi model (`runs/resend_model_67679af.md`), top-level
counter read and trace capture tests, shared testbench steps, corrections
of the clock and reset, trace capture, rates and packer pages (the 1 ms
limit holds for FLUSH_US up to 778, not 792), the reviewed plan of the
per-head interferer count, and `make release` running `make fpga-check`. Release 1.1 holds all of these.

## Per-head interferer count

Every lane counts, for each rotation of its own head, the returns that a
shot of head 0, 1, 2 and 3 explained, and sends a 12-byte count record as
the last item of a point datagram when its back stage takes the head's next
ROTATION or LOST token (`doc/interferer_count.rst`, `doc/formats.rst`).
COUNT_ENABLE (0x0100 + 16h + 0x5, reset 1) turns a head's records off from
a committed rotation on, and counter 0x0603 counts the records sent. No pin,
clock, crossing or block RAM is added.

The plan was reviewed before any design work (IC-1 to IC-20 on the design
review page, five of them from a second review of the plan). Each row names
its covering test. The receive clock was made safe before the change
landed (IC-17).

| Item | Result | Record |
|---|---|---|
| Receive clock before the change (IC-17) | the receive filter's position decode in registers, its judgments in two stages: rgmii_rxc 164.37 to 178.51 MHz on the four seeds at d7cdbac, from 122.16 to 145.62 at a04719c, `make ooc UNIT=rx` 212.59 MHz against 167; the rx unit testbench checks the decode every cycle (two new plants caught) | `runs/rx_timing.md` |
| Release routes with the change, 599cced | seeds 1 to 4 meet every clock with hold 0 and the crossing check: core_clk 55.08 to 59.26 MHz (least margin 10.2%), rgmii_rxc 148.81 to 152.39 MHz (19.0%); 55,344 logic cells (66%), 149 EBR | `runs/routes_interferers_599cced.md` |
| Growth against release 1.0 (a tenth allowed) | lanes 25,535 to 27,717 LUT4 equivalents (+8.5%) by `make utilization`, lane 2 alone 3,252 to 3,536 (+8.7%), packer, UDP and MAC 2,744 to 2,915 (+6.2%), block RAM 149 to 149 | `runs/area_interferers.md` |
| Bit-exact model | explaining-head mask, records with their place among a lane's points, every close kept, `pg_rates --records`; 81 of 81 model tests, 13 new, and `make plant-model` catches 22 planted faults | `doc/model.rst` |
| Lane pipeline Murphi model with BACK_CLOSE | 4,344,098 states, no error; the IC-16 gate and the hold of the take in BACK_CLOSE each caught when taken out | `runs/model_records_eab24e2.md` |
| `make unit-interferers`, `make plant-interferers` | the count module against a reference count, three seeds of about 605,000 cycles, saturation, 200 core resets; 6 of 6 plants caught | `doc/verification.rst` |
| `make unit-lane`, `make plant-lane` | 27 of 27 runs compare each lane's records and their place among its points with the model (914 records); runs 22 to 27 for IC-16, COUNT_ENABLE and a head lost right after its ROTATION; 11 of 11 plants caught | `runs/lane_interferers.md` |
| `make unit-packer`, `make plant-packer-records` | four record scenarios: byte 7, point count, UDP length, records alone, counters 0x0601 to 0x0603 against the wire, the ring choice after a record frame, ten closes in one wait (port wait 91.8 us against 116.0, response wait 100.3 against 135.3), core and tx resets at a record; 6 of 6 plants caught | `runs/packer_interferers.md` |
| Top-level tests | `ic_interference`, `ic_overflow`, `ic_loss`, `ic_last_shot`, `ic_enable`, `ic_trace` in the CI set, `ic_crosstalk`, `ic_resets`, `ic_stall` in the whole list, `ic_pins` on the netlist; every datagram test compares records in order with the model; 9 planted faults caught | `doc/verification.rst` |
| Full-length scenes with records (`make tb-full`) | all five pass at a4cb3d2 with every point and record compared to the model: 9.2155 M returns/s, 4.6075 to 4.6080 M points/s, 80.0 records/s (24 of 24 a scene matched), at most 2,064 bytes added a scene, wire totals per lane and head equal to `pg_rates --records`, longest point latency 43.7 to 45.8 us | `runs/full_length_interferers_a4cb3d2.md` |
| Planted-fault rows | M23 to M30 drawn over the added lines, all eight caught by their CI checks | `tests/mutants.tsv` |
| FLUSH_US limit and latency | the 1 ms limit holds for FLUSH_US from 2 to 684 with records (778 without); a point waits at most 119.0 us at its lane port; a record leaves within 315.4 us | `doc/rates.rst`, `doc/interferer_count.rst` |
| CI | a fresh clone of a4cb3d2 passed `.ci/run` with an empty `HOME` in 17 min 59 s, CI set 69 of 69 | `runs/ci_trial_a4cb3d2.md` |

## Status

Every figure below names the run record in `runs/` or the page that holds
it, and each record names its commit. Where a figure is from 1cd319a, the
release run at 9462a67 gave the same figure.

### Specified and modeled

The specification is the set of pages above. It fixes every format at bit
level, the gate algorithm, the head receiver rules, the receive path and
command decoder with resent commands, trace capture, the registers, the
clocks and resets, the crossing list, the pin plan, the I/O budgets and the
rates. `make pins` and `make fpga-check` compare the pin and bank plan, the
block RAM floorplan and the clock and reset plan with the LPF, the package
database, `scripts/ebr_plan.py`, the PLL settings and the reset tree. The
design review table (`doc/design_review.rst`) has 78 rows: DR-1 to DR-58
for the design, each with a test seen failing on the fault and its fix
(DR-54 is the counter read fault found after release 1.0, DR-55 to DR-58
the lane jump and crossing faults fixed in release 1.2), and IC-1 to IC-20
for the per-head interferer count.

| Item | State | Record |
|---|---|---|
| Murphi models of the history crossing, the lane pipeline, the lane jump, the SRAM reset command and the resend table | pass, each planted protocol bug caught (26). The lane jump model (4,761,965 states at its own size, three more sizes) finds a read sent before its pixel's write with the drain taken out and a deadlock with the skip report taken out (`runs/lane_jump_model.md`). The lane pipeline model reads a visit's neighbors again for each return, with the line buffer's slot parity and the halo write port (3,986,276 states). The resend table model (three sources against two entries, every reset, 4,698,278 states, and two larger runs) finds no counterexample | `runs/model_check.md`, `runs/lane_reread_760650d.md`, `runs/resend_model_67679af.md`, `doc/protocol_models.rst` |
| Bit-exact C++ model | 82 unit tests written from the specification pass in CI, 13 of them on the interferer count and one on two lanes skipping at once | `make model-test`, `doc/model.rst` |
| Full-length rates (one rotation, 9.2 M returns/s) | 99.93% accepted on a clean static scene, 4.60 M points/s | `runs/rates_full.md` |

### Built and tested

The main path is built at full size: four head receivers, the bridge and
distributor, eight gate lanes, the SRAM wrapper with its NoBL controller,
the point packer, UDP/IPv4 transmit and the RGMII MAC, the register block,
the PLLs, the I/O cells and every pin. The control side is built too: RGMII
receive with its MAC and frame checks, the four-slot command ring, the
command decoder with every opcode and a table of resent commands, ARP
replies, the register bus arbiter and the MDIO master (`doc/receive.rst`).
Trace capture is built, wired into the gate and tested alone and in the
top-level testbench (`doc/trace.rst`).

The top-level testbench drives the pins in Verilator against the bit-exact
model and reaches the registers by command: an RGMII PHY model sends UDP
commands and ARP requests into the receive path, every response is checked
against its command, and an MDIO PHY model checks the management frames
and MDC timing. Release 1.0 had 57 tests in the CI set and 73 in the whole
list, besides the five full-length scenes. The CI set now has 72 and the
whole list 101, with the interferer count's tests, the trace capture
cases of the Open table, the lane jump tests (`lane_jump_stall_1100`
in CI) and the word FIFO room tests (`fifo_room_stall_1500` and
`fifo_room_restart`, both in CI). Every top-level test checks at each
lane's history port that no read of a pixel is accepted while an earlier
read of it waits for its write, and that no receiver writes a word into a
full word FIFO. After release 1.0 came counter reads asked again after a stale answer,
timed at the top level against the registers page (`counter_reask_head`,
`counter_reask_rx`, `counter_reask_early` in CI, `counter_reask_sweep`),
head link trace entries of several steps (`trace_head_grouped`, CI), the
loss of a held SRAM event (`trace_hold_loss`) and a core reset at the full
rate with an SRAM event in the event FIFO (`trace_core_reset_full`). The
steps that several test files share are in `tb/steps.h` and
`tb/steps.cpp`.

| Run | Result | Record |
|---|---|---|
| Whole test list and line coverage (`make coverage`, 73 tests) | 73 of 73 pass at 1cd319a and in the release run, 3,392 of 3,412 lines covered (99.4%, bar 90%), the receive path's 736 of 739 and trace capture's 371 of 372. No test is listed as failing | `runs/coverage_1cd319a.md` |
| Full-length runs (`make tb-full`), two rotations of 1,800 bins, five scenes | all pass at 1cd319a and in the release run with the figures of 8825e42 to the last digit: 9.2155 M returns/s, 4.60 M points/s, 18.43 M SRAM accesses/s, about 37,722 datagrams/s and 465 Mb/s, longest point latency 255.9 to 264.1 us | `runs/full_length_1cd319a.md` |
| Crosstalk scene traced (`make tb-full` with a token recording) | the three points fewer than the ideal-front-end model are one SHOT pair at a window edge (DR-35) | `runs/full_length_crosstalk_cf9310e.md` |
| Lane recovery (`clear_recovery`, `stall_recovery`) | both pass in the whole list at 1cd319a; the figures of 1463b72 (after a 300 us stall the lanes catch up in 167.6 us) were not measured again | `runs/clear_recovery_1463b72.md`, `doc/lane.rst` |
| Four-state run in Icarus (`make xcheck-top`, `make xcheck-top-long`) | both pass at 1cd319a and in the release run: the default run (569,961 checks, ends inside the history clear) and the run through the clear into 16,296 history reads (15,976,003 checks, 1,267 s at 1cd319a and 1,598 s in the release run), with no unknown control output after reset and no cycle with both sides on the data pins. Neither reads a counter or sends a command | `runs/xcheck_top_1cd319a.md` |
| Smoke test on the synthesized netlist (`make netlist-smoke`) | passes on the netlist of 1cd319a and in the release run: `reset_values` (384 points, 504 pixel writes) and `cmd_clean`, which commits the seeds and reads the counters by command (1,462 points, 2,048 pixel writes, head and lane counters equal to the words sent and to the model), both matched to the model. Only these two tests run on the netlist, and the front-end checks judge the RTL's recorded tokens | `runs/netlist_smoke_1cd319a.md` |
| Planted faults (`make mutants`) | 22 rows drawn by `scripts/mutants.py` over the lanes, the head receiver, the pins, the receive path, the command decoder, trace capture and the SRAM turnaround: 17 caught by their CI checks, 4 listed as equivalent and not run, 1 listed miss (M07, a part select one bit past a 48-bit field) | `tests/mutants.tsv`, `doc/verification.rst` |
| Lane back stage rules (`make plant-lane`) | harness runs 20 (a rotation number repeated in a new epoch) and 21 (a long port outage) fail on the two rules taken out; `pm_stale_halo` also fails without the emptying at a rejoin | `runs/lane_reread_760650d.md`, `doc/lane.rst` |

| Unit test | Result | Where |
|---|---|---|
| Receive path, command ring, decoder and arbiter, MDIO (`make unit-rx`, `make plant-rx`) | every check passes except two listed ones, written against an earlier version of the page (commit three rx cycles after the last FCS byte, and the window after an rx reset while the decoder holds a slot); the checks of the early last-byte flag, the registered payload flag, the counter fold's select, the served counter number, resent commands (27 cases), the tx reset race and a take at an rx reset included; 32 of 32 planted faults caught | `tests/unit/rx/known_failures.txt`, `doc/verification.rst` |
| Register block and counter reads (`make unit-regs`, `make unit-head`, `make unit-rx`, `make plant-front`) | pass, with a stopped head's counters read back frozen, a stale answer across a core reset asked again at once and answered with the current count, a head or rx reset during a read of counter 0 under tag 0 never taken as the answer, give-ups before any answer reading zero from a memory that starts random, COUNTER_READ_STATUS, and the 2, 3 and 34 cycle answer delays; every planted fault caught (15) | `runs/area_counters_regs.md`, `doc/registers.rst` |
| Point packer (`make unit-packer`, `make plant-packer`) | pass with each lane's point taken into a register of its own; every planted fault caught | `doc/packer.rst` |
| Trace capture (`make unit-trace`, `make plant-trace`) | 11 of 11 tests pass against a reference model written from the page, 30 of 30 planted faults caught | `doc/verification.rst` |
| Lane counter bank (`make unit-counters`) | passes, 3 planted faults caught | `doc/lane.rst` |
| SRAM wrapper (`make sram-test`, `sram-faults`, `sram-xcheck`) | bus 89.0% busy while requests wait (bar 80%), 91.2% with lane 0 alone, no cycle with both sides on the data pins, the registered enable copies of the staging register and the read gather checked every cycle, 10 of 10 faults caught; `sram-xcheck` passes, 0 cycles with both sides on the data pins | `runs/ooc_sram.md`, `doc/sram.rst` |
| Crossing cell (`make unit-cdc`) | every clock ratio passes, the earlier listed failure included (DR-34), and the block FIFO with its output register (`OUTPUT_REGISTER`) at both ratios | `doc/crossings.rst` |
| Word FIFO room (`make unit-head`, `make unit-bridge`, `make plant-front`) | pass at 3ae8fc9 in the CI trials: every room rule of the head receiver page driven through `fifo_free`, each written word checked against the room that decided it, `fifo_free` compared with the FIFO's room at every head edge and a FIFO filled behind a held ROTATION; planted faults 17 to 26 caught, 26 of 26 in all | `doc/bridge.rst`, `runs/fifo_room_1bb9f46.md` |
| Eight lanes against the model (`make unit-lane`, `make plant-lane`) | 21 of 21 harness runs pass, with the back stage's registered open pixel compares checked against the open pixel in every decision cycle (seen failing in 17 of 19 runs on a plant) and port outages compared exactly; both planted back stage rules caught | `doc/lane.rst`, `runs/lane_reread_760650d.md` |

Every unit was timed alone at 1cd319a with `make ooc` (seed 1, a third
above each clock, `runs/ooc_1cd319a.md`), and the release run gave the
same figures:

| Unit | Timed alone (MHz) | Target (MHz) |
|---|---|---|
| Gate lane | core 77.74 | 67 |
| Bridge and distributor | core 95.77, head 226.81 to 286.78 | 67, 100 |
| Head receiver | 131.16 | 100 |
| SRAM wrapper | sram 235.52, core 165.10 | 178, 67 |
| Packer, UDP and MAC | core 108.59, tx 192.05 | 67, 167 |
| Receive path | rx 196.54 | 167 |
| Command ring | rx 421.59, core 350.75 | 167, 67 |
| Trace capture | core 84.46, sram 254.45 | 67, 178 |

### Full device

The routes below are release 1.0's; release 1.1's are in its section above
and in `runs/release_1.1_09cae52.md`. The release routes of the whole image
at 1cd319a (`runs/release_1cd319a.md`),
with the block RAM floorplan of `scripts/ebr_plan.py` and the receive
path's box of `scripts/rx_region.py`:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 60.55 | 62.61 | 57.23 | 58.26 |
| sram_clk | 133.33 | 158.13 | 184.81 | 176.12 | 152.16 |
| tx_clk | 125 | 171.12 | 160.57 | 180.15 | 179.24 |
| rgmii_rxc | 125 | 126.09 | 132.15 | 132.63 | 129.45 |
| head_clk[0] to [3] | 75 | 105.27 to 128.62 | 107.08 to 113.55 | 104.50 to 121.29 | 106.04 to 128.11 |

All four seeds meet every clock with no hold violation, and the crossing
check passes on 14 pairs of every seed (closest: core and sram, 3.42 to
4.18 ns against 7.50 ns; rx to core 1.99 to 2.34 ns against 8.00 ns). Seed
1 packs (1,502,800 bytes). The image takes 52,844 logic cells (63.2%),
34,321 flip-flops, 149 EBR and 100 I/O. The core clock's margin went from
5 to 8% (two seeds missing) at 18af035 to 14 to 25%, after the critical
paths of those routes were traced and fixed (`runs/core_paths_d789d68.md`):
the lanes' open pixel compares registered before the candidate choice,
trace capture's lost count restructured, a copy of BINS per lane, the
bridge's head FIFOs' front word in a register, and the receive filter's
payload flag and ring write select. The receive path's box and the
register block's core copies of the receivers' counter answers followed
interim routes that missed the receive clock and its crossing bound
(`runs/rx_region_0385f79.md`).

Per unit, from `make utilization` on the synthesized image of 1cd319a, which
then gave each cell to a unit by its instance name (release 1.1 counts by
sink, see `runs/area_interferers.md`):

| Unit | LUT4 equivalents | Estimate (LUTs) | Flip-flops | EBR | Estimate (RAMs) |
|---|---|---|---|---|---|
| Head receiver (4) | 6,109 | 4,800 | 4,124 | 0 | 8 |
| Speed bridge and lane distributor | 1,862 | 2,500 | 2,802 | 14 | 16 |
| Gate lane (8) | 25,721 | 28,800 | 15,602 | 96 | 48 |
| SRAM wrapper | 2,429 | 3,000 | 2,902 | 0 | 8 |
| Point packer, UDP/IPv4 transmit, RGMII MAC | 3,417 | 3,000 | 2,715 | 6 | 8 |
| Receive path, command decoder, register bus | 4,983 | 2,800 | 3,475 | 6 | 4 |
| Trace capture | 3,105 | 2,500 | 2,550 | 23 | 24 |
| Clocks, resets, gate and divider wrappers | 256 | 1,400 | 154 | 0 | 0 |
| pg_gate and pg_top glue (cells named after nets of those modules) | 186 | | 127 | 4 | |
| Total | 48,068 | 48,800 | 34,451 | 149 | 116 |

The estimate is neither padded nor cut to. The script gives each cell to the
unit whose net it is named after, so cells on the boundary between two units
move between their rows from one synthesis to the next (the bridge and
head receiver rows moved by about 2,000 LUT4 between d789d68 and 1cd319a),
and the total is the firmer figure. The receive path row grew with the
resent command table (a 2,048-word block RAM and a table in flops) and the
counter read fixes. The lanes take 96 EBR against 48, because their queues,
line buffers and schedule stores are in block RAM.

The CI image is the release image, routed with the release options on
seed 1; its timing is printed and judged only by the release routes. CI
passed on a fresh clone of 64012bb with an empty `HOME` in 15.0 minutes,
and of b7c16e8 in 14.4 minutes (`runs/ci_trial_b7c16e8.md`); the trial of
1cd319a had failed on the clock page's check of the reset buffers, which
b7c16e8 corrects. `runs/img/placement_ci_image.png` is the placement of the CI route of the
1bb9f46 netlist, which equals seed 1 of the release 1.3 routes.

`make release` runs every full-size step from committed files and fails at
the end if any step failed. It makes the netlist first and then runs three
groups of steps side by side. Release 1.0 is its run on a fresh clone of
9462a67, which passed in 1 hour 34 minutes (see Release 1.0).

### Open

Every missed target, failing or listed check and weakness found by
reasoning is listed here with its reason.

| Item | Cause or state |
|---|---|
| Receive, SRAM and transmit clock margins | met on every release 1.3 seed, but rgmii_rxc is 127.88 MHz on seed 1 (2.3%), against 132.82 MHz at least in release 1.2 and 144.53 in release 1.1, and sram_clk 138.27 MHz on seed 1 (3.7%, 159.97 at least in release 1.2); tx_clk is 140.69 MHz at least (12.5%) (`runs/release_1.3_1bb9f46.md`). Nothing keeps other units' cells out of the receive path's placement box, so the margin moves with placement. The worst receive and SRAM paths of seed 1 were not traced for this release |
| Core reset into the SRAM side's FIFO reset synchronizers | the asynchronous clear from the core reset flop of the SRAM wrapper to the SRAM-side reset synchronizer of the read-data queue is a listed crossing bounded at 7.50 ns, and it depends on placement alone: 8.58 ns on seed 1 of the netlist of d54d05a, which failed the crossing check there, 3.32 to 5.72 ns on the four seeds of 724c555 and 3.85 to 5.39 ns on those of 1bb9f46. Nothing in the flow pulls its ends together |
| Word FIFO room | a history stall that fills a head's word FIFO now drops whole shots and keeps 16 entries for ROTATION words, and a ROTATION without room sends the receiver back to its search (DR-59, `runs/fifo_room_1bb9f46.md`). `fifo_room_restart` reached the LOST token by the good-word rule only, so the restarted-receiver path after a ROTATION without room is tested at unit level alone, and the rule that its rejoin comes from a rotation start at or after that ROTATION was never seen failing. The tests do not reproduce a port that is ready in 85% of cycles after the stall, because the SRAM wrapper offers ready only to the granted lane. The front-end check keeps every word of a live head not yet seen, so its memory grows with the length of a stall. `fifo_free` trails a write by one head cycle and is one above the room then, which is safe only because the receiver decides at most once a word, twelve head cycles apart; the bridge page states this and the unit check allows for it. The head unit test's stand-ins decide a rejoin at the ROTATION rather than the SHOT and write a repaired ROTATION alone |
| Lane jump checks | the lane jump Murphi model moves one unit a step rather than cycle by cycle, covers 1 or 2 bins, gaps up to 8 positions and a fill bound of 1 or 2, and models the drain only at a skip, while the RTL drains at every break in the sequence; `make model` now takes about 15 minutes. The `lane_jump` scene's seed (232) was picked by a short search so that the 700 us stall shows the read order fault on the design before the fix. The lane jump tests let words wait up to 100 us and be dropped for room up to 50 us after the stall, excuse points of returns from 50 us before the stall to its end from the 1 ms latency, do not compare schedule overruns with the model, and ran at seeds 1 and 2, which give the same results because the Verilator seed changes only the SRAM contents, which are cleared |
| Fields crossing on agreeing samples | BINS and LOSS_LIMIT into the head domains, MAC_LOCAL, IP_LOCAL and CMD_PORT into rx and the packer's header fields into tx are taken when two successive samples agree. The bound rests on the crossing check holding each path within one destination period and on the register bus taking at most one write in three core cycles. The packer holds the fields from one slot take to the next because `pg_udp_tx` reads some of them after a frame starts; nothing asserts that it reads them only then. The packer's plant is caught on 6 frames of its scenario, the delays until a write is in force (80 ns head, 48 ns rx and tx) are counted rather than measured, and no skewed arrival runs through the whole design, whose testbench is two-state |
| Statements left out of the pages | the head receiver page does not say that at B of 1 or 2 every RETURN that fails the RETURN rule is an orphan, because it is not true of the RTL: a RETURN more than 64 positions after the last good SHOT across a good ROTATION word, or with a bin of B or more, counts as a sequence error |
| Weaknesses found by reading | a RETURN of the previous rotation's last SHOT that arrives after a good ROTATION word is still forwarded as good, because the ROTATION does not clear the receiver's shot key; a debug-port commit between the decoder's COMMIT_STATUS read and its COMMIT write is ignored while the decoder answers done (only the testbench has a debug port); `pg_clock_gate` is specified for both forms but no unit instantiates it |
| Netlist smoke test | three tests run on the netlist (`reset_values`, `cmd_clean`, `ic_pins`), and the front-end checks judge the RTL's recorded tokens. The netlist of 78,960 cells takes about 42 minutes to build |
| Counter reads at the top level | the stale answer asked again and answered in time is reached at the top level (`counter_reask_head`, `counter_reask_sweep`), and the sweep measured 7 to 11 cycles from the stale answer for head 1 and 7 to 10 for rx against the page's 7 to 13 and 5 to 12. These tests found a read that returned another counter's count with COUNTER_READ_STATUS 0 (DR-54), fixed after release 1.0, so release 1.0 has this fault. The rx path is reached only through the debug port, because no command can ask for a counter before the restarted receive path has answered. A counter number of 7 from a receiver in reset relies on no request asking for 7 |
| Resent commands | the resend model finds no counterexample, but a resent copy that reaches the decoder after its source's entry was replaced runs again even when its host already has the answer, and a command that a core reset cuts after its register access runs again when resent; neither is tested at the top level. A resend's other bytes are not compared, so a host must number every new command anew. (`doc/protocol_models.rst`) |
| Trace capture tests | the four cases listed at release 1.0 now run (`tb/tests_trace_cases.cpp`): `trace_reset_command_full`, `trace_hold_lanes`, `trace_head_saturation` (CI) and `trace_depth_merge` (CI), each seen failing on a plant. No real reset produces the hold register's loss with lane accesses, so `trace_hold_lanes` holds the event FIFO alone in reset by a testbench force. In 8 full-rate trials a trigger write never waited in the merge, so the depth test triggers on a SHOT token after holding the history ports for 30 us. `trace_head_saturation` checks totals and loss marks, not which steps were lost, the RESET command run had no event in the FIFO at the reset, and every new test ran at seed 1 only |
| Lane rule without effect | with the SRAM wrapper's clear, a pixel read never holds a candidate of the current rotation, so the rule that keeps one out of the own sources cannot act in the design; harness run 21 reaches it only because the harness memory keeps its contents over an outage |
| Planted fault M07 | a part select one bit past a 48-bit field in the receive filter. Verilator reads the bit as zero, so no two-state test can see it, and it is undefined rather than equivalent in four states and synthesis; `make lint` warns on it, but its row's check does not run lint. It stays a listed miss. M23 to M30 over the interferer count's lines are all caught |
| Receive path page against its first tests | two unit checks of `tests/unit/rx` were written against an earlier version of the page and stay listed |
| Line coverage | Verilator places a coverage point on only part of the source lines, so continuous assignments without a conditional operator are not measured, and a line counts as covered when any lane ran it (`runs/coverage_c35b46d.md`) |
| Repeated testbench code | the copies of a timed register read, the queueing of bad words, the core reset pulse, the rx counter check and the trace set-up lines are in `tb/steps.cpp`. The duplicate listing still shows the shared full-rate core reset beside `trace_core_reset_traffic`, which keeps a stricter FIFO check of its own, a step of `tb/tests_interferers.cpp` beside `tb/steps.cpp`, the power-up variants within `tb/tests.cpp` and steps written out again within `tb/tests_cmd_more.cpp`. The change's own repeats, from `duplicates --change` against a04719c: the commit of a running head in `tb/tests_interferers.cpp` repeats `commit_live` of `tb/tests.cpp` with a rotation lookup added, the model tests repeat the set-up lines of hand-built streams, and `tests/unit/interferers/tb_interferers.sv` and the packer testbench repeat check blocks between scenarios. From `duplicates --change` against f1fd2bb (release 1.2's changes): only pairs of the same shape, such as the two shift procedures of `model/murphi/lane_jump.m` for the token queue and the history slots, `pg_sync_agreed` beside `pg_sync`, and struct and declaration blocks of the new tests beside others. From `duplicates --change` against d7de75d (release 1.3's changes): the room steps of `tests/unit/head/tb_head_rx.sv` repeat their send sequences from step to step, the end of a `fifo_room` test repeats that of `lane_jump_stall` in `tb/tests_fifo_room.cpp` and `tb/tests_lane_jump.cpp`, and the rest are pairs of the same shape, such as the lane link register beside a register block of the bridge |
| Per-head interferer count | built and tested (see Per-head interferer count). Weaknesses found: `ic_stall` counts any rotation open within 1 ms before an overrun as touched by it, which is wider than needed; no plant covers the checks that only `ic_resets`, `ic_stall` and `ic_loss` make; lane harness run 26 depends on the lane's timing to meet its late fill and fails loudly when it no longer does; the model's `drop_shot` keeps one cause a position, so a refused SHOT whose late fill the port drops is booked as a port drop; a verdict in a close cycle would be counted in neither rotation, which the lane never does (an assertion of `tests/unit/lane/tb_lanes.sv`); trace capture's unit testbench ties `records_sent` low, so the record bit is checked only at the top level; the unit-packer scenarios reach port and response waits of 91.8 and 100.3 us against bounds of 116.0 and 135.3 us; at FLUSH_US of 0 or 1 the port wait is not bounded; the lane pipeline Murphi model keeps one count and does not check FIRST, LOST or OVERFLOW; `make plant-model` (4 minutes) runs outside CI |
| Area | 53,312 LUT4 equivalents in release 1.3 by `make utilization` against the estimate of 48,800 LUTs (52,960 at release 1.2, 50,597 at release 1.1, 48,068 at release 1.0), and 149 EBR against 116, the lanes 96 against 48. The interferer count took 2,529 LUT4 equivalents, within a tenth of the lanes and of the packer at release 1.1. The release 1.2 fixes added 266 LUT4 equivalents to lane 2 alone (3,536 to 3,802, +7.5%) and 251 to the packer alone (2,854 to 3,105, +8.8%). Release 1.3 adds the word FIFO room logic to the head receivers and the bridge and the lane link register (1,204 flip-flops over the eight lanes), so against release 1.0 the lanes are now 17.2% larger (29,920) and the packer 12.8% (3,096). The receive path, decoder and register bus row is 4,833 against 2,800 |
| Head receiver unit test seeds | the bridge page and `mk/front.mk` say that seeds 1, 106 and 214 of `make unit-head` damage the SHOT at which the receiver rejoins after the head reset, so that it stays lost for a rotation. On the testbench as it stands none of them does, so those runs no longer reach the delayed rejoin. Found while the room steps were written; not traced further |
| Register unit test seeds | `make unit-regs` passes at its committed seed. At other Verilator seeds (1, 4, 6 and 9 of those tried) a counter read right after a head restart gives up and reads 0, likely because the testbench's receiver model has no upper bound on its answer delay against the 31-cycle give-up. Not traced further |
| Placement of the SRAM bus | on the top side, because the bottom side bonds 13 pins against the 59 needed (`doc/pins.rst`) |
| Heads per bank | both heads of a side share one bank, because each side's two clock dividers take edge clocks 0 and 1 of one bank (`runs/flow_head_edge_clocks.md`) |
| CI time | 19 min 59 s on a fresh clone of 3ae8fc9 and 24 min 23 s on one of 68dafed with no other run of this project beside them, 24 min 35 s and 27 min 32 s beside release runs (`runs/ci_trial_3ae8fc9.md`), against 944 s at release 1.0. The word FIFO room tests and ten more front-end plants took it to the twenty-minute aim |
