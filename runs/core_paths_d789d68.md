# Critical paths of the release routes of d789d68, and their fixes

The four release seeds of the whole image (netlist of `make synth` at
d789d68, floorplan of 18af035) were routed again with the release options
and `--sdf`, and gave the same figures as `runs/release_18af035.md`
(core_clk 52.92, 54.05, 48.40 and 49.98 MHz). nextpnr reports only the
worst path of each clock, so `scripts/endpoints.py` timed every endpoint of
`core_clk` (20.00 ns) and `rgmii_rxc` (8.00 ns) from the routed SDF. On
seed 3 its worst endpoint reproduces nextpnr's 20.66 ns path exactly.

## Worst twenty endpoints, grouped

Slack in ns of the worst endpoint of each group among the twenty worst
endpoint cells of each seed, with the count of those twenty in the group.
Levels count LUT and carry steps; wire is the sum of the path's net delays.

| Group (start -> end) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Levels | Logic / wire (ns) | Cause |
|---|---|---|---|---|---|---|---|
| lane line buffer read data -> open pixel update enable (`back.work` CE) | 1.10 (17) | 1.50 (18) | **-0.66** (2) | 0.90 | 12 to 14 | 6.4 to 7.1 / 11.3 to 14.2 | logic depth after a block RAM output (4.26 ns), fan-out 33 at the end |
| trace register address or buffer read -> trace head link `lost` | 1.74 (3) | 1.67 (2) | 0.93 (2) | **-0.01** (3) | 15 to 17 | 3.2 to 3.6 / 15.0 to 16.4 | wire across the device, then a count over 56 overflow flags behind the take (fan-out 56) |
| register block `bin_count` -> lane 7 pixel address adders | | | 0.68 (16) | | 11 to 26 | 2.0 / 17.1 | wire across the device, one register for eight lanes |
| bridge head FIFO block RAM output -> distributor `stage1` | 2.16 | 2.57 | 1.40 | 0.16 (15) | 13 | 6.6 / 13.0 | decision on the front word's type straight from a block RAM output, fan-out 130 |

```
seed 3  rank 1  slack -0.66  arrival 20.66  logic 6.42 wire 14.24  levels 12  maxfan 33
        gate.g_lane[4].lane.back.line_buffer.block.mem.0.2 -> gate.g_lane[4].lane.back.work_TRELLIS_FF_Q_104.CE
seed 3  rank 2  slack  0.68  arrival 19.32  logic 2.20 wire 17.12  levels 26  maxfan 31
        gate.regs.bin_count_TRELLIS_FF_Q_10 -> gate.g_lane[7].lane.history.allocate_pixel_..._TRELLIS_FF_Q.DI
seed 4  rank 1  slack -0.01  arrival 20.01  logic 3.62 wire 16.39  levels 17  maxfan 56
        gate.regs.trace_reg_addr_... -> gate.trace.head_events.lost_...
seed 4  rank 3  slack  0.16  arrival 19.84  logic 6.60 wire 13.23  levels 13  maxfan 130
        gate.bridge.head_fifo[1].word_fifo.block_storage.mem.0.2 -> gate.bridge.stage1_...
```

The receive clock's worst endpoints on seeds 2 and 3 (slack 0.03 and 0.02 ns,
125.44 and 125.27 MHz) were all in the receive filter: its position
register, the 11-bit compare that flags the payload, the payload write's
select (fan-out 46) and the ring write's address and data, 9 levels with
about 6 ns of wire.

## Fixes

| Group | Fix | Commit | Per-cycle check |
|---|---|---|---|
| lane open pixel update | compares of the open pixel registered a cycle before the choice; a passing return takes seven cycles | f1d98ab | lane harness, registered compares against the open pixel (failed 17 of 19 runs on a plant) |
| trace head link `lost` | count the overflows as if nothing were taken and subtract the granted count's when taken; same value every cycle | 151f851 | none needed (no retiming); unit-trace and plant-trace pass |
| `bin_count` | a kept copy per lane, a cycle behind the register | 0656519 | top-level testbench, every lane's copy against the register (plant `lane_bins_copy`) |
| bridge FIFO front word | the head FIFOs' front word in a register of flops (`OUTPUT_REGISTER`) | a0a60b3 | unit-cdc runs the FIFO with the register (failed on a plant) |
| receive filter payload flag | flag set from the next position | a84a6b5 | rx unit testbench, flag against the position (failed 783 times on a plant) |

## After

The netlist of the fixed design (rtl of a0a60b3, synthesized from the
working tree before that commit) routed on the four release seeds with the
same options: 33,377 LUT4 and 33,817 flip-flops against 33,024 and 33,167
before.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk before | 50 | 52.92 | 54.05 | **48.40** | **49.98** |
| core_clk after | 50 | 55.48 | 58.52 | 55.60 | 55.48 |
| rgmii_rxc before | 125 | 130.86 | 125.44 | 125.27 | 128.70 |
| rgmii_rxc after | 125 | 142.37 | 130.94 | 140.57 | 141.28 |
| sram_clk after | 133.33 | 172.65 | 166.89 | 192.12 | 152.65 |
| tx_clk after | 125 | 176.77 | 182.08 | 163.11 | 171.47 |

Every seed meets every clock with no hold violation, and the crossing
check passes on 14 pairs of each. The worst core endpoints after the fixes
are the lane's choice into the open pixel (1.90 to 2.95 ns of slack), the
bridge's take into its FIFO read (2.21 ns on seed 3) and the domain reset
request into the SRAM wrapper's request merge (2.03 ns on seed 4). The
worst receive endpoint is the payload write into the ring write address
(0.36 ns on seed 2), which is now 6 levels and mostly wire.

These routes are not the release routes: the counter read, decoder and
trace changes that follow change the netlist, and the release routes are
made again on the final commit.
