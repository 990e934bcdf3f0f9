# Line coverage and the whole test list at commit 4f9594d

`make coverage BUILD=build/cov4` ran the whole list (`+tests=all`) of the
design of commit 4f9594d (the lane input queue's three-word ring; no design
file has changed since) at commit 71c69ca, four tests at a time, on an
otherwise idle machine. All 46 tests passed, the longest being
`pm_dr26_double_reset` (260.5 s), and the run with its build took 559 s.

```
46 passed, 0 failed
coverage: FAIL, no coverage data from 5 tests: full_length_static full_length_interference full_length_moving full_length_crosstalk full_length_noise
```

The report failed because it expected a data file from every test of
`+list`, and the five full-length tests that joined the list after the
record of aeeb68c are run by `make tb-full`, not by the whole list. The
report now leaves out the tests that `+list` marks `full`, which is the
rule by which `+tests=all` picks its tests. Run again on the same data
files:

```
Total                                    1998     1949   97.5      33
coverage: PASS, 97.5% of the design lines covered
```

The counted lines grow from 1,995 to 1,998 with the ring, and all 19 of
`pg_lane_queue` are covered. The 46th test against the 45 of aeeb68c is `reset_values`, the
netlist smoke test's test, which the whole list also runs. The uncovered
lines are those of `runs/coverage_aeeb68c.md`.
