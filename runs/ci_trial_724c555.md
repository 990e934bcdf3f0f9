# CI trials of 724c555 and its README commits

`.ci/run` ran on fresh clones of main with an empty `HOME`, on the shared
build machine, each time beside other runs:

```
git clone /work/main ci_trialN && cd ci_trialN
HOME=<empty> CI=true bash .ci/run
...
test: every check passed and the CI image packs
```

| Clone | Beside it | Result | Wall time |
|---|---|---|---|
| d54d05a | the start of a release run | fail: `pm_same_address` in the CI set, and the CI image's crossing check (core to sram 8.58 ns against 7.50 ns) | 28 min 35 s |
| 724c555 | the first 25 minutes of the release run of 724c555 | pass, CI set 70 of 70, mutants 25 caught and 5 listed | 25 min 3 s |
| 2d28f2c (724c555 with README commits) | the last two full-length scenes of that release run, two cores | pass, CI set 70 of 70, mutants 25 caught and 5 listed in 487 s | 18 min 12 s |

The failure at d54d05a had two causes. `pm_same_address` holds lane 2's
history port at a rejoin with the old pixel's write pending, and the drain
before the first visit of the new epoch then waited for that write for as
long as the port was held. 724c555 makes the drain wait for the history
slots and the back stage only, because the history unit sends a pending
write ahead of any read. The crossing failure was the core reset flop of
the SRAM wrapper placed far from the SRAM side's read-data queue reset
synchronizer on seed 1 of that netlist; on 724c555's netlist the CI image
(equal to release seed 1) has that crossing at 4.11 ns, and the release
seeds at 3.32 to 5.72 ns. The README lists the crossing as placement-bound.

The CI image of 724c555 meets every clock (core 55.69 MHz, tx 143.49,
rgmii_rxc 161.08, sram 169.06, heads 108.01 to 123.76) with hold 0, and its
placement is `runs/img/placement_ci_image.png`. No trial ran alone on the
machine, so 18 min 12 s is the closest figure to CI on an idle machine.
