# Packer out-of-context timing

The packer is timed on the LFE5U-85F-8BG381 with `scripts/ooc.sh`, static
placer, at a third above its clocks: core at 67 MHz and tx at 167 MHz. From
run 3 on, `make ooc-packer` times `pg_packer`, `pg_udp_tx` and `pg_mac_tx`
together through the wiring top `tests/unit/packer/pg_packer_ooc.sv`, so
the paths between the three modules are timed too. Seeds 2 to 4 run the same
command with `SEED=n`. Runs 1 and 2 timed the modules one at a time, and
run 2 was a working copy between two commits, given here because it
decided the structure of the tx side.

| Run | Commit | Top | LUT4 | CCU2C | FF | EBR | core seed 1 | tx seed 1 | tx seeds 2, 3, 4 |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 4048550 | `pg_packer` | 1,398 | 177 | 925 | 6 | 111.53 | 388.50 | - |
| 1 | 4048550 | `pg_udp_tx` | 734 | 67 | 350 | 0 | - | 151.38 FAIL | - |
| 2 | before 4871874 | `pg_packer_ooc` | 2,295 | 264 | 1,487 | 6 | 107.45 | 156.40 FAIL | - |
| 3 | 4871874 | `pg_packer_ooc` | - | - | 1,521 | 6 | 114.14 | 181.75 | - |
| 4 | 2dda221 | `pg_packer_ooc` | - | - | 1,521 | 6 | 110.57 | 188.08 | 179.18, 184.84, 178.00 |
| 5 | f57c9a0 | `pg_packer_ooc` | - | - | 1,520 | 6 | 108.11 | 162.95 FAIL | 182.45, 159.52 FAIL, 175.72 |
| 6 | b79e5de | `pg_packer_ooc` | 2,289 | 260 | 1,521 | 6 | 109.00 | 180.38 | 173.10, 184.47, 190.26 |
| 7 | 37ed681 | `pg_packer_ooc` | 2,318 | 257 | 1,664 | 6 | 104.70 | 194.48 | 190.84, 190.37, 195.92 |
| 8 | 0a89d32 | `pg_packer_ooc` | 2,311 | 257 | 1,664 | 6 | 103.31 | 186.36 | 182.78, 196.50, 195.12 |

Frequencies are nextpnr's routed Fmax in MHz. LUT4, CCU2C and FF are yosys'
counts. A dash is a figure that the run did not produce or that was not
kept. At run 6, nextpnr reports 2,947 `TRELLIS_COMB` (LUT4 and carry
halves, with the 2 LUTRAM cells that hold the per-slot point counts) and
the core clock meets 67 MHz on all four seeds (109.00, 111.77, 107.89 and
107.32 MHz), with no hold violation on any seed. The specification's
estimate for the unit is 3,000 LUTs and 8 EBR.

## Run 1: lengths into the checksum sum

`pg_udp_tx` alone missed 167 MHz.

```
ERROR: Max frequency for clock 'tx_clk': 151.38 MHz (FAIL at 167.00 MHz)
```

The path ran from the payload length through the UDP length adder, the
length term of the pseudo-header and a three-input add with the end-around
carry. The lengths and the length term are now registered when the
descriptor is read, and the sums became plain 20-bit accumulators that are
folded twice at the end. The `pg_packer` run timed the buffer read only up
to its output port, so its 388.50 MHz said nothing about the EBR.

## Run 2: the MAC length compare and the EBR output

With the sums pipelined (one registered term a cycle, the add and fold
controls registered) `pg_udp_tx` alone reached 197.32 MHz and `pg_mac_tx`
alone 192.68 MHz. Timed together, the tx side fell to 156.40 MHz on the
MAC's `count + 1 < 60` (an adder and a compare ahead of its state), which a
registered minimum-length flag replaced. That gave 172.89 MHz, and the next
path was the EBR read.

```
Info:   clk-to-q  4.26  4.26 Source packer.point_buffer.mem.0.3.DOB0
Info:      setup  0.00  5.78 Source udp.ip_term_...TRELLIS_FF_Q_1.DI
```

Yosys does not take a second read register into the DP16KD's output
register, so each RAM output now has its own holding register and the ring
select follows it. The read latency grew from one cycle to two. The
checksum sum was also moved alongside the start of the frame, so the
longer read costs no gap between frames.

## Run 5: the last-byte compare after a core-side change

Run 5 changed only the core side (the fill logic's core reset now asserts on
a clock edge), but seeds 1 and 3 missed on tx.

```
Info: Max frequency for clock 'tx_clk': 162.95 MHz (FAIL at 167.00 MHz)
```

