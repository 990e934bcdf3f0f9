# Lane counter banks, utilization at commit 281847b

With the register bus live in the image, the 14 free-running 32-bit
counters of every lane and the 112-word read select in the register block
were no longer folded away, which left too few of the device's logic cells
for trace capture. Each lane now keeps its counters in
a `pg_counter_bank`: two 14 x 32 LUTRAM copies, a 4-bit pending count per
counter, one 32-bit adder that folds one counter a cycle, and a registered
read port. The register block selects among 8 lane words instead of 112.

`make synth` and `make utilization` ran at commit 281847b and, for the
baseline, on an export of commit 72c6e4b (the integration branch that this
work started from). Synthesis names some counter cells after the register
block's port nets, so at 72c6e4b part of the lanes' counters is counted in
the receive and register group. The totals are the figures to compare.

| Unit | 72c6e4b LUT4 eq | 281847b LUT4 eq | 72c6e4b FF | 281847b FF |
|---|---|---|---|---|
| Gate lane (8) | 39,608 | 42,064 | 20,178 | 21,511 |
| Receive path, command decoder, register bus | 11,382 | 4,369 | 6,567 | 3,331 |
| Lanes and receive group together | 50,990 | 46,433 | 26,745 | 24,842 |
| Total | 69,853 | 65,584 | 41,800 | 39,225 |

```
72c6e4b  unit_utilization: 43385 LUT4, 9966 CCU2C, 1634 TRELLIS_DPR16X4, 41800 TRELLIS_FF, 64 DP16KD
281847b  unit_utilization: 41644 LUT4, 8446 CCU2C, 1762 TRELLIS_DPR16X4, 39225 TRELLIS_FF, 64 DP16KD
```

One bank alone (`synth_ecp5 -nowidelut`) takes 175 LUT4, 16 CCU2C, 16
TRELLIS_DPR16X4 and 93 flip-flops, 271 LUT4 equivalents. The first version
(commit a81ef52) reset the read register asynchronously, which cost 32 LUT4
a lane for its zero guard. Without that reset the guard maps onto the
flip-flop's synchronous reset, and the whole image lost another 239 LUT4.

The image loses 4,269 LUT4 equivalents (6.1%): 1,741 LUT4 and 1,520 carry
cells fewer, 128 LUTRAM blocks more. The flip-flops fall by 2,575. Slot 10
of every lane was already folded away, because the register block shows the
distributor's count there, so 104 counters (3,328 flip-flops) were removed
and eight banks of 93 flip-flops and 9 in the register block's read path
added.

## Not run

The image was not placed and routed, so its logic cell count is not known.
The lane's out-of-context timing (`make ooc-lane`) was not rerun with the
bank.
