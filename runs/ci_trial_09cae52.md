# CI trial of 09cae52

A fresh clone of 09cae52 (the release candidate: the interferer count, the
receive filter's compare without an inside expression, and `make
xcheck-top` in CI) ran `.ci/run` with an empty `HOME`. It ran beside a
`make release` of the same commit, which kept up to ten more cores busy.

```
81 passed, 0 failed                      (model tests)
69 passed, 0 failed                      (CI set)
mutants: 25 caught, 5 listed misses, 0 failed, of 30 rows in 587 s
xcheck-top: pass
pack-ci: build/pnr/ci/pg_top.bit, 1545303 bytes
test: every check passed and the CI image packs

real    22m15.645s
```

The run passed, in 22 min 16 s against 17 min 59 s for a4cb3d2, which ran
beside lighter work. The planted-fault rows alone took 587 s against 429
s there. `runs/img/placement_ci_image.png` is drawn from this run's route
of seed 1 (92,706 placed cells).

## Second trial, with less beside it

A second fresh clone of 09cae52 ran `.ci/run` with an empty `HOME` while
only the release run's last two full-length scenes (two cores) ran beside
it. It passed in 18 min 42 s (CI set 69 of 69, `xcheck-top: pass`,
`mutants: 25 caught, 5 listed misses, 0 failed, of 30 rows in 483 s`),
within the twenty minutes aimed at.
