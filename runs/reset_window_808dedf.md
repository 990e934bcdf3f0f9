# SRAM reset window test and a write taken out twice

```
make tb-test TEST=pm_dr27_reset_window TB_JOBS=2
make tb-test TEST=pm_sram_reset TB_JOBS=2
make tb-test TEST=pm_dr26_double_reset TB_JOBS=2
make tb-test TEST=clear_recovery TB_JOBS=2
make tb-ci TB_JOBS=2
make lint
```

`pm_dr27_reset_window` passed at e67f01d and failed at 808dedf:

```
[   11.034519 ms] command time 23: SRAM reset request in core cycle 551710, 2.500 ns after an SRAM edge
[   18.973971 ms] MISMATCH: lane 2 history write 1117: SRAM got pixel 84600 = 0000...0000,
  model writes pixel 57601 = 0000...0000
```

Pixel 84600 is head 1, channel 15, bin 0, and 57601 is channel 0, bin 1.
Both writes are of the two rotations of head 1 played after the clear, so
the model had passed over its write of (15, 0) there.

## Bisection

Five design commits lie between e67f01d and 808dedf. Three builds, each in
its own worktree, found the first failing one.

| Commit | Result |
|---|---|
| f1d98ab (back stage compares registered) | pass, 1,922 points and 1,599 pixel writes matched |
| 0656519 (every lane's copy of BINS) | pass |
| a0a60b3 (bridge front word register) | fail, the same mismatch |
| 808dedf | fail |

## Cause

The design follows its pages and the test was wrong. A copy of the test
that prints lanes 2 and 3 around the port fall, every write taken out of
the model and every model write passed over shows it, with cycles in the
testbench's count. At a0a60b3 and 808dedf, lane 2 finishes its visit of
(15, 0) in rotation 2 in the last cycle in which its port is ready (state 4
is the finish):

```
cycle 551710 lane 2 port 1 state 4 wp 0 events 0000 visit (15,0,r2) progress (14,0,r2)
cycle 551711 lane 2 port 0 state 0 wp 1 events 0001 visit (15,0,r2) progress (15,0,r2)
lane 2 fall: pending write discard 84600
lane 2 completed while down: discard 84600 (15,0,r2)
...
lane 2 model write of 84600 skipped as discarded (1 left)      18.916 ms
lane 2 model write of 84600 skipped as discarded (0 left)      18.972 ms
```

The write is pending at the fall and is never offered, so the lane page's
rule holds (a pending write is discarded when the port falls). The
testbench took it out twice. Its fall rule took out the write waiting in
the lane, and its rule for visits that complete while the port is down
fired in the same cycle, because the lane counts a visit (`count[0]`) at
the edge that also sets `write_pending`, one cycle after the finish. The
second entry stayed in the list of discarded writes and made the model's
first write of pixel 84600 after the clear be passed over.

At 0656519 the same visit finished one cycle earlier, and the write was
still waiting in the lane at the fall, so it was taken out once:

```
cycle 551709 lane 2 port 1 state 4 wp 0 events 0000 visit (15,0,r2)
cycle 551710 lane 2 port 1 state 0 wp 1 events 0001 visit (15,0,r2)
cycle 551711 lane 2 port 0 state 0 wp 1 events 0000 visit (15,0,r2)
lane 2 fall: pending write discard 84600
```

a0a60b3 puts the head FIFOs' front word in a register, which the bridge
page gives as one core cycle later. Every token reaches the lanes a cycle
later (front-end latency 266.7 to 319.1 ns at 808dedf against 246.7 to
299.1 ns at f1d98ab), and the finish moved into the last ready cycle. The
same shift turned lane 5's visit of (16, 0), whose data had arrived before
the fall at 0656519 and whose write was discarded, into a visit dropped
with its read outstanding (3,008 visits dropped instead of 3,007). No design file
is at fault, so there is no review row.

## Fix

The testbench keeps the port state of the previous core cycle
(`Bench::port_was_ready`), and a completed visit's write is taken out only
if the port was down in the cycle of its finish. A visit that finished in
the last ready cycle is left to the fall rule. This is in `pm_sram_reset`,
the follower that `pm_dr27_reset_window` and `pm_dr26_double_reset` share,
and `clear_recovery`. The model comparison now also fails at its end on a
write taken out that the model never made, which the old rule could leave
behind with no later write of its pixel to expose it.

Two faults were planted in copies of the fixed testbench, and each was
caught by `pm_dr27_reset_window`. Without the fall rule's discard of the
waiting write, it failed as in the earlier record of this test:

```
MISMATCH: lane 2 history write 1087: SRAM got pixel 57600 = 0000...0000,
  model writes pixel 84600 = 910efc2e0910c0dc18910920520910631670
```

With one more write taken out at lane 2's fall, of pixel 57700 (head 1,
channel 0, bin 100, which the eight-bin scenes never visit), the points and
pixel writes still matched and the new end check failed:

```
FAIL pm_dr27_reset_window: lane 2: a discarded write of pixel 57700 was never made by the model (1 left)
```

## Runs

| Run | Before (808dedf) | After (71d6ae3) |
|---|---|---|
| `pm_dr27_reset_window` | fail at 18.974 ms, lane 2 history write 1117 | pass, 1,920 points and 1,599 pixel writes matched, 3,008 visits dropped, 1 write taken out, 1,024 reads after the clear returned zero, 24 command times with a clean window |
| `pm_sram_reset` | not run | pass, 1,920 points and 2,111 pixel writes matched, 1 write taken out, 1,024 reads after the clear returned zero |
| `pm_dr26_double_reset` | not run | pass, each of the four second resets came back once, 1,920 points and 1,599 pixel writes matched in each branch, 3,008 visits dropped, 1 write taken out |
| `clear_recovery` | not run | pass, 18,524 points and 9,522 pixel writes matched, queue peak 7 tokens, no SHOT refused and no schedule overrun |
| `make tb-ci` | not run | 51 of 51 pass, about 8 minutes at two jobs |
| `make lint` | not run | clean |

Not run: `dr1_reset_sram` and the other tests of the whole list, the
`tb-plant-` targets, and any seed other than 1. No design file changed, so
no unit test was run again.
