# Reset distribution and the tx clock

The whole design was synthesized (`make synth`) and routed without placement
regions at commit 9e8ce6c (before) and at commit 36ac314 (after), each on
seeds 1 and 2. Every route ran `nextpnr-ecp5 --85k --package CABGA381
--speed 8 --placer static --router router2 --timing-allow-fail` with
`fpga/pg_top.lpf`, the options of `make pack-ci`, and added
`--detailed-timing-report` and `--write` to get the reset net delays and the
placement. Figures are routed Fmax in MHz.

## Cause

In the CI image of b8cae0e and in both routes of 9e8ce6c the tx clock was
set by its own reset. The synchronizer flop drove one LUT, and that LUT drove
every clear pin of the tx domain.

```
clk-to-q  0.40  clocks.tx_sync.meta_TRELLIS_FF_DI.Q (4, 73)
routing   5.00  (4, 73) -> (113, 87) clocks.tx_sync.meta_TRELLIS_FF_DI_Q_LUT4_D.D
logic     0.18  clocks.tx_sync.meta_TRELLIS_FF_DI_Q_LUT4_D.F (113, 87)
routing   2.42  (113, 87) -> (111, 93) gate.udp_tx.udp_term_..._TRELLIS_FF_Q.LSR
setup     0.29  (111, 93) LSR
```

The LUT is an inverter. `synth_ecp5` legalizes flops to
`$_DFF_?P?_` (active-high asynchronous reset) before it maps them to
`TRELLIS_FF`, so every `negedge rst_n` flop gets a `$_NOT_` on its reset, and
`opt_merge` shares the inverters of one net. The slice's LSR inverter is not
used. The netlist of 9e8ce6c shows one inverter in front of each domain:

| Domain | Clear pins behind the inverter | Other loads of the synchronizer output |
|---|---|---|
| core | 15,906 | the packer's `core_reset_delay` flop (data), its point port gate (LUT), and the reset combiners of the 4 head word FIFOs and an SRAM queue |
| sram | 32 | one SRAM queue reset combiner |
| tx | 685 | none |
| head h | 844 each | the head word FIFO's reset combiner |

No domain reset reaches a clock-enable pin, and the tx reset reaches no data
input. The core reset is used as data in two places on purpose: the packer's
fill logic takes the core reset on a clock edge through `core_reset_delay`,
and its point port closes at once on `core_rst_n`. The FIFO combiners are the
asynchronous handshake of each crossing.

