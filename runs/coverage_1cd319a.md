# Whole test list and line coverage at 1cd319a

`make coverage TB_JOBS=4` ran the whole top-level list (73 tests, the five
full-length scenes excepted) with line coverage on a fresh clone of 1cd319a
with an empty build folder, the commit of the release routes
(`runs/release_1cd319a.md`), beside those routes and the netlist smoke
test. It took 714 s, the coverage build included.

```
73 passed, 0 failed
coverage: merging 100 data files of 73 tests
coverage: per-line result agrees with verilator_coverage --write-info
Total                                    3412     3392   99.4      21
coverage: PASS, 99.4% of the design lines covered
```

`tb/known_failures.txt` lists no test. `trace_depth_full`, which failed at
6e122fe, passes since its test predicts the token that a trigger write's
mark costs (`runs/trace_depth_full_f97fbf7.md`), and `pm_dr27_reset_window`
passes since the testbench judges a discarded write by the port of the
cycle in which the lane offered it (`runs/reset_window_808dedf.md`). The
list now holds the four trace tests of the head link errors, filter writes
during a capture, a core reset in mid-traffic and the bound's cycle at the
SRAM filter, and the command tests of the tx reset race, a take at an rx
reset, resent commands and counter reads at a domain reset and after a
stale answer.

| Part | Lines | Covered |
|---|---|---|
| Whole design (`rtl/`, `fpga/`) | 3,412 | 3,392 (99.4%) |
| Receive path, command ring, decoder, arbiter, MDIO (`rtl/rx`) | 739 | 736 |
| Trace capture (`rtl/trace`) | 372 | 371 |
| Register block (`rtl/regs`) | 263 | 261 |
| Counter answer (`rtl/common/pg_counter_answer.sv`) | 15 | 15 |

Files with lines not reached: `pg_head_rx.sv` 278 of 285,
`pg_lane_front.sv` 246 of 252, `pg_lane_back.sv` 239 of 240, `pg_regs.sv`
261 of 263, `pg_cmd_decoder.sv` 395 of 396, `pg_mac_rx.sv` 61 of 62,
`pg_rx_filter.sv` 197 of 198 and `pg_trace_sram.sv` 14 of 15. The
annotated sources were not read line by line for this record. The method's
limits are those of `runs/coverage_c35b46d.md`: Verilator places a point on
only part of the lines, and a line counts as covered when any lane or head
ran it.
