# Whole test list and line coverage at 8825e42

`make coverage TB_JOBS=3` ran the whole top-level list (63 tests) with line
coverage on commit 8825e42, the design with the lane, register, counter and
trace cuts merged. The report was made again with the lcov cross-check of
916ff5b, since the first report stopped on an if line in trace capture's head
search whose branch no test takes (line 146 of `pg_trace_head.sv`), which
lcov counts as covered when its else branch runs and the line count does
not. The count is unchanged by that fix.

```
62 passed, 1 failed
FAIL pm_dr27_reset_window: lane 2 history write 1087: SRAM got pixel 57600 = 0..0, model writes pixel 84600 (18.919 ms)
Total                                    3276     3254   99.3      23
Bar 90.0%
coverage: PASS, 99.3% of the design lines covered
```

| Part | Lines | Covered |
|---|---|---|
| Whole design (`rtl/`, `fpga/`) | 3,276 | 3,254 (99.3%) |
| Receive path, command ring, decoder, arbiter, MDIO | 654 | 652 |
| Lanes (`rtl/lane`) | 673 | 666 |
| Trace capture (`rtl/trace`) | 372 | 368 |

`pm_dr27_reset_window` also fails on 9213257, so it broke before these
changes. Because `make coverage` reads no known-failure list, the target
exited with a failure while the coverage bar held. The cause was later found
in the testbench, which kept expecting a write that an SRAM reset had taken
while it was in the wrapper, and the test passes since that fix
(`runs/reset_window_write_lost.md`); the whole list was not run again. Since 8825e42 the receive
filter's last-byte flag and the rx counter fold's pending select are formed
a cycle early (d801cfb, 846ecbb), and the list was not run again on those
commits.