Yosys also maps some data onto clear pins, the other way round. Synchronous
clears in the SRAM wrapper (36 flops of the controller's command data, 36 of
its clear write data and the arbiter's lane select) use the LSR pin in its
synchronous mode behind a LUT. The worst of these nets reaches 6.46 to
7.88 ns on `sram_clk` (7.50 ns period) in the four routes below, so it
fails on two of them behind the worst path. They belong to the wrapper.

Placement then made the net long. The synchronizer's own clear comes from the
core sequencer, and on seed 1 the placer left the flop at (4, 73) on the left
edge and the inverter at (113, 87) beside the tx logic, 5.0 ns apart. On seed
2 the same hop was 5.43 ns, and it also broke the crossing bound, because the
same inverter clears the packer's tx-to-core reset synchronizer.

```
crossing_check: FAIL tx    -> core    8.18 ns, bound  8.00 ns
```

nextpnr times the LSR pin of a slice as a register input with the setup and
hold of its clock (0.29 ns setup in these reports), in the asynchronous mode
as well, so the release of a reset is timed like data and every reset net
shows up in the clock it clears. nextpnr does not promote reset nets to the
global network, because it promotes only nets that drive clock pins.

## Fix

Commit 36ac314 keeps the reset high in the flops of `pg_reset_sync` and of
the sequencer's domain reset, and inverts it at the output, so the two
inversions cancel and no LUT is left between a reset flop and a clear pin.
It adds `pg_reset_buffer`, one kept flop that asserts with its input and
releases one edge after it, and gives every unit its own buffer: the eight
lanes, the bridge, the packer's core side, the register block and the SRAM
wrapper's core side (core), the wrapper's SRAM side (sram), the packer's tx
side, `pg_udp_tx` and `pg_mac_tx` (tx), and one per head. Each synchronizer
now drives only its buffers. Every buffer of a domain has the same depth, so
every unit releases in the same cycle, one edge later than before, and no
crossing or unit sees a different release order. The flops of both cells
start in reset in simulation. Without that, the packer and SRAM wrapper unit
testbenches failed in their first cycle, because their reset inputs are low
from time zero without an edge and a zero-initialized flop read as released.

## Result

| Route | Commit | core_clk | sram_clk | tx_clk | head_clk[0..3] | Hold | Crossings |
|---|---|---|---|---|---|---|---|
| seed 1 | 9e8ce6c | 55.62 | 111.26 | 120.76 | 119.56, 106.44, 101.63, 103.32 | 0 | pass, tx to core 6.52 ns |
| seed 2 | 9e8ce6c | 60.92 | 119.98 | 112.79 | 104.55, 108.33, 105.11, 81.66 | 0 | FAIL, tx to core 8.18 ns |
| seed 1 | 36ac314 | 62.21 | 124.58 | 171.06 | 115.35, 113.79, 91.62, 84.87 | 0 | pass, tx to core 1.16 ns |
| seed 2 | 36ac314 | 61.57 | 117.48 | 162.44 | 114.23, 118.33, 96.27, 88.76 | 0 | pass, tx to core 1.87 ns |

nextpnr places 60,858 `TRELLIS_COMB` and 29,569 flip-flops at 9e8ce6c and
60,891 and 29,588 at 36ac314. The targets are 50, 133.33, 125 and 75 MHz.
Seed 1 of 9e8ce6c gives the figures of route D of `runs/ooc_sram.md`
exactly. After the fix the tx clock is set on both seeds by the packer's EBR
output, as in the unit alone. The
head clocks move by up to 17 MHz either way between the commits and stay
above 84 MHz, and their worst paths are in the receivers' logic.

```
clk-to-q  4.26  gate.packer.point_buffer.mem.0.0.DOB7 (80, 70)
routing   1.58  (80, 70) -> (80, 84) gate.udp_tx.buf_rd_data_LUT4_Z_9_C_TRELLIS_FF_Q.M
```

The SRAM clock still misses, on seed 1 on the request queue's read pointer
net to its LUT RAM (8.03 ns), which is the path that `runs/ooc_sram.md`
describes, and on seed 2 on the controller's busy flag into a clock enable
(8.51 ns). Neither is a reset path.

No other clock's worst path after the fix is a reset path. The core clock
is set by lane or bridge control logic (16.08 and 16.24 ns, 13 to 14 ns of
it routing). Heads 0 and 1 are set by the receivers' error window sums (8.4
to 8.8 ns, up to 17 carry and LUT steps). Heads 2 and 3, on the right side,
are set by receiver framing logic with one LUT placed across the device,
for example (123, 5) to (37, 7) and back on head 3, 11.78 ns on seed 1.
They still meet 75 MHz, and they are the head receiver's to look at.

Reset nets of the routed images, from the clock edge at the driving flop to
the setup at the worst clear pin (seed 1 of each commit):

| Domain | Before: pins, worst path | After: synchronizer to buffers | After: buffers, pins, largest, worst path |
|---|---|---|---|
| core | 15,906, 13.03 ns | 11 buffers, 4.59 ns | 11, 15,906, 1,814, 10.07 ns |
| sram | 32, 3.90 ns | 1 buffer, 1.61 ns | 1, 32, 32, 4.97 ns |
| tx | 685, 8.28 ns | 3 buffers, 1.77 ns | 3, 685, 559, 3.53 ns |
| head 0 to 3 | 844 each, 5.27 to 7.79 ns | 1 buffer each | 844 each, 3.25 to 8.29 ns |

