# Lane pipeline model with the neighbor re-read, and the two back stage rules tested

The lane pipeline model compared a visit's neighbors with its reference once,
as the read data returned. Since the area cut of 546bade the back stage reads
c - 1, c and c + 1 from the line buffer again for every return, so the
neighbors must stay in place until the visit completes, which no model run
checked. Two rules of the back stage (a candidate of the current rotation kept
out of the own sources, the own line buffer entries emptied at a rejoin) had
no lane harness run that failed without them.

## Model

At 760650d the model keeps its line buffer entries by slot parity as the
design does, writes the own sources word after the take, waits for the
shot's return (late by any number of cycles at the edge channel), reads the
three neighbors again at the score and writes the visit after an arriving
halo pixel. It asserts that no read of a halo entry meets its write and that
the own sources and open pixel words are written before they are read.
`make model` and `make model-plant`, rumur v2025.02.02, gcc 12.4.0, two
verifier threads, both passed:

```
check: lane_pipeline: no error, 3986276 states, 30936432 rules, 118 s
check: lane_pipeline_link_drops_2_not_ready_drops_0: no error, 2680092 states, 20972451 rules, 74 s
check: lane_pipeline_no_report_at_completion: error: assertion: line buffer read meets a write of the same word, 214224 states, 1578802 rules, 5 s
check: lane_pipeline_no_own_write_waits: error: assertion: own sources read before they are written, 2853 states, 14767 rules, 0 s
model-plant: every planted bug is caught
```

| Run | States before (8f3f5ca) | States after | Time after |
|---|---|---|---|
| `lane_pipeline` | 1,448,647 | 3,986,276 | 118 s |
| `lane_pipeline`, `LINK_DROPS=2`, `NOT_READY_DROPS=0` | 999,177 | 2,680,092 | 74 s |
| `history_crossing` | 1,568,688 | 1,568,688 | 14 s |
| `history_crossing_reset_command` | 2,648,534 | 2,648,534 | 19 s |

Two copies of the model were run by hand with `REPORT_AT_COMPLETION` off,
to see what the re-read adds. Without the assertion on reads that meet a
write, the re-read finds the neighbor absent (300,862 states, 7 s). With
the neighbors compared only at the take, as before, the copy passes
(3,962,637 states, 101 s). `RELEASE_AFTER_JOIN` and `FILL_WAITS` are now
first caught at the read that meets the halo write.

A first version read the three neighbors in three cycles, as the design
does, with every return late. It took 8,208,309 states and 222 s, too close
to the 300 s limit, so the reads were put in one cycle and only an edge
channel's return is late (`doc/protocol_models.rst` says what that leaves
out).

## Lane harness

The harness records each visit that a lane drops while its port is down and
gives it to the model (`--exact-drops`), so a port outage is compared
exactly. Two runs were added, and `make plant-lane` builds a copy of the
lane without each rule:

| Run | Scene | Design | Copy without the rule |
|---|---|---|---|
| 20 | `rejoin_repeat`, rotation 2 repeated in a new epoch, lane 2 down for its bins 0 and 1 | pass, 32 visits dropped | `rejoin_keeps_entries`: lane 2 points differ at 293 (466 against 435) |
| 21 | `long_outage`, lane 2 down for 15.6 rotations of one bin | pass, 251 visits dropped | `own_keeps_current`: lane 2 points differ at 59 (117 against 113) |

Run 13 now uses `--exact-drops` and passes. Run 12 fails with it, on
its one discarded write, and keeps the looser check. Each added run takes
about 0.3 s. `make plant-lane` took 51 s, most of it in two Verilator
builds.

The top-level test `pm_stale_halo` already fails on the copy without the
emptying (`make tb-plant-rejoin_keeps_entries`):

```
FAIL pm_stale_halo: lane 2 point mismatch at 11.080966 ms: received head 1 channel 0 bin 1 index 0 range 3126 intensity 213 score 2 stamp 549926, model expects head 1 channel 0 bin 2 ...
tb-plant-rejoin_keeps_entries: pm_stale_halo caught the fault
```

## Not run

The RTL was not changed. `make lint` is clean, and `make unit-lane` (21 of
21) and `make plant-lane` (2 of 2 caught) pass from an empty lane build
folder in 69 s together. `make tb-ci`, the other top-level plants and
`make test` as a whole were not run on these commits.
