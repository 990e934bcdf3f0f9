# trace_depth_full and the token lost to a trigger write's mark

```
make tb-test TEST=trace_depth_full TB_JOBS=2
make tb-build TB_TRACE=1 TB_JOBS=2
build/tb/obj_trace/Vtb_top +test=trace_depth_full +trace_from_us=10700 +trace_us=12
make tb-plant-trace_mark_cycle TB_JOBS=2
make tb-ci TB_JOBS=2
make lint
Vtb_top +test=NAME for trace_loss, trace_readout and trace_reset
```

`trace_depth_full` passed at 8825e42 and failed on the design of b7aab62
(run here at e67f01d, whose `rtl/` and `fpga/` equal b7aab62):

```
capture A: done, capture 2, trigger entry, loss, 151 entries, trigger index 0x64, 1 lost, 493 written
FAIL trace_depth_full: capture A of tokens alone lost events: done, capture 2, trigger entry, loss,
  151 entries, trigger index 0x64, 1 lost, 493 written
```

## Cause

The design follows the trace page and the test was wrong. Capture A takes
tokens alone and is triggered by a write to TRACE_CONTROL, whose mark has
its own slot. In the unit's count, tokens were at the observation port in
cycles 533926, 533927 and 533928, and the trigger write was accepted in
533927. The mark and the token of 533927 both reached their slots in
cycle 533929. The round robin had last taken the token slot, so
`merge_above` held slots 9 to 13 and the merge took the mark (slot 13).
The token of 533928 was offered in the same cycle while the token slot was
still full, so `lost_now[SLOT_TOKEN]` rose in cycle 533929. That token
(RETURN, head 0, channel 27, bin 1, index 1, stamp 533922) is missing, and
the next token entry carries the loss bit. The waveform of the traced
binary shows it:

```
stamp   obs_token_valid accept mark in_mark in_token_valid slot_valid[13,8] take[13,8] lost_now[8]
533927  1               1      1    0       1              0 0              0 0        0
533928  1               0      0    1       1              0 1              0 1        0
533929  0               0      0    0       1              1 1              1 0        1
533932  lost_count 1
```

The page says that an event offered while its slot is full and not being
emptied is lost, counted and marked, and that the merge serves the slots
round robin. It promised nothing more for tokens, but the test held that
tokens, at most one a cycle, are never lost.

At 8825e42 the same tokens came in the same cycles, and the write was
accepted in 533925, into a gap, so no token was lost. Four builds found the
commit that moved the write two cycles later:

| Commit | Write accepted (unit count) | Result |
|---|---|---|
| 8825e42 | 533925 | pass |
| 8d73535 | 533925 | pass |
| 334b7cd | 533925 | pass |
| 1549e7d | 533927 | fail, first failing commit |
| d789d68 | 533927 | fail |

1549e7d gives each lane's point a register of its own in the packer. How
that moves the host's command by two core cycles (through the point frames
ahead of each response on the wire) was not traced.

## Fix

The trace page now says, under Capture path, that a source with an event
in every cycle loses one to each cycle in which the merge takes another
slot, so a trigger write costs a capture of tokens alone at most one token.
The testbench (`tokens_lost_to_mark` in `tb/trace.cpp`) runs the token and
mark slots and their round robin cycle by cycle from the arm. Captures A
and C of `trace_depth` and `trace_depth_full` must have TRACE_LOST, the
tokens passed over and the loss bits equal to its prediction, and capture A
must not hold the predicted token. No design file changed.

## Runs

| Run | Before (e67f01d) | After (f97fbf7) |
|---|---|---|
| `trace_depth_full` | fail, capture A 1 lost | pass in 30.8 s: A 151 of 493 written, 1 token lost to the mark as predicted, B 328 with the trigger at 127, D 4,096 of 5,018, C 4,096 of 4,324 with the trigger at 3,095, none lost in B to D |
| `tb-plant-trace_mark_cycle` | | caught: "capture A of tokens alone lost 1 events and passed over 1 with 1 loss bits, where the mark costs 0" |
| `trace_depth` (CI) | pass | pass in 14.5 s, capture A 151 of 383 written with none lost, as predicted |
| `make tb-ci TB_JOBS=2` | not run here | 47 of 47 in 6 min 49 s |
| `trace_pixel_trigger`, `trace_loss`, `trace_readout`, `trace_reset` | not run here | pass in 10.5, 33.1, 21.9 and 77.3 s |
| `make lint` | not run here | clean |

Only seed 1 was run. `make unit-trace` passes too, and `make plant-trace`
was not run, since no design file changed. The bisection commits were built
with the diagnostic print of the mark's cycle and not committed. Captures B
and D have no mark and are not given the prediction.
