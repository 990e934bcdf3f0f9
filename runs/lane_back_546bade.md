# Lane back stage and history port cut to fewer logic cells, commit 546bade

The whole image with the command path and trace capture does not route,
and the lane is the largest unit, eight times over. Its back stage kept 16
vote sources of 17 bits in registers, loaded from the pixel, three line
buffer reads and the halo entries, and scored them through a 4:1 phase
mux and eight range compares of two 18-bit comparisons each. The history
port cleared the data field of every read request and kept the zero bits
of every candidate in its LUT RAM slots.

The changes, one commit each:

| Commit | Change |
|---|---|
| 14bdbee | read requests carry the pending write's data, the slots keep 132 bits |
| d20da03 | neighbors read from the line buffer again for every return, one a score phase |
| 6831804 | the candidate to update is chosen in the decision cycle through the same four range compares |
| 683f7be | a range agreement is one 17-bit subtraction from the low bound and a compare with twice the tolerance |
| a97b712 | both halo entries are matched and the result selected |
| b9c04c3 | the own sources and the open pixel are line buffer words (one cycle more a visit) |
| e516980 | each line buffer word has a valid bit, and the own entries are written invalid after a reset and at a rejoin (32 cycles) |
| 58bb4e9 | halo pixels are line buffer words, the lane's own writes wait a cycle behind one |
| 546bade | state numbers and halo field names kept for the top-level testbench |

A read of the line buffer that meets a write of the same word is held,
which never happens, because yosys otherwise builds a write bypass beside
the EBR. With the hold the log of 546bade reads:

```
Checking read port `\line_buffer.block.mem'[0] in module `\pg_lane_back': merging output FF to cell.
    Write port 0: don't care on collision.
