# Lane pipeline model with count records, at eab24e2

The lane pipeline model now carries the count record of each lane's open
rotation. The stream sends a ROTATION token at every rotation start, each
lane's copy marked incomplete when the SHOT of that lane's last position
did not reach it. A ROTATION or LOST entry taken with a rotation open sends
the back stage into BACK_CLOSE, which takes no entry and lasts any number
of cycles, until the point register is free. The back stage sends a pulse
for every scored return and for every filled or dropped visit, the counts
take it a cycle later, and every record that loads is compared with the
reference for its count of visits and for GAP.

`make model` and `make model-plant` ran at eab24e2 with rumur from the
Debian package, `gcc -std=c11 -O2 -mcx16`, two verifier threads, on the
shared machine with other engineers' jobs running. Both targets passed.

```
check: lane_pipeline: no error, 4344098 states, 33115928 rules, 146 s
check: lane_pipeline_link_drops_2_not_ready_drops_0: no error, 2811213 states, 21568535 rules, 95 s
model: every run passes
check: lane_pipeline_no_close_holds_take: error: assertion: record count differs from the reference, 34503 states, 220031 rules, 1 s
check: lane_pipeline_no_gap_open_rotation_only: error: assertion: record GAP differs from the reference, 794627 states, 5712459 rules, 26 s
model-plant: every planted bug is caught
```

| Run | States before (760650d) | After (eab24e2) | Time after |
|---|---|---|---|
| `lane_pipeline` | 3,986,276 | 4,344,098 | 146 s |
| `lane_pipeline`, `LINK_DROPS=2`, `NOT_READY_DROPS=0` | 2,680,092 | 2,811,213 | 95 s |

The crossing and resend models did not change and gave their earlier state
counts. Every earlier plant of `make model-plant` is still caught.

## Planted faults in BACK_CLOSE and the gap pulse

Without the hold of the take in BACK_CLOSE (`CLOSE_HOLDS_TAKE` off), lane
0 takes the ROTATION entry, its record waits for the point register, and the
lane takes and scores the SHOT at (0, 0) of the next rotation. The record
then loads with a count of 3 against the reference's 2. Without the compare
of a gap pulse's rotation (`GAP_OPEN_ROTATION_ONLY` off), the fill of lane
0's last position of rotation 0, made after the ROTATION entry, sets GAP on
rotation 1, whose record the reference has without it (IC-16).

## Copies that pass

Two copies were run once by hand with `model/murphi/check.sh`, to settle
what the plan had left open. Neither is part of `make model`.

| Copy | Result |
|---|---|
| BACK_CLOSE without the wait for pulses on their way (`CLOSE_WAITS_PULSES` off) | no error, 4,344,098 states, 158 s |
| LOST entry stepping the epoch when its record loads (`EPOCH_STEPS_AT_TAKE` off) | no error, 4,267,852 states, 143 s |

The first passes with the same state count, so the wait does not hold
the close. The second shows that stepping the epoch at the take, as the lane
does, is not needed for correctness at this size.

## Not checked

The model has one count of scored returns in place of four counts by head,
and FIRST, LOST and OVERFLOW are not compared. COUNT_ENABLE is always set,
and a close without a record, which passes BACK_CLOSE in one cycle in the
lane, is not modeled. Drops are made at the take, so a late drop pulse does
not occur. Larger budgets, a core reset and the packer side of the records
were not run.
