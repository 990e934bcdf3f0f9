# CI trial of a4cb3d2

A fresh clone of a4cb3d2 (the interferer count, the receive filter's
registered decode, the trace capture cases and the planted-fault rows over
the added lines, all merged) ran `.ci/run` with an empty `HOME`, on the
shared build machine beside one full-length run and one coverage run.

```
ci: installing packages
tools: installing make g++ gcc python3 git coreutils time gawk rumur
tools: every tool found
...
81 passed, 0 failed                      (model tests)
69 passed, 0 failed                      (CI set)
plant-lane: every planted fault caught   (11)
mutants: 25 caught, 5 listed misses, 0 failed, of 30 rows in 429 s
timing_report: PASS
crossing_check: PASS, 14 pairs checked
pack-ci: build/pnr/ci/pg_top.bit, 1543461 bytes
test: every check passed and the CI image packs

real    17m58.657s
```

The run took 17 min 59 s against 17 min 16 s at 2f30747, within the twenty
minutes aimed at. It adds the CI set's eight new tests (six `ic_` tests and
two trace capture cases, 69 against 61), `make unit-interferers`,
`make plant-interferers`, nine more lane plants, the packer's record plants
and eight planted-fault rows. The CI image routed on seed 1 meets every
clock (core 55.94 MHz, rgmii_rxc 150.20 MHz), as the timing is printed in
CI and judged by the release routes.

Later commits change the testbench's rule for a record in a reset window
(c626da2, which the CI set's tests take unchanged) and pages and run
records.
