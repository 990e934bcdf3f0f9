# Line coverage at commit c35b46d

`make coverage TB_JOBS=4` built the top-level testbench of commit 77eca6c
with `--coverage-line` and ran the whole list (`+tests=all`) on the design of
commit c35b46d, four tests at a time after one power-up, on the shared build
machine. The logs, the merged data and the annotated sources are in
`build/cov/coverage`. All 39 tests passed and left their data files, with
27 more from the branches of `pm_dr27_reset_window` (23) and
`pm_dr26_double_reset` (4). The build took 65 s and the list 15 min 56 s of
wall time, with 61.2 s for the power-up clear and 525.1 s for the longest
test (`pm_dr26_double_reset`).

The testbench covers 1,897 of the 1,995 counted lines of `rtl/` and `fpga/`,
95.1%, against the bar of 90%. `make coverage-report` at commit 298f17b
judged the same data again with the same result. A second `make coverage
TB_JOBS=4` at commit 3645a47, whose testbench and design are those of the
first run, took 19 min 15 s with its build, passed all 39 tests and gave the
same total and the same uncovered lines.

```
coverage: merging 66 data files of 39 tests
coverage: per-line result agrees with verilator_coverage --write-info
Total                                    1995     1897   95.1      35
coverage: PASS, 95.1% of the design lines covered
```

## By unit

The units are those of the specification's resource table.

| Unit | Sources | Lines | Covered | % |
|---|---|---|---|---|
| Head receiver | `pg_head_rx` | 269 | 246 | 91.4 |
| Speed bridge and lane distributor | `pg_bridge` | 241 | 231 | 95.9 |
| Gate lane | `rtl/lane` | 628 | 623 | 99.2 |
| SRAM wrapper | `fpga/sram` | 179 | 179 | 100.0 |
| Point packer, UDP/IPv4 transmit, RGMII MAC | `rtl/packer` | 399 | 363 | 91.0 |
| Receive path, command decoder, register bus | `pg_regs` | 142 | 118 | 83.1 |
| Trace capture | not built | 0 | 0 | |
| Clocks, resets, cells, I/O and top | `rtl/common`, `fpga/cells`, `fpga/clk`, `fpga/io`, `pg_gate`, `pg_top` | 137 | 137 | 100.0 |
| Total | | 1,995 | 1,897 | 95.1 |

## By file

Files without a counted line (`pg_pkg`, `pg_lane_pkg`, `pg_clock_gate`,
`pg_head_io`, `pg_sram_io`, `pg_top`) are left out.

| File | Lines | Covered | % | Partly |
|---|---|---|---|---|
| `rtl/common/pg_async_fifo.sv` | 49 | 49 | 100.0 | 0 |
| `rtl/common/pg_clock_divider.sv` | 8 | 8 | 100.0 | 0 |
| `rtl/common/pg_ram_1r1w.sv` | 4 | 4 | 100.0 | 0 |
| `rtl/common/pg_reset_buffer.sv` | 4 | 4 | 100.0 | 0 |
| `rtl/common/pg_reset_sync.sv` | 9 | 9 | 100.0 | 0 |
| `rtl/common/pg_sync.sv` | 7 | 7 | 100.0 | 0 |
| `rtl/bridge/pg_bridge.sv` | 241 | 231 | 95.9 | 4 |
| `rtl/head/pg_head_rx.sv` | 269 | 246 | 91.4 | 1 |
| `rtl/lane/pg_lane.sv` | 17 | 17 | 100.0 | 0 |
| `rtl/lane/pg_lane_back.sv` | 232 | 229 | 98.7 | 2 |
| `rtl/lane/pg_lane_fifo.sv` | 9 | 9 | 100.0 | 0 |
| `rtl/lane/pg_lane_front.sv` | 207 | 205 | 99.0 | 4 |
| `rtl/lane/pg_lane_history.sv` | 38 | 38 | 100.0 | 0 |
| `rtl/lane/pg_lane_queue.sv` | 16 | 16 | 100.0 | 0 |
| `rtl/lane/pg_lane_schedule.sv` | 109 | 109 | 100.0 | 0 |
| `rtl/packer/pg_mac_tx.sv` | 57 | 57 | 100.0 | 0 |
| `rtl/packer/pg_packer.sv` | 23 | 23 | 100.0 | 1 |
| `rtl/packer/pg_packer_points.sv` | 87 | 87 | 100.0 | 1 |
| `rtl/packer/pg_packer_ram.sv` | 4 | 4 | 100.0 | 0 |
| `rtl/packer/pg_packer_response.sv` | 62 | 26 | 41.9 | 3 |
| `rtl/packer/pg_packer_ring.sv` | 29 | 29 | 100.0 | 0 |
| `rtl/packer/pg_udp_tx.sv` | 137 | 137 | 100.0 | 8 |
| `rtl/regs/pg_regs.sv` | 142 | 118 | 83.1 | 10 |
| `rtl/pg_gate.sv` | 1 | 1 | 100.0 | 1 |
| `fpga/clk/pg_clocks.sv` | 51 | 51 | 100.0 | 0 |
| `fpga/io/pg_rgmii_io.sv` | 4 | 4 | 100.0 | 0 |
| `fpga/sram/pg_sram_arbiter.sv` | 74 | 74 | 100.0 | 0 |
| `fpga/sram/pg_sram_controller.sv` | 81 | 81 | 100.0 | 0 |
| `fpga/sram/pg_sram_wrapper.sv` | 24 | 24 | 100.0 | 0 |