On seed 2 the same paths are 16.27 ns for core, 8.87 ns for tx and 4.35 to
8.33 ns for the heads before, and 13.73 ns (a lane buffer), 5.33 ns (the
packer's tx buffer) and 3.72 to 7.75 ns after. After the fix every domain
reset reaches its clear pins over one net from a flop. The packer's fill
reset and the FIFO handshakes still combine two resets in a LUT, by design.

The core row has 11 buffers, because the register block has no flop in this
image (its bus is tied idle, so synthesis folds the registers) and its
buffer was removed with them. The 19 buffers account for the 19 flops that
the image gained. Inside the SRAM wrapper, `lane_reset` drives 540 clear
pins (5.46 ns before, 5.48 ns after, now without its inverter), and
`opt_merge` merges the eight identical read-side reset synchronizers of the
read-data queues into one flop that drives 363 pins across all eight
queues. Both belong to the wrapper.

## Other checks at 36ac314

- `make lint` passes.
- `make unit-packer plant-packer` pass, every planted fault caught.
- The test targets of `mk/front.mk` (`lint-front`, `unit-cdc`,
  `unit-head`, `unit-bridge`, `unit-regs`, `plant-front`) and of
  `mk/sram.mk` (`sram-lint`, `sram-budget`, `sram-test`, `sram-faults` with
  7 of 7 faults caught, `sram-xcheck`) pass.
- `make tb-ci` passes its 23 tests, among them `dr1_reset_core`,
  `dr1_reset_tx`, `dr1_reset_rx` and `dr1_reset_head1`.
- `make ooc-packer` on seeds 1 to 4 gives core 108.87, 104.03, 110.12 and
  101.55 MHz and tx 190.95, 197.98, 198.45 and 188.89 MHz, each tx path set
  by an EBR output as in run 8 (`runs/ooc_packer.md`).
- The routed image of seed 1 packs with `ecppack` (1,346,755 bytes).

## Commanded tx reset

Commit 89b2ea8 makes the reset sequencer raise `tx_hold` for a tx reset
requested through DOMAIN_RESET, wait until `tx_active` is low after 8 core
cycles or until 1,024 core cycles have passed, and only then assert the tx
reset. `make tb-ci` passes its 23 tests at 89b2ea8. In `dr1_reset_tx` the
tx domain is released 2.90 us after the write, against 2.72 us at 36ac314,
because the test's reset does not meet a frame and only the settle time is
added. The test still allows a cut frame and prints no count of cut frames,
so it cannot tell whether a frame was kept whole.

To see that it is, a copy of the testbench outside the repository waited
in `dr1_reset_tx` until a frame was on the wire before it wrote
DOMAIN_RESET, refused a cut frame, and allowed the sequence to restart once
more after the reset had asserted, because the frame on the wire now ends
before it. With the design of 36ac314 the probe failed as expected:

```
[    8.422987 ms] probe: writing DOMAIN_RESET with a frame on the wire
[    8.423062 ms] FAIL dr1_reset_tx: frame at 8.422981 ms is 10 bytes with preamble, under the 72-byte minimum
```

With the design of 89b2ea8 it passed, and the reset asserted 9.38 us after
the write, when the frame had ended:

```
[    8.432367 ms] tx domain in reset
[   10.169775 ms] wire: 35 frames, 35 datagrams, 3012 points, longest point latency 63.604 us
[   10.169776 ms] PASS dr1_reset_tx (30.7 s)
```

The netlist of 89b2ea8 (synthesized before a comment in `pg_clocks` was
reworded) was routed on seeds 1 to 4 like the others. It places 60,859
`TRELLIS_COMB` and 29,591 flip-flops.

| Route | Commit | core_clk | sram_clk | tx_clk | head_clk[0..3] | Hold | Crossings |
|---|---|---|---|---|---|---|---|
| seed 1 | 89b2ea8 | 59.45 | 120.05 | 176.43 | 114.76, 121.27, 88.50, 82.08 | 0 | pass, tx to core 1.43 ns |
| seed 2 | 89b2ea8 | 52.50 | 111.74 | 177.09 | 112.52, 120.12, 102.95, 89.01 | 0 | pass, tx to core 1.43 ns |
| seed 3 | 89b2ea8 | 59.72 | 115.45 | 172.38 | 112.16, 114.86, 93.97, 81.27 | 0 | pass, tx to core 1.44 ns |
| seed 4 | 89b2ea8 | 57.33 | 146.16 | 175.59 | 113.58, 104.80, 101.97, 92.03 | 0 | pass, tx to core 2.00 ns |

The tx clock is set by the EBR output on all four seeds (5.65 to 5.80 ns),
and its reset nets take 1.22 to 1.65 ns to the buffers and 3.58 to 4.78 ns
from the buffers. Seed 4 meets every clock that has logic, the SRAM clock
included (its worst path is a read word into a read-data queue's LUT RAM,
6.84 ns). `rgmii_rxc` has no timed logic yet, so `scripts/timing_report.py`
still fails every seed on its missing clock. The core clock on seed 2 has 0.95 ns of slack
left, on a path from a head word FIFO's EBR output through the bridge's
take logic (19.05 ns), which no reset touches.

## Not checked

Seeds 3 and 4 were routed only at 89b2ea8, and `make pack-ci` itself was
not run. Only the seed 1 image of 36ac314 was packed. The same-cycle release of every copy follows from their equal
depth and was not tested cycle by cycle. The testbench takes the end of a
reset from the synchronizer outputs in `pg_top`, which lead the units by one
edge. The four-state run of the whole design was not made. The fan-out and
reset path figures come from scripts kept outside the repository, which read
the synthesized netlist and the detailed nextpnr report.

No test reaches the drain limit of a commanded tx reset (`tx_active` stuck
high for 1,024 core cycles), and only the probe above, which is not
committed, aims a tx reset at a frame. `dr1_reset_tx` could do the same and
refuse a cut frame now. The crossings page does not yet list `tx_hold` and
`tx_active`, which the clocks and resets page does.
