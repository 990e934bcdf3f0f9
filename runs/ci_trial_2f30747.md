# CI trials at eb193d9 and 2f30747

`.ci/run` ran on fresh clones with an empty `HOME` and `CI=true`, on the
shared build machine with other runs beside it.

| Commit | What it adds over release 1.0 | Result | Time |
|---|---|---|---|
| eb193d9 | the head receiver test's runs at seeds 1, 106 and 214, the resend model (outside CI), the release record | pass, CI set 57 of 57 | 959 s (16.0 min) |
| 2f30747 | the DR-54 fix in `pg_counter_answer`, the counter re-ask and trace gap tests, shared testbench steps | pass, CI set 61 of 61 | 1,039 s (17.3 min) |

```
plant-lane: every planted fault caught
mutants: 17 caught, 5 listed misses, 0 failed, of 22 rows in 283 s
61 passed, 0 failed
crossing_check: PASS, 14 pairs checked
pack-ci: build/pnr/ci/pg_top.bit, 1507092 bytes
test: every check passed and the CI image packs
```

The four new tests of the CI set (`counter_reask_head`, `counter_reask_rx`,
`counter_reask_early`, `trace_head_grouped`) add about 40 s of testbench
time, and the machine was shared, so the two trials are not a measure of
the change alone. The commits after 2f30747 change only the README, the
verification and interface pages and this record.
