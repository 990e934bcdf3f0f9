# Full-length top-level runs at commit 8937669

```
make tb-full BUILD=build/fullrate TB_FULL_PROGRESS_S=300
```

The three full-length tests ran in Verilator on commit 8937669, three at a
time after one shared power-up, on the shared 15-core build machine while
other coverage, netlist and testbench jobs ran beside them (load average
10 to 15). Each scene is two rotations of 1,800 bins on four heads with
four returns on every shot, drifting by +40, -25, +10 and -60 ppm, played
from the end of the history clear. The logs are in
`build/fullrate/tb/full/logs`, the run's summary in
`build/fullrate/tb/full/run.log` and the model's rates of each scene in
`build/fullrate/tb/full/*.rates`. All three tests passed.

```
PASS full_length_static: [  208.627621 ms] PASS full_length_static (4310.0 s)
PASS full_length_interference: [  208.625441 ms] PASS full_length_interference (4332.8 s)
PASS full_length_moving: [  208.615962 ms] PASS full_length_moving (4355.2 s)
3 passed, 0 failed
```

## Rates against the targets

Each rate is the count of its events over the time from the first to the
last of them. Targets are those of the rates page, and the bounds are the
ones that the test enforces (the verification page, Full-length runs).

| Figure | Target | static | interference | moving | Bound | Result |
|---|---|---|---|---|---|---|
| Returns sent by the heads | 9.216 M/s | 9.2155 M/s | 9.2155 M/s | 9.2155 M/s | at least 9.2151 M/s | pass |
| Returns accepted by the receivers | every one sent | 1,843,200 | 1,843,198 | 1,843,200 | every RETURN of the scene | pass |
| Shots at the gate | 2.304 M/s | 2.3039 M/s | 2.3039 M/s | 2.3039 M/s | every SHOT (460,800) | pass |
| Points on the wire | 4.608 M/s at most | 4.6027 M/s | 4.6023 M/s | 4.6028 M/s | the model's count, at most 2 a shot | pass |
| Points | | 921,253 | 921,150 | 921,218 | equal to the model's | pass |
| Points over the two-point limit | reported | 921,126 | 0 | 911,443 | none | reported |
| SRAM history accesses | 18.4 M/s | 18.431 M/s | 18.431 M/s | 18.431 M/s | 4 reads and 4 writes for each of 460,800 visits, at most 93 M/s | pass |
| SRAM busy fraction | 14% | 13.82% | 13.82% | 13.82% | at most 70% | pass |
| Point datagrams | 37,770/s | 37,726/s | 37,721/s | 37,723/s | one under 122 points, one flushed | pass |
| RGMII wire rate | 465 Mb/s | 464.1 Mb/s | 464.1 Mb/s | 464.1 Mb/s | under 1 Gb/s | pass |
| Longest latency, pins to last byte | 469 us budget | 255.9 us | 258.1 us | 264.2 us | under 1 ms | pass |
| Drops, errors, losses | none | 0 | 0 | 0 | none, one loss a head after its last word | pass |

Every RETURN token matched its word, with 246.7 ns to 333.1 ns from the
word's end at the pins to the observation port and a constant stamp offset.
All 460,800 pixel writes of each test equalled the model's, the lane
counters equalled the model's, and the packer's counters equalled what the
wire carried. No lane counted a queue-full or not-ready drop, a schedule
overrun or a filled visit, and no head counted a CRC, framing, sequence or
orphan error.

## Model and design

The points on the wire equal those of `pg_rates --lanes` on the same scene
files, which runs the model behind the ideal front end, without the FIFO and
synchronizer latency of the design.

| Scene | `pg_rates` points | Points on the wire |
|---|---|---|
| full_length_static | 921,253 | 921,253 |
| full_length_interference | 921,150 | 921,150 |
| full_length_moving | 921,218 | 921,218 |

The point rate sits below 4.608 M/s because the first bin of the first
rotation has no predecessor and votes below the threshold, and because the
measured span runs from the first datagram to the last. The moving scene
loses 10,248 returns below the threshold where targets enter pixels whose
neighbors saw another range (model report).

The longest latency is about FLUSH_US (250 us) plus 6 to 14 us. Each run
ends with one partly filled datagram, which the timer closes, so its oldest
point has waited the flush time. This was found by reasoning from the
datagram counts. These runs did not report the latency of points in full
datagrams, and the runs of 7eb6dc1 show it at 44 us.

## Wall time

| Step | Wall time |
|---|---|
| Power-up and history clear (7.86 ms simulated) | 68.0 s |
| First simulated millisecond of the scene, scene load included | 23 s |
| One simulated millisecond after the fifth, three tests in parallel | 21.5 s |
| Whole test, 200 ms played and the wind-down | 4,310 s to 4,355 s |
| Whole target, scene writing and model rates included | about 75 min |

The first millisecond was measured before the runs were left to go on:
23 s for it gave about 75 minutes for two rotations, under the 2.5 hours
that would have cut the runs short of the second rotation, so both full
rotations were run.

## Checks seen to fail

The rate table was seen to fail on two bad inputs, with a copy of the test
built with the 1,800-bin check set to 8 so that it would take the 8-bin
`tb_full_rate` scene. That copy differed from 8937669 only in that check,
in its progress steps, in one row label and in the wire rate's end
correction. Both runs' logs are in `build/fullrate/measure`.

| Bad input | Row that failed | Result |
|---|---|---|
| `+latency_bound_us=200` on a run whose longest latency was 253.9 us | latency, pins to last byte | FAIL, "1 rate bounds missed" |
| `short_clean` played as the full-rate scene (1.86 M returns/s) | returns sent by the heads | FAIL, "1 rate bounds missed" |

`make tb-full` with `TB_FULL_WALL=120s` and its scenes in a separate
folder was run to see the target fail on a time-out. The wall limit ended
the runner and its three test processes just after the power-up, the target
printed `tb-full: timed out after 120s` and make stopped with error 124
(`build/fullrate/tb_full_timeout_make.log`).

## What was not checked

* Three of the model's six full-length scene kinds ran. Crosstalk and noise
  ran later at 7eb6dc1 (`runs/full_length_7eb6dc1.md`).
* One SRAM seed (1) and one set of head offsets were run. No full-length
  scene carries link errors, outages, resets or parameter commits.
* The arbiter's rule of at least 80% bus use while requests wait was not
  measured, because the bus is under 14% busy at these rates.
* The full-length tests were not run on the synthesized netlist, in Icarus
  or with coverage.
