# Lane jump model, at ddb63e4

The front stage cuts a gap longer than 32 positions to the 32 positions
before the SHOT and skips the rest. Without further rules this stops both
lanes of a head when each skips an edge position that the other waits
for, and it lets the first fill's read overtake the write of an earlier
visit of the same pixel. `model/murphi/lane_jump.m` models both lanes of
one head with refusals at a full queue, the cut to `MAX_FILL`, reads that
run up to `SLOTS` visits ahead of the write-backs, and the two new rules:
the drain before the first fill (`JUMP_DRAINS`) and the report of the last
skipped position when the back stage takes the first fill
(`SKIP_REPORT`).

With both rules on, every run finds no error. With either rule off, the
model finds the fault that it removes, at the model's own size and at one
bin a rotation.

`make model` and `make model-plant` ran at ddb63e4 with rumur from the
Debian package (v2025.02.02), `gcc -std=c11 -O2 -mcx16`, two verifier
threads, on the shared machine with other jobs running. Both passed, in
10 min 52 s and 8 min 35 s.

```
check: lane_jump: no error, 4761965 states, 16878331 rules, 16 s
check: lane_jump_max_fill_1: no error, 7046273 states, 24185235 rules, 25 s
check: lane_jump_slots_3: no error, 6877638 states, 25768168 rules, 26 s
check: lane_jump_bins_1_slots_1_rotations_4: no error, 2478650 states, 7756516 rules, 7 s
model: every run passes
check: lane_jump_no_jump_drains: error: assertion: read sent before the write of the previous visit, 14418 states, 36724 rules, 0 s
check: lane_jump_no_skip_report: error: deadlock, 1508117 states, 4950253 rules, 5 s
check: lane_jump_bins_1_slots_1_rotations_4_no_jump_drains: error: assertion: read sent before the write of the previous visit, 1138 states, 2440 rules, 0 s
check: lane_jump_bins_1_slots_1_rotations_4_no_skip_report: error: deadlock, 825788 states, 2467830 rules, 2 s
model-plant: every planted bug is caught
```

| Run | Both rules on | `JUMP_DRAINS` off | `SKIP_REPORT` off |
|---|---|---|---|
| `lane_jump` | no error, 4,761,965 states, 16 s | read before write, 14,418 states | deadlock, 1,508,117 states |
| `BINS=1`, `SLOTS=1`, `ROTATIONS=4` | no error, 2,478,650 states, 7 s | read before write, 1,138 states | deadlock, 825,788 states |

The other models' runs and plants gave the same results as before. The
lane pipeline model took 4,344,098 and 2,811,213 states (149 and 101 s).

## Copies run by hand

These were run with `model/murphi/check.sh` and are not part of the make
targets.

| Copy | Result |
|---|---|
| `MAX_FILL=3` | no error, 4,233,081 states, 15 s |
| `MAX_FILL=3`, `SKIP_REPORT` off | no error, 4,056,742 states. No gap in two rotations lets both lanes jump past each other's edge positions |
| `MAX_FILL=1`, either rule off | read before write (5,221 states), deadlock (177,134 states) |
| `SLOTS=1` and `SLOTS=3`, either rule off | read before write and deadlock at each |
| `QUEUE_DEPTH=3` | no error, 5,040,686 states, 19 s |
| `BINS=1` with 2 slots | read before write at 686 states. Two slots against two positions a lane rotation is outside the design, whose lanes have at least 16 positions against 4 slots |
| `ROTATIONS=3` | time-out after 301 s |
| skip report of the first fill's own position | halo neighbor differs from the reference, 21,979 states |
| halo release one position early | halo released before the neighbor is settled, 7,394 states |

The last two show that the halo checks fail on a wrong report and a wrong
release.

## First version cut down

The first version of the model had a separate step for each read, a
pending write register in front of the port and three rotations. It ran
past the 300 s limit after more than 91 million states. The read is now
sent with the slot allocation, which is the earliest that the history
unit sends it, and the write is accepted with the completion, because the
port sends a pending write ahead of every read. Two rotations are enough
for both faults.

## Not checked

Epochs, ROTATION tokens, count records and the GAP of the rotations that a
jump touches are not in the model, nor the own channels' line buffer
entries, SHOTs lost on the link, drops for a history port that is not
ready, RETURN tokens and cycle timing. The bit-exact model and the RTL
were not changed or run here, and no testbench case for either
counterexample exists yet.