The path went from the byte position through the 11-bit compare with the
last position, the slot take and the MAC's start logic, seven LUT levels
spread over four columns. The last-byte flag is now registered one byte
ahead, which run 6 shows on all four seeds.

## Crossings

nextpnr reports the worst path of each crossing direction. At run 6 the
written count reaches its first synchronizer flop in 0.92, 1.18, 0.96 and
0.94 ns on seeds 1 to 4, and the sent count in 1.13, 0.94, 1.15 and
1.11 ns, well inside the bounds on the packer page (8 ns and 20 ns).

## Unit testbench at run 6

`make unit-packer`, `make plant-packer` and `make coverage-packer` at
b79e5de, seed 1:

| Scenario | Points accepted | Received | Point datagrams (flushed) | Responses | Gap min | Latency max |
|---|---|---|---|---|---|---|
| basic, FLUSH_US 20 | 7,961 | 7,961 | 100 (100) | 45 | 12 | 30.2 us |
| rate, 4.608 M/s, FLUSH_US 250 | 18,402 | 18,402 | 151 (1) | 10 | 12 | 260.4 us |
| burst, every lane always valid | 9,890 | 9,890 | 82 (1) | 12 | 12 | 251.5 us |
| slow, FLUSH_US 50 | 65 | 65 | 31 (31) | 8 | 12 | 51.1 us |
| immediate, FLUSH_US 0 | 974 | 974 | 974 (974) | 26 | 12 | 12.5 us |
| core_reset, 6 resets | 12,028 | 11,922 | 149 (144) | 71 | 12 | 30.9 us |
| tx_reset, 6 resets | 12,676 | 12,305 | 153 (153) | 67 | 12 | 30.6 us |
| both, 4 and 4 resets | 12,025 | 11,719 | 146 (142) | 75 | 12 | 31.3 us |

The points not received were all accepted within FLUSH_US + 150 us before
a reset. The rate scenario's only partly filled datagram is the last one,
flushed after the traffic stopped, and its lanes never waited more than 19
cycles, which is the arbitration between lanes. The burst scenario took
9,890 points in its 1 ms of traffic, at the wire's limit, with every gap
exactly 12 bytes. In the reset scenarios 3 frames were cut by tx resets, 33
response words were dropped after a cut, and every port took its first
transfer 20 ns after the fill logic left reset. All four planted faults
failed their runs, and all 319 line points of `rtl/packer` were hit.

Three checks were also seen to fail once on a mutant in a private build
folder. A sum that runs past the fetch of the checksum word failed the
ordering check. A MAC that ignores `tx_hold` failed the polite-reset check on
seeds 1 and 2, but passed on seed 3, where no polite reset met a frame. An
unreachable statement added to the MAC failed the coverage check.

## Not checked

The runs time the unit alone, with its ports unconstrained, so the paths
from the lanes and the registers into the packer and from `gmii_txd` to the
I/O cells are timed only in the full image. The four seeds of f5c4153 were
run but their logs were overwritten before they were recorded. The reset
hazards are fixed by reasoning only, because Verilator does not model an
asynchronous reset that lands inside a clock edge. Line coverage is weak
here, since any single scenario runs every line.

## Run 7: the header word in the full device

The first route of the whole design with router2 (seed 1, static placer)
missed the tx clock at 124.49 MHz. Its worst path was 8.03 ns, of which
6.74 ns was routing, into the header word register of `pg_udp_tx`.

```
clk-to-q 0.40  gate.udp_tx.fetch_in_payload ... TRELLIS_FF_CE.Q
routing  4.09  (118,91) -> (112,88)   -> gate.udp_tx.ip_term_LUT4 ... .C
setup         -> gate.udp_tx.header_value_TRELLIS_FF_Q_11.DI
```

The source is a bit of the header word counter, which yosys names after
the enable that it derives from `fetch_in_payload`. The counter drove an
11-way select of 32-bit words, some of them with logic of their own (the
inverted IPv4 sum and the UDP checksum with its compare against 0xFFFF),
so every counter bit fanned out to about a hundred LUTs and the word was
five to seven LUT levels from it. In the unit the logic sits close
together, so run 6 still reached 173 to 190 MHz. In the whole device one
net of that fanout took 4.09 ns.

The checksums are now stored in registers two folds after the last term,
at the same cycle in which the third fold used to end, so the margin of 14
cycles before the IPv4 checksum word is fetched is unchanged. Every header
word is built from registers, a one-hot select steps through the words,
and the word passes two register stages (pairs of words, then the OR of
the pairs), which the two-cycle buffer read already left room for. The
word fetch strobe is flagged one byte ahead. The MAC's steps are one-hot
with a count-end flag set one cycle ahead, so `byte_ready` is a register,
and the count is six bits wide. The ring registers its available flag from
the count after the take, so a new slot is seen one tx cycle later.

