# Full-length crosstalk and noise runs at commit 7eb6dc1

```
make tb-full BUILD=build/fullrate TB_FULL_DIR=build/fullrate/tb/full_more \
  TB_FULL_TESTS="full_length_crosstalk full_length_noise" TB_FULL_PROGRESS_S=600
```

Commit 7eb6dc1 adds the crosstalk and noise scenes to the full-length set
and a report-only row with the longest latency of points that left in full
datagrams. The two tests ran side by side after one shared power-up on the
shared build machine, while the CI set ran beside them for its first ten
minutes. The other three tests of the set ran at 8937669
(`runs/full_length_8937669.md`) and were not run again. The logs are in
`build/fullrate/tb/full_more/logs`. Both tests passed.

```
PASS full_length_noise: [  208.621121 ms] PASS full_length_noise (4068.2 s)
PASS full_length_crosstalk: [  208.620702 ms] PASS full_length_crosstalk (4070.6 s)
2 passed, 0 failed
```

## Rates against the targets

| Figure | Target | crosstalk | noise | Bound | Result |
|---|---|---|---|---|---|
| Returns sent by the heads | 9.216 M/s | 9.2155 M/s | 9.2155 M/s | at least 9.2151 M/s | pass |
| Returns accepted by the receivers | every one sent | 1,843,200 | 1,843,200 | every RETURN of the scene | pass |
| Shots at the gate | 2.304 M/s | 2.3039 M/s | 2.3039 M/s | every SHOT (460,800) | pass |
| Points on the wire | 4.608 M/s at most | 4.6025 M/s | 4.6025 M/s | the model's count, at most 2 a shot | pass |
| Points | | 921,184 | 921,178 | equal to the model's | pass |
| Points over the two-point limit | reported | 0 | 0 | none | reported |
| SRAM history accesses | 18.4 M/s | 18.431 M/s | 18.431 M/s | 4 reads and 4 writes for each of 460,800 visits, at most 93 M/s | pass |
| SRAM busy fraction | 14% | 13.82% | 13.82% | at most 70% | pass |
| Point datagrams | 37,770/s | 37,722/s | 37,722/s | one under 122 points, one flushed | pass |
| RGMII wire rate | 465 Mb/s | 464.1 Mb/s | 464.1 Mb/s | under 1 Gb/s | pass |
| Longest latency, pins to last byte | 469 us budget | 260.7 us | 261.0 us | under 1 ms | pass |
| Longest latency, points of full datagrams | reported | 43.6 us | 43.9 us | none | reported |
| Drops, errors, losses | none | 0 | 0 | none, one loss a head after its last word | pass |

Every token matched its word (246.7 ns to 333.2 ns from the pins to the
observation port), all 460,800 pixel writes and the lane counters equalled
the model's, and the packer's counters equalled the wire.

The new row shows that a point in a full datagram left at most 44 us after
its RETURN word reached the pins. The longest latency overall, about
261 us, therefore comes from the one partly filled datagram at the end of
each scene, which the flush timer closes after FLUSH_US (250 us), as the
record of 8937669 had reasoned.

## Model and design

| Scene | `pg_rates` points | Points on the wire |
|---|---|---|
| full_length_crosstalk | 921,187 | 921,184 |
| full_length_noise | 921,178 | 921,178 |

In the crosstalk scene the wire carries three points fewer than
`pg_rates`, which runs the model behind the ideal front end. The
testbench's model, fed with the tokens and stamps that the design's
distributor produced, gives 921,184, and the design matches it point by
point. The three returns were not traced. The likely cause is a stamp that
the design's FIFO and synchronizer latency moves across a window edge, so
that an interferer falls in or out of a window. The other four scenes give
equal counts.

## Wall time

The power-up and history clear took 65.0 s. A simulated millisecond took
about 20 s of wall time with two tests in parallel, and each test 4,068 s
to 4,071 s. The whole target took about 70 minutes.

## Checks seen to fail

With the binary of 7eb6dc1, `full_length_static` was run on the 8-bin
`tb_full_rate` scene under the full-length name and failed at once with
"scene full_length_static has 8 bins a rotation, not 1800"
(`build/fullrate/measure/plant_bins.log`).

`make tb-ci` passed 31 of 31 with the testbench of 7eb6dc1 in 9.6 minutes,
and `make tb-dr8` still caught the swapped points
(`build/fullrate/tb_ci_make.log`, `build/fullrate/tb_dr8_make.log`).

## What was not checked

* The three scenes of 8937669 were not run again with the new latency row.
* One SRAM seed and one set of head offsets were run. No full-length scene
  carries link errors, outages, resets or parameter commits.
* The arbiter's rule of at least 80% bus use while requests wait was not
  measured at these rates.
