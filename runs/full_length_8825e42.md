# Full-length top-level runs at commit 8825e42

```
make tb-full TB_FULL_JOBS=3
```

The five full-length scenes ran in Verilator on commit 8825e42, the design
with the lane front and back stage cuts, the register and counter crossing
cuts and the trace capture cuts merged, three at a time after one shared
power-up, on the shared build machine beside routing and coverage jobs.
Each scene is two rotations of 1,800 bins on four heads with four returns on
every shot, drifting by +40, -25, +10 and -60 ppm. Every test passed.

```
[  211.703689 ms] PASS full_length_static (1945.1 s)
[  211.701429 ms] PASS full_length_interference (1950.6 s)
[  211.697589 ms] PASS full_length_crosstalk (1940.2 s)
[  211.697409 ms] PASS full_length_noise (1768.9 s)
[  211.692130 ms] PASS full_length_moving (1757.9 s)
```

| Figure | Target | static | interference | crosstalk | noise | moving |
|---|---|---|---|---|---|---|
| Returns sent by the heads | 9.216 M/s | 9.2155 M/s | 9.2155 M/s | 9.2155 M/s | 9.2155 M/s | 9.2155 M/s |
| Points on the wire | 4.608 M/s at most | 4.6027 M/s | 4.6023 M/s | 4.6025 M/s | 4.6025 M/s | 4.6028 M/s |
| SRAM history accesses | 18.4 M/s | 18.431 M/s | 18.431 M/s | 18.431 M/s | 18.431 M/s | 18.431 M/s |
| Point datagrams | 37,770/s | 37,726/s | 37,721/s | 37,722/s | 37,722/s | 37,723/s |
| RGMII wire rate | 465 Mb/s | 465.0 Mb/s | 464.9 Mb/s | 464.9 Mb/s | 464.9 Mb/s | 465.0 Mb/s |
| Longest latency, pins to last byte | under 1 ms | 255.9 us | 258.1 us | 261.7 us | 261.0 us | 264.1 us |
| Drops, errors, losses | none | 0 | 0 | 0 | 0 | 0 |

Each test compares every lane's points and pixel writes with the model and
bounds each figure as the verification page states. For the three scenes
that 8937669 also ran (static, interference, moving), the rates match its
record (`runs/full_length_8937669.md`) to the digits given, and the longest
latency is within 0.1 us of it. The crosstalk and noise scenes were not
compared with an earlier record.

## Again at b7aab62

`make tb-full TB_FULL_JOBS=5` ran the five scenes again on b7aab62, whose
design equals that of the release routes (d789d68), with the packer's point
registers, the counter crossing fixes and the receive filter's changes. All
five passed with the same figures as above, to the digits given:

```
[  211.703689 ms] PASS full_length_static (1816.8 s)
[  211.701429 ms] PASS full_length_interference (1797.7 s)
[  211.697589 ms] PASS full_length_crosstalk (1799.2 s)
[  211.697409 ms] PASS full_length_noise (1815.1 s)
[  211.692130 ms] PASS full_length_moving (1820.4 s)
```