`make ooc-packer` on seeds 1 to 4 at 37ed681 is limited on every seed by
the same path, from the buffer EBR output to its holding register.

```
Info:   clk-to-q  4.26  4.26 Source packer.point_buffer.mem.0.0.DOB5
Info:    routing  0.88  5.14 Net packer.point_rd_data[5] (78,46) -> (78,48)
Info:      setup  0.00  5.14 Source udp.buf_rd_data_LUT4_Z_8_C_TRELLIS_FF_Q_1.M
```

The EBR's 4.26 ns clock-to-output leaves the unit near 200 MHz whatever the
logic does, because yosys maps no read register into the DP16KD's output
register. In the whole device this net has 3.7 ns of the 8 ns tx period.

To see the tx logic behind that path, the unit was also timed as a working
copy in which both buffers were cut to 16 words, so that yosys maps them to
LUT RAM, with tx constrained at 250 MHz. This probe is not a make target.
Its before column is the previous commit's `rtl/packer`.

| tx Fmax (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| `make ooc-packer`, run 6 (b79e5de) | 180.38 | 173.10 | 184.47 | 190.26 |
| `make ooc-packer`, run 7 (37ed681) | 194.48 | 190.84 | 190.37 | 195.92 |
| probe, previous commit | 185.08 | 180.18 | 179.82 | 187.34 |
| probe, 37ed681 | 222.37 | 215.10 | 222.12 | 226.71 |

| Worst tx path | Length | LUT levels | Logic, routing |
|---|---|---|---|
| run 6, seed 1: MAC state to `byte_ready`, fetch and the header counter enable | 5.54 ns | 6 | 1.48, 4.07 ns |
| probe before, seed 1: header counter bit to `header_value` | 5.40 ns | 7 | 1.65, 3.75 ns |
| run 7, seeds 1 to 4: EBR output to its holding register | 5.10 to 5.25 ns | 0 | 4.26, 0.84 to 0.99 ns |
| probe 37ed681, seeds 1 to 4: byte position through its adder's carry to a MAC register | 4.41 to 4.65 ns | 3 or 4, and a carry | 1.58 to 1.76, 2.74 to 2.91 ns |

The first row was taken at the previous commit, which gave run 6's seed 1
figures exactly (109.00 and 180.38 MHz).

The core clock meets 67 MHz on all four seeds (104.70, 109.54, 110.69 and
109.23 MHz), with no hold violation on any seed. nextpnr reports 2,970
`TRELLIS_COMB`, 23 more than run 6, and 143 more flip-flops, mostly the
four 32-bit pair registers and the two stored checksums. The routed
crossing paths are 0.96, 1.21, 0.94 and 0.94 ns for a written count and
0.94, 0.97, 0.94 and 0.97 ns for a sent count.

`make lint-packer unit-packer plant-packer coverage-packer` pass at
37ed681. The four planted faults are caught as before, and all 254 line
points of `rtl/packer` are hit. The count fell from 319 because the MAC's
steps are now one equation a line.

| Scenario | Points accepted | Received | Point datagrams (flushed) | Responses | Gap min | Latency max |
|---|---|---|---|---|---|---|
| basic, FLUSH_US 20 | 7,961 | 7,961 | 100 (100) | 45 | 12 | 30.2 us |
| rate, 4.608 M/s, FLUSH_US 250 | 18,402 | 18,402 | 151 (1) | 10 | 12 | 260.4 us |
| burst, every lane always valid | 9,890 | 9,890 | 82 (1) | 12 | 12 | 251.5 us |
| slow, FLUSH_US 50 | 65 | 65 | 31 (31) | 8 | 12 | 51.1 us |
| immediate, FLUSH_US 0 | 969 | 969 | 969 (969) | 29 | 12 | 13.8 us |
| core_reset, 6 resets | 12,052 | 11,945 | 149 (144) | 73 | 12 | 31.1 us |
| tx_reset, 6 resets | 12,005 | 11,620 | 145 (145) | 71 | 12 | 30.4 us |
| both, 4 and 4 resets | 12,041 | 11,725 | 146 (142) | 74 | 12 | 30.2 us |

The frame content is the same as before. In a copy of the unit testbench
outside the repository, the previous commit's `pg_udp_tx` and `pg_mac_tx`
ran beside the new ones on the same inputs, and every output of both was
compared in every tx cycle. All eight scenarios on seed 1, and basic and
both on seeds 2 and 3, gave no difference. A MAC-only comparison of 3,000
frames of 1 to 140 bytes, with `tx_hold` drawn at random and one reset,
gave no difference either. Both comparisons were seen to fail on a mutant
(a header select that sets its first bit again at every step, and a count
end that fires again when a long frame's count wraps). The ring change
moves a take by one tx cycle at most, so the random scenarios draw slightly
different traffic from run 6 (immediate took 969 points instead of 974).

Each new testbench check was seen to fail once on a mutant in a private
build folder. A sum restarted at the fetch of header word 4 failed the
checksum ordering check, a fetch flagged at byte position 1 instead of 2
failed the fetch strobe check, and a MAC that enters PAD at the end of
every frame failed the one-hot check.

## Not checked at run 7

The whole design was not routed again with this change, so the 125 MHz tx
clock in the full device is expected from the figures above but not shown.
The tx logic figures come from the probe, which is a working copy and not
a make target. The probe's worst paths still run three or four LUT levels
and a carry from the byte position of `pg_udp_tx` into a MAC register,
because the synthesized logic reuses the position adder there. The
comparisons with the previous modules are not committed, because they need
the old sources beside the new ones.

## Run 8: the frame byte from a flop

The probe of run 7 showed the byte position of `pg_udp_tx` reaching a MAC
register through its adder and three or four LUT levels, because the frame
byte was a four-way select of the word register by position. The word
register now shifts one byte a cycle and `byte_data` is its top byte, so
the MAC takes each byte from a flop. The change is 0a89d32, and the ports
of `pg_udp_tx` behave exactly as before (the same side-by-side comparison
on all eight scenarios, seed 1, gave no difference).

`make ooc-packer` on seeds 1 to 4 is again limited on every seed by the
EBR output, now with 0.83 to 1.21 ns on its one net. The placer is free to
put the holding register up to 13 rows from the EBR (seed 2), because the
path still has 0.5 ns of slack at 167 MHz, so these figures move with the
seed and say nothing about the logic.

```
Info:   clk-to-q  4.26  4.26 Source packer.point_buffer.mem.0.1.DOB4
Info:    routing  1.21  5.47 Net packer.point_rd_data[13] (64,46) -> (64,59)
Info:      setup  0.00  5.47 Source udp.buf_rd_data_LUT4_Z_17_C_TRELLIS_FF_Q_1.M
```

| tx Fmax (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| `make ooc-packer`, run 8 (0a89d32) | 186.36 | 182.78 | 196.50 | 195.12 |
| probe, 0a89d32 | 230.20 | 226.81 | 238.78 | 225.68 |

In the probe the worst tx paths are now 4.19 to 4.43 ns and no longer
share one cause: the fetch strobe into the buffer read enable (seed 1), the
checksum adder and its fold select (seed 2), the MAC's CRC step (seed 3)
and its step equations (seed 4), each with two to five LUT levels.

The core clock meets 67 MHz on all four seeds (103.31, 108.98, 110.47 and
110.28 MHz), with no hold violation on any seed. nextpnr reports 2,963
`TRELLIS_COMB`. The routed crossing paths are 0.92, 0.92, 0.95 and 0.94 ns
for a written count and 0.94 ns on every seed for a sent count.

`make lint-packer unit-packer plant-packer coverage-packer` pass at
0a89d32, the four planted faults are caught and all 251 line points of
`rtl/packer` are hit. The top-level CI set (`make tb-ci`) passed its 23
tests with these packer sources. The whole design was not routed again.

## Run 9: the reset cells

Commit 36ac314 holds the reset high inside `pg_reset_sync`, which the
packer uses for its tx-to-core handshake, and gives the packer's core and tx
sides, `pg_udp_tx` and `pg_mac_tx` their own reset buffers in `pg_gate`
(`runs/reset_tree.md`). The buffers are outside the unit, so this run sees
only the synchronizer change, and the tx reset port of the wiring top still
reaches the clear pins through an inverter.

| Run | Commit | TRELLIS_COMB | FF | core seeds 1 to 4 | tx seeds 1 to 4 |
|---|---|---|---|---|---|
| 9 | 36ac314 | 2,969 | 1,664 | 108.87, 104.03, 110.12, 101.55 | 190.95, 197.98, 198.45, 188.89 |

Every tx path is again the EBR output into its holding register (5.04 to
5.29 ns), and no seed has a hold violation. `make unit-packer plant-packer`
pass at 36ac314 with every planted fault caught. `make coverage-packer` was
not run.
