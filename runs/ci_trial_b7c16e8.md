# CI trials at 1cd319a, b7c16e8 and 64012bb

`.ci/run` ran on fresh clones with an empty `HOME` and `CI=true`, on the
shared build machine with other runs beside it.

The trial of 1cd319a, the commit of the release routes, failed after 970 s
in `make fpga-check`: the clock and reset page's check of the reset buffers
found the board reset's buffer that the command decoder's table of resent
commands brought in, which the page's table had no row for, because the
check was written before the decoder's change was merged.

```
clock_page: FAIL: domain board has reset buffers and no row in the page's table
test: checks exited 2, the CI image 0
```

b7c16e8 gives that buffer its row on the clock and reset page and in the
check's list of domains, and changes nothing else. Its trial passed in 862 s
(14.4 minutes).

```
57 passed, 0 failed
mutants: 17 caught, 5 listed misses, 0 failed, of 22 rows in 220 s
plant-lane: every planted fault caught
clock_page: PASS
crossing_check: PASS, 14 pairs checked
pack-ci: build/pnr/ci/pg_top.bit, 1502800 bytes
test: every check passed and the CI image packs
```

The CI image's route gave the figures of seed 1 of the release routes
(core_clk 60.55, rgmii_rxc 126.09 MHz, `runs/release_1cd319a.md`), since the
netlist, options and seed are the same. The top-level DR-8 plant failed its
test as it must. The commits after b7c16e8 change only the README and run
records.
