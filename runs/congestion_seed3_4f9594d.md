# Router congestion of seed 3 at commit 4f9594d

Seed 3 of the release routes of 4f9594d did not route (`runs/release_4f9594d.md`).
The netlist of main at cf9310e, whose design sources are those of 4f9594d,
was synthesized again and routed on seeds 2 and 3 with the release options
and `--router2-heatmap`, which writes router2's congestion by tile, by
wire type and by net at every iteration. Both seeds were also placed alone
(`--no-route --write`) so that the placements could be compared cell by
cell. Seed 3 behaved exactly as in the release run, so the failure is a
property of that placement and not of the machine.

| Iteration | 10 | 20 | 40 | 60 | 128 | 180 | 200 | 240 |
|---|---|---|---|---|---|---|---|---|
| Overused wires, seed 2 | 1,070 | 104 | 4 | 1 | routed at 62 | | | |
| Overused wires, seed 3 | 1,425 | 201 | 30 | 17 | 5 | 7 | 40 | 219 |

Seed 3 was stopped at iteration 266 with 1,763 overused wires and rising.

## Cause

In both seeds the most congested area is the same, about 14 by 12 tiles
at x = 28 to 41, y = 64 to 75, where the bridge's token buses and SHOT
broadcast reach the lanes. The router's own heatmap puts seed 3's
overuse there from the first iterations: the most congested 10 by 10
window holds 939 overused wire crossings at iteration 5 and 154 at
iteration 20, against 653 and 44 for seed 2. The nets that stay overused
at iterations 200 to 240 are lane nets of that area: schedule store block
RAM pins (`schedule.store.mem` DIB, ADA, DOB), front stage emit logic,
input queue read data, the token bus (`gate.tok`) and lane reset fan-out.

What differs is how the cells in that area are mixed. In seed 2 one lane's
front stage fills about two fifths of it, while seed 3 spreads it over the front
stages, schedule stores and input queues of more lanes:

| Cells in x 28 to 41, y 64 to 75 | Seed 2 | Seed 3 |
|---|---|---|
| Largest single unit | lane 7 front, 615 of 1,568 | lane 7 schedule, 215 of 1,701 |
| Lane units (front, schedule, input queue) with more than 60 cells | 7 | 11 |
| Lane front stages with more than 60 cells | 2 (lanes 6, 7) | 5 (lanes 1, 3, 4, 6, 7) |
| Block RAMs within 10 tiles | 9 | 10 |

Every lane is drawn toward the bridge, because each takes its token bus and
the SHOT broadcast from it, and seed 3's placement let the front stages of five
lanes meet at that point. Their local nets then cross one another instead of staying
inside one lane, and the router negotiates the last few wires among nets
of different lanes until its history costs grow and it diverges. The RUDY
estimate of the placement alone shows the same spot and is 7% higher on
seed 3 (7,627 against 7,120 in the worst 8 by 8 window), which is too small
a difference to predict the failure from a placement before routing.

## What follows for the closing routes

The command path and trace capture add logic that also connects to the
registers and the lanes, so this area will hold more nets. The remedy that
addresses the cause is to stop the lanes from converging on the bridge,
for example a register stage of the token bus and the SHOT broadcast at
each lane's input, so that a lane can sit away from the bridge at the cost
of a core cycle, or a placement region per lane pair. Neither is built
yet. A placement region for the SRAM clock logic alone, sized to today's
per-lane request queues (x = 44 to 86, y = 1 to 18), was tried on seed 1
of the same netlist and router2 diverged from iteration 22 (4,690 overused
wires and rising), because the queues' LUT RAM needs more tiles than that
box holds. That result is why the SRAM crossing is being restructured
rather than boxed.

## Not checked

Seeds 1 and 4 were not rerun with the heatmap. The RUDY figures come from
a script run on the placed netlists that is not part of the repository.
