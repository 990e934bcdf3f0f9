# Word FIFO room: a long history stall without lost ROTATION words

## Cause

A history stall of one lane fills both input queues of its head, and a
ROTATION then waits in the distributor for room in both lanes. The head
keeps sending, its 512-word FIFO fills, and up to 9d6d026 a word that
arrived at the full FIFO was dropped whatever its type, because the bridge
left the FIFO's ready unconnected. A lost ROTATION word left the following
SHOTs under the last ROTATION token that the lanes took, so they were placed
in an older rotation, positions repeated, a lane's reported position went
back and the rotations in between had no record. `lane_jump_stall_1200`
failed on it at release 1.2.

## Fix

9d6d026: the bridge reports each FIFO's free entries to its receiver
(`fifo_free`), and the receiver writes a SHOT with its RETURN words only with
21 entries free, keeps the last 16 entries for ROTATION words, and goes back
to its search when a ROTATION finds none, so the lanes see a LOST token and
a rejoin rather than a SHOT under the wrong rotation (head receiver page,
Word FIFO room; DR-59).

## Tests

The new tests and checks were written from the pages, apart from the RTL,
and run on the RTL of a62f5e8 (before) and 9d6d026 (after). The front-end
check judges every dropped word by the room rules, and a probe fails any
write into a word FIFO that is not ready.

| Test | a62f5e8 | 9d6d026 and later |
|---|---|---|
| `fifo_room_stall_1500` (scene `fifo_room`, 1,500 us) | fails: the probe (a write into a full FIFO) at 11.372 ms; with the probe excused, the ROTATION word of rotation 15 lost and the next token a SHOT of rotation 21 | passes at seeds 1 and 2: first shot dropped 764 us into the stall, rotations 15 to 21 in the kept entries, 48 records and 1,512 points match the model |
| `fifo_room_restart` (scene `fifo_room_long`, 3,600 us) | fails the same way on rotation 17 | passes: rotation 35 found no room 3,031 us into the stall, LOST 23 us after the stall, rejoin at rotation 41, each lane closed 34 with LOST and sent FIRST for 41 |
| `lane_jump_stall_1200` | fails on rotation 16 (and on lane 0's points at release 1.2) | passes, 844 words dropped as whole shots, no ROTATION word |
| `lane_jump_stall_1100` | passed at release 1.2; fails on rotation 16 under the new front-end rule | passes, 571 words dropped |

```
[12.113777 ms] head 0 ROTATION word of rotation 15 (sent by 11.410177 ms) was lost, and the head's
               next token is not a LOST token but SHOT ... 280000000002a9c79ec200a9      (a62f5e8)
[12.860535 ms] PASS lane_jump_stall_1200 (18.6 s)                                          (9d6d026)
```

Unit level: `make unit-head` drives `fifo_free` through every room rule and
checks each written word against the room that decided it, and `make
unit-bridge` fills a FIFO behind a held ROTATION and compares `fifo_free`
with the FIFO's room at every head edge. `make plant-front` catches all ten
new planted faults (17 to 26), and `make tb-plants` the six new ones of the
top-level checks (`room_*`).

## Not checked

The rejoin after a ROTATION without room took the good-word path to the
LOST token in `fifo_room_restart`. The restarted-receiver path (a rejoin
word from a head still held live) is allowed by the check and tested at
unit level only. The rule that such a rejoin comes from a rotation start at
or after the dropped ROTATION was never seen failing. The tests do not
reproduce the case's port figures after the stall (ready in 85% of cycles),
because the SRAM wrapper offers ready only to the granted lane, and the
Verilator seed changes only the SRAM contents, which are cleared, so seeds
1 and 2 gave the same results.