mapping memory pg_lane_back.line_buffer.block.mem via $__PDPW16KD_
```

## One lane

Each module synthesized alone from the design's sources with the FPGA
cells, comparisons mapped to LUTs and then `synth_ecp5 -nowidelut`, at
`LANE` = 2. Positions are LUT4 + 2 x CCU2C + 6 x DPR16X4.

| Module | Commit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | Positions |
|---|---|---|---|---|---|---|---|
| `pg_lane_back` | 9213257 | 1,859 | 68 | 0 | 1,141 | 3 | 1,995 |
| `pg_lane_back` | d20da03 | 1,436 | 65 | 0 | 931 | 3 | 1,566 |
| `pg_lane_back` | 6831804 | 1,265 | 65 | 0 | 926 | 3 | 1,395 |
| `pg_lane_back` | 683f7be | 1,073 | 92 | 0 | 909 | 3 | 1,257 |
| `pg_lane_back` | a97b712 | 1,043 | 92 | 0 | 909 | 3 | 1,227 |
| `pg_lane_back` | b9c04c3 | 888 | 92 | 0 | 842 | 3 | 1,072 |
| `pg_lane_back` | e516980 | 827 | 95 | 0 | 816 | 3 | 1,017 |
| `pg_lane_back` | 546bade | 782 | 95 | 0 | 680 | 3 | 972 |
| `pg_lane_history` | 9213257 | 214 | 0 | 46 | 324 | 0 | 490 |
| `pg_lane_history` | 14bdbee | 69 | 0 | 43 | 312 | 0 | 327 |
| `pg_lane` | 9213257 | 4,035 | 403 | 94 | 2,876 | 10 | 5,405 |
| `pg_lane` | 546bade | 2,813 | 430 | 91 | 2,415 | 10 | 4,219 |

`pg_lane_back` at `LANE` = 1 goes from 1,991 to 969 positions. The lane
saves 1,186 positions, about 9,490 for the eight.

## Whole image with the command path and trace capture

`make utilization SYNTH_DEFINES=` on 9213257 and on 546bade. The units
outside the lanes move by a few hundred LUT4 equivalents between the two
runs, although their sources are the same, because the design is
synthesized flat.

| Design | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | Gate lane (8), LUT4 equivalents | LUT4 + 2 x CCU2C + 6 x DPR16X4 |
|---|---|---|---|---|---|---|---|
| 9213257 | 50,118 | 5,317 | 839 | 43,087 | 126 | 40,200 | 65,786 (78.7%) |
| 546bade | 41,909 | 5,523 | 815 | 39,387 | 126 | 32,471 | 57,845 (69.2%) |

The image was not placed or routed, so whether router2 now converges on
it is not known.

## Tests

| Run | Result |
|---|---|
| `make lint` | clean |
| `make unit-lane` | 19 of 19 runs pass |
| `make xcheck-lane` | passes. It had failed to build in Icarus from d20da03 to e516980, on indexed writes of struct members in an `always_comb`, which 58bb4e9 removed |
| `make rates-lane` | both runs pass, 9 and 36 tokens, 199 and 382 cycles (4f19db4: 9 and 36, 199 and 381) |
| `make tb-ci -j2` | 47 passed, 0 failed (5.3 minutes) |
| `clear_recovery` | passes, queue peak 7 tokens, every lane through a visit 28.3 us after the outage (1463b72: 29.2 us), longest point latency 259.4 us |
| `stall_recovery` | passes, every lane back within 56 tokens 167.6 us after the stall (1463b72: 168.1 us), 241 schedule overruns (240), longest point latency 328.2 us |

```
recovery: queue peak 7 tokens, every lane at or below 56 tokens 0.000 ns and through a visit 28.259 us after the outage, last refusal none and last overrun none after it, 0 SHOTs refused and 0 schedule overruns in all, longest point latency 259.390 us
recovery: queue peak 455 tokens, every lane at or below 56 tokens 167.635 us and through a visit 1.460 us after the outage, last refusal none and last overrun 46.859 us after it, 0 SHOTs refused and 241 schedule overruns in all, longest point latency 328.196 us
```

Faults planted by hand in copies of the back stage, each run against
`make unit-lane`: the halo entry on the wrong score phase (17 of 19 runs
failed), the open pixel's word read as the own sources in the decision
cycle (3 of 19), the upper range bound exclusive (17 of 19), the own word
read as the open pixel's word (14 of 19, and the new check on held line
buffer reads in all 19), and the halo pixel written at the wrong parity
(17 of 19). Two passed all 19 runs: own sources that keep candidates of the
current rotation, and own entries written valid by the emptying at a
rejoin. A copy of the back stage of 9213257 that kept its valid flags
across a rejoin passed all 19 runs as well, so neither rule was exercised
before either, and the lane page lists both.

The plants of `tests/cases/tb_plants.txt` in the two files, each built
into a copy of the design and run against its top-level test, are in the
table below. `halo_epoch_check` lost its line in a97b712 and now removes
the epoch compare from the rewritten halo match. The planted fault M01 of
`tests/mutants.tsv`, which sits in the back stage, was run alone with
`scripts/mutants.py run --only M01` and caught.

| Plant (`make tb-plant-NAME`) | Test | Result |
|---|---|---|
| `halo_epoch_check` | `pm_stale_halo` | caught |
| `epoch_release` | `pm_first_bin` | caught |
| `release_after_join` | `pm_slow_rejoin` | caught |
| `lost_keeps_epoch` | `pm_lost_halo_wait` | caught |
| `fill_without_wait` | `pm_filled_halo` | caught |
| `lane_keeps_reads` | `pm_sram_reset` | caught |
| `trace_dropped_cause` | `trace_reset` | caught |

## Not run

`make test` as a whole, the whole-image place and route, the lane placed
alone (`make ooc-lane`), `make xcheck-top`, the netlist smoke test, the
whole test list and line coverage (`make tb-all`, `make coverage`), the
Murphi models, the other plants of `tests/cases/tb_plants.txt` and the
other rows of `tests/mutants.tsv` were not run on these commits. Commit
d025038 after 546bade only wraps a line of the back stage and corrects a
comment of the history port, and `make lint` (clean), `make unit-lane`
(19 of 19) and `make tb-ci -j2` (47 passed, 0 failed) were run on it again.
