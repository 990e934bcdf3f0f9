# CI trials of 1bb9f46 and 3ae8fc9

`.ci/run` ran on fresh clones of main with an empty `HOME`, on the shared
build machine:

```
git clone /work/main ci_trialN && cd ci_trialN
HOME=<empty> CI=true bash .ci/run
...
test: every check passed and the CI image packs
```

| Clone | Beside it | Result | Wall time |
|---|---|---|---|
| 1bb9f46 | the release run of 1bb9f46 (synthesis, routes, coverage) | pass, CI set 72 of 72 | 27 min 32 s |
| 3ae8fc9 | the release run's full-length scenes, netlist smoke and coverage at 3ae8fc9 | pass, CI set 72 of 72, mutants 25 caught and 5 listed | 24 min 35 s |
| 3ae8fc9 | nothing else of this project's | pass, CI set 72 of 72, mutants 25 caught and 5 listed in 479 s | 19 min 59 s |
| 68dafed (3ae8fc9 with README and run records) | nothing else of this project's | pass, CI set 72 of 72 | 24 min 23 s |

Against release 1.2 the CI set has two more tests (`fifo_room_stall_1500`,
about 25 s, and `fifo_room_restart`, about 35 s) and `make plant-front` ten
more faults, each a rebuild of the head or bridge unit testbench, which
took the trial alone on the machine to just under twenty minutes. The
last trial, with no other run of this project beside it either, took 24
minutes, so the time depends on the shared machine's load and is at the
twenty-minute aim rather than safely below it.

The CI image of 1bb9f46 and 3ae8fc9 (the same netlist) meets every clock
(core 56.75 MHz, sram 138.27, tx 141.18, rgmii_rxc 127.88, heads 108.64 to
118.54) with hold 0 and the crossing check, and equals seed 1 of the
release routes. Its placement is `runs/img/placement_ci_image.png`.