## Uncovered lines

Only the register bus unit is below 90%, but every one of the 98 uncovered
lines was read in the annotated sources and sorted below.

| Kind | Lines | Source lines | What they do |
|---|---|---|---|
| Part not built | 36 | `pg_packer_response` 84 to 102, 125 to 153 | response datagram assembly. `pg_gate` ties `resp_valid` low, because the command decoder is not built |
| Reachable, no test drives | 16 | `pg_regs` 99 to 106, 162 to 169 | read and write of the network registers 0x0010 to 0x0017 (MAC and IPv4 addresses, UDP ports, command port). The testbench's register port reaches them, but every test runs with their reset values, so no datagram is checked with other addresses or ports |
| Reachable, no test drives | 7 | `pg_regs` 247, 248, 252 to 256 | read of a seed register. The tests write every seed and read none back |
| Reachable, no test drives | 10 | `pg_bridge` 366, 367, 374 to 377, 386 to 389 | commit of a live head: arming, taking effect at the head's next ROTATION token with its APPLIED_ROTATION, and the seed copy started by it (DR-9, which has no test) |
| Reachable, no test drives | 13 | `pg_head_rx` 350 to 362 | repair of a lost ROTATION word from the SHOT of bin 0 that follows it. No run dropped a ROTATION word of a live head, because a scene has one ROTATION word per head and rotation and `errors` drops 1% of all words at random |
| Error, no test injects it | 1 | `pg_head_rx` 140 | a link cycle with one FRAME sample high (framing error). The head link model always sends both samples alike |
| Error, no test injects it | 2 | `pg_head_rx` 370, 371 | a sequence error of a live head, which no run made. The head counters printed by every test show no sequence error, because the RETURNs of a dropped SHOT are orphans |
| Defensive | 5 | `pg_regs` 259, `pg_lane_back` 308, 438, 548, `pg_lane_front` 432 | `default` arms of `case` statements over state and entry encodings that the registers never take |
| Defensive | 1 | `pg_lane_front` 231 | a RETURN token at the head of the queue with no open SHOT. The head receiver forwards only the RETURNs within their SHOT's count, and the distributor drops the RETURNs of a refused SHOT |
| Elaboration only | 7 | `pg_head_rx` 33 to 38, 40 | `crc_columns`, a constant function that fills `CRC_COLUMNS` at elaboration and never runs in simulation |

Without the part that is not built, the figure would be 1,897 of 1,959
lines (96.8%). No RTL line was added, removed or excluded to move it.

## Weaknesses

* Only 1,995 of the 6,886 lines of the 35 design sources hold a point.
  Continuous assignments without a conditional operator carry much of the
  datapath and are not measured (17 of the 267 lines of `pg_lane.sv` are
  counted).
* A line is covered when any instance ran it, so a path of one lane, such as
  the halo of the upper lane of a head, counts once any lane has run it.
* 35 covered lines hold a point that no instance ran (the `Partly`
  column), mostly the implicit `else` of a one-line `if` and one arm of a
  conditional operator. Counted as uncovered, they would give 1,862 of
  1,995 (93.3%).
* The figure is taken on the simulation build with `PG_TB_REG_PORT`, in
  which the testbench drives the register bus. The image ties the bus idle,
  so the register lines that count as covered here are not reachable from
  the pins of the image.
* Every data file includes the shared power-up, so the merged counts hold
  the power-up 66 times. This changes counts, not which lines are covered.
* One seed (1) was run.

## Checks of the script on bad inputs

Each fault below was planted in a copy in `build/cov/plant`, never in the
sources, and each made the report or the target fail. The same data without
a fault passed at 95.1%.

| Planted fault | Result |
|---|---|
| a line `C 'truncated` appended to the merged file | `line 3343: cannot parse "C 'truncated"` |
| every count of `pg_bridge.sv` set to zero | `83.5% of the design lines covered, below the bar of 90.0%` |
| one line point turned into a toggle point | `point of type 'toggle' (v_toggle/pg_clocks) in a line coverage build` |
| `clean.dat` removed from the data folder | `no coverage data from 1 tests: clean` |
| a stray `clean_old.dat` in the data folder | `unexpected file` |
| an empty `noise.dat` | `empty data file` |
| the report's span reading replaced by the point's own line | `lines of fpga/clk/pg_clocks.sv differ from the lcov output` |
| a runner that leaves every data file but exits 1 with one test failed | report passed, then `the test list failed (exit 1)` and the target failed |
| a runner that exits 1 with one test failed and leaves no file for it | `no coverage data from 1 tests: clean`, then `the test list failed (exit 1)` and the target failed |
| `+coverage=` given to the normal testbench build (`crosstalk`) | `FAIL crosstalk: coverage data not written` |

Not checked: a crash of a test in the middle of the list was not planted,
and the target was not run from a clean checkout.
