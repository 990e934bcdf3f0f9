# The five full-length runs at 1cd319a

```
make tb-full TB_FULL_TESTS="full_length_static full_length_interference" TB_JOBS=2 TB_FULL_JOBS=2
make tb-full TB_FULL_TESTS="full_length_crosstalk full_length_noise full_length_moving" TB_JOBS=2 TB_FULL_JOBS=3
```

The five full-length scenes ran on commit 1cd319a, the design of the
release routes, in two batches beside the final routes, the coverage run
and two CI trials: the static and interference scenes first (35 minutes),
then the other three (32 minutes). The static scene, in which every return
passes, loads the lanes' back stage most now that a passing return takes
seven cycles. Every scene passed, with the figures of 8825e42
(`runs/full_length_8825e42.md`) to the last digit.

```
[  211.703689 ms] PASS full_length_static (1999.9 s)
[  211.701429 ms] PASS full_length_interference (2009.3 s)
[  211.697589 ms] PASS full_length_crosstalk (1845.4 s)
[  211.697409 ms] PASS full_length_noise (1845.4 s)
[  211.692130 ms] PASS full_length_moving (1855.4 s)
```

| Figure | Target | static | interference | crosstalk | noise | moving |
|---|---|---|---|---|---|---|
| Points on the wire | 4.608 M/s at most | 4.6027 M/s | 4.6023 M/s | 4.6025 M/s | 4.6025 M/s | 4.6028 M/s |
| SRAM history accesses | 18.4 M/s | 18.431 M/s | 18.431 M/s | 18.431 M/s | 18.431 M/s | 18.431 M/s |
| Point datagrams | 37,770/s | 37,726/s | 37,721/s | 37,722/s | 37,722/s | 37,723/s |
| RGMII wire rate | 465 Mb/s | 465.0 Mb/s | 464.9 Mb/s | 464.9 Mb/s | 464.9 Mb/s | 465.0 Mb/s |
| Longest latency, pins to last byte | under 1 ms | 255.9 us | 258.1 us | 261.7 us | 261.0 us | 264.1 us |
| Drops, errors, losses | none | 0 | 0 | 0 | 0 | 0 |

The heads sent 9.2155 M returns/s in each scene. The point latency is
counted to the last byte on the wire, so the one core cycle that the
bridge's FIFO register adds and the lanes' extra cycle per passing return
do not show at the 0.1 us of the table.
