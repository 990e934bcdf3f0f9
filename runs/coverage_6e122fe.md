# Whole test list and line coverage at 6e122fe

`make coverage TB_JOBS=4` ran the whole top-level list (63 tests) with line
coverage on commit 6e122fe, whose design equals that of the release routes
(d789d68). The first run on b7aab62 had used the coverage binary of 8825e42,
because the build's prerequisites were read empty (fixed in 6e122fe), so
its result is not kept. The report was made with the lcov cross-check
extended to the then arm of a conditional operator that no test takes (the
receive filter's position at 2,047); the count is unchanged by that.

```
62 passed, 1 failed
FAIL trace_depth_full: capture A of tokens alone lost events: done, capture 2, trigger entry, loss, 151 entries, trigger index 0x64, 1 lost, 493 written
Total                                    3317     3294   99.3      25
coverage: PASS, 99.3% of the design lines covered
```

`pm_dr27_reset_window` passes since the testbench's SRAM reset
bookkeeping was fixed. `trace_depth_full` passed at 8825e42 and fails here;
it is listed in `tb/known_failures.txt`, and its cause was not traced.

| Part | Lines | Covered |
|---|---|---|
| Whole design (`rtl/`, `fpga/`) | 3,317 | 3,294 (99.3%) |
| Receive path, command ring, decoder, arbiter, MDIO | 676 | 673 |
| Trace capture (`rtl/trace`) | 372 | 368 |
