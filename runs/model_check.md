# Protocol model check

`make model` and `make model-plant` at commit b4a7bfd, rumur v2025.02.02,
gcc 12.4.0 (`-std=c11 -O2 -mcx16`), two verifier threads, on the shared
15-core machine. Both targets passed.

```
check: history_crossing: no error, 309747 states, 923485 rules, 3 s
check: lane_pipeline: no error, 1448647 states, 11369477 rules, 76 s
check: lane_pipeline_link_drops_2_not_ready_drops_0: no error, 999177 states, 7831730 rules, 44 s
model: every run passes
```

| Run | States | Rules fired | Time |
|---|---|---|---|
| `history_crossing` | 309,747 | 923,485 | 3 s |
| `lane_pipeline` | 1,448,647 | 11,369,477 | 76 s |
| `lane_pipeline`, `LINK_DROPS=2`, `NOT_READY_DROPS=0` | 999,177 | 7,831,730 | 44 s |

`make model` took 3 min 8 s in all, most of it compiling the verifiers.

## Planted bugs

Every planted copy reported an error. The state counts of a failing run
change from run to run, because two threads search in parallel and stop at
the first error either finds.

| Run | Error | States |
|---|---|---|
| `history_crossing`, no same-address hold | read does not return the last write | 1,515 |
| `history_crossing`, no core-side clear | deadlock | 328 |
| `lane_pipeline`, no epoch release | lanes stop before the stream drains | 171 |
| `lane_pipeline`, release at once | neighbor set differs from the reference | 101,885 |
| `lane_pipeline` with two link drops, only a rejoin ends an epoch | lanes stop before the stream drains | 105,856 |
| `lane_pipeline`, halo entries without epoch | neighbor set differs from the reference | 224,834 |
| `lane_pipeline`, filled edge visit without wait | neighbor set differs from the reference | 36,526 |
| `lane_pipeline`, control tokens dropped at a full queue | SHOT token at a lost lane | 53,222 |

## Cutting the lane model down

The first lane model let the stream drop a SHOT whenever the lane queue was
full. With stalls free in every cycle, every pattern of such drops over the
16 positions of two rotations was a separate history, and the run passed
8 million states without finishing in 300 s. A queue-full drop leaves the
same gap in the firing order as a SHOT lost on the link, so the stream now
waits for room and the link-drop budget covers both. The liveness property
of the lane model was removed as well, because its proof phase alone ran
longer than the search. The drain check (no cycle without a stall may
leave both lanes unchanged after the last LOST) and deadlock detection
cover the same ground.

| Lane model budget | States | Time |
|---|---|---|
| queue-full drops free, 1 link drop | over 8,000,000 | time-out at 300 s |
| 2 link drops, 1 history port drop | 6,330,073 | 257 s |
| 1 link drop, 1 history port drop (run 1) | 1,448,647 | 76 s |
| 2 link drops, no history port drop (run 2) | 999,177 | 44 s |

The last two figures are from the halo epoch tag version at b4a7bfd, the
first two from earlier versions of the same model. The 257 s budget was
too close to the limit, so it is split into the two runs, and each planted
bug was checked to be caught by at least one of them. The run with two link
drops is the one that catches the missing epoch end at a LOST token, and
the run with the history port drop the one that catches a halo entry
without its epoch.

## Not checked

A filled visit that does not report progress was not shown to fail. By
reasoning it deadlocks only when both lanes fill a run of positions across
the boundary, which needs four SHOTs lost at this size, and that budget was
not run. Epoch and rotation wrap, the 32-position fill limit, RETURN tokens
and a core-domain reset are outside both models, as the protocol models page
lists.

## Shared request and read-data queues (commit 8f3f5ca)

Both history crossing models now hold the structure of the one request
stream: a request port per lane, a core-side round robin with a stage, one
shared request queue carrying the lane and the hazard mark, the SRAM
pipeline and one shared read-data queue. The SRAM side holds a marked read
while a write is in the pipeline. A new switch, `MARK_FROM_STAGE`, compares
the mark with the last request in the queue instead of the last request
taken, which misses a write still in the stage. `make model` and `make
model-plant` both passed, with rumur v2025.02.02 installed from the Debian
package on this machine.

```
check: history_crossing: no error, 1568688 states, 5012967 rules, 13 s
check: history_crossing_reset_command: no error, 2648534 states, 7443442 rules, 18 s
check: lane_pipeline: no error, 1448647 states, 11369477 rules, 43 s
check: lane_pipeline_link_drops_2_not_ready_drops_0: no error, 999177 states, 7831730 rules, 31 s
model: every run passes
```

| Planted run | Error | States |
|---|---|---|
| `history_crossing`, no same-address hold | read does not return the last write | 4,566 |
| `history_crossing`, no core-side clear | deadlock | 467 |
| `history_crossing`, mark not from the stage | read does not return the last write | 5,129 |
| `history_crossing_reset_command`, no same-address hold | read does not return the last write | 15,335 |
| `history_crossing_reset_command`, no core-side clear | deadlock | 2,555 |
| `history_crossing_reset_command`, mark not from the stage | read does not return the last write | 5,804 |
| `history_crossing_reset_command`, no close at the command | request taken while the SRAM side is in reset | 56 |
| `history_crossing_reset_command`, hold does not drain | request taken while the SRAM side is in reset | 122 |

The lane pipeline plants were caught as before. `make model` took 2 min 20 s
and `make model-plant` 2 min 7 s. The crossing models grew from 309,747 and
506,827 states to 1,568,688 and 2,648,534, because the lanes' ports and the
stage add state. The shared read-data queue is bounded in the model only by
the lanes' single open pixel. The rate bound of the design is not modeled.
