# Two full-length runs at 1cd319a

```
make tb-full TB_FULL_TESTS="full_length_static full_length_interference" TB_JOBS=2 TB_FULL_JOBS=2
```

Two of the five full-length scenes ran on commit 1cd319a, the design of the
release routes, two at a time beside the final routes and coverage run, in
35 minutes. These two were chosen because every return passes in the
static scene, which loads the lanes' back stage most now that a passing
return takes seven cycles, and the interference scene rejects half of them.
Both passed, with the figures of 8825e42 to the last digit.

```
[  211.703689 ms] PASS full_length_static (1999.9 s)
[  211.701429 ms] PASS full_length_interference (2009.3 s)
```

| Figure | Target | static | interference |
|---|---|---|---|
| Points on the wire | 4.608 M/s at most | 4.6027 M/s | 4.6023 M/s |
| SRAM history accesses | 18.4 M/s | 18.431 M/s | 18.431 M/s |
| Point datagrams | 37,770/s | 37,726/s | 37,721/s |
| RGMII wire rate | 465 Mb/s | 465.0 Mb/s | 464.9 Mb/s |
| Longest latency, pins to last byte | under 1 ms | 255.9 us | 258.1 us |
| Drops, errors, losses | none | 0 | 0 |

The crosstalk, noise and moving scenes were not run at 1cd319a; they last
passed at b7aab62 (`runs/full_length_8825e42.md`).
