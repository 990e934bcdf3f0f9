# Lane with the per-head interferer count, alone

The lane gained the interferer count: the front stage's full row scan with
the `explain_heads` mask and the held explaining channel, the 72-bit
result entry, `pg_lane_interferers`, BACK_CLOSE and the record's load into
the point register. The lanes may grow by less than a tenth.

The first version (f3d75fd) took 344 LUT4 equivalents more than the lane
at ce30d6e, 10.6%, measured alone with the image's synthesis steps. Two
parts were larger than they need be. The incomplete mark compared the
expected position with `{rotation + 1, 0, 0}`, a 24-bit increment and a
39-bit compare, and each count tested itself for all ones before it
stepped. At 0d5a93e the front stage sets a flag as a SHOT visit steps past
the rotation's last position, and each count stops on the carry out of an
18-bit adder, which its carry chain gives for free. The lane then takes
284 more, 8.7%.

```
synth-lane: 2222 LUT4, 453 CCU2C, 102 DPR16X4, 2091 FF, 12 DP16KD, 3536 LUT4 + 2 x CCU2C + 4 x DPR16X4
  core_clk                                    78.79 MHz  target    67.00 MHz  PASS
  core_clk                                    80.04 MHz  target    67.00 MHz  PASS
Hold violations 0
```

| Lane 2 alone | ce30d6e | f3d75fd | 0d5a93e |
|---|---|---|---|
| LUT4 | 2,006 | 2,258 | 2,222 |
| CCU2C | 419 | 465 | 453 |
| DPR16X4 | 102 | 102 | 102 |
| Flip-flops | 1,928 | 2,090 | 2,091 |
| DP16KD | 12 | 12 | 12 |
| LUT4 + 2 x CCU2C + 4 x DPR16X4 | 3,252 | 3,596 | 3,536 |
| `make ooc-lane`, seed 1 | 77.74 MHz | 80.35 MHz | 78.79 MHz |
| `scripts/ooc.sh -s 2`, seed 2 | 79.59 MHz | not run | 80.04 MHz |

The synthesis rows are `make synth-lane`, or its yosys steps run by hand
on ce30d6e. The same steps give the lane page's 3,248
LUT4, 392 CCU2C and 105 DPR16X4 on b76c330. Each module alone at 0d5a93e:
`pg_lane_interferers` 49 LUT4 and 36 CCU2C, the back stage 96 LUT4
equivalents more than at ce30d6e and the front stage 38 more. The back
stage without the record load took 104 LUT4 less. Seed 2's worst path at
0d5a93e runs from the line buffer's read register through the range
compares into the score, as before the change.

## Tests at 0d5a93e

`make lint-lane`, `make xcheck-lane`, `make unit-lane` (21 of 21),
`make plant-lane` (both plants caught) and `make rates-lane` (queue peaks
9 and 41 tokens, latency 202 and 495 cycles, against 9, 41, 201 and 493 at
b76c330) pass. The model on this branch writes bit 28 of a ROTATION token
as zero, so these runs have COUNT_ENABLE clear and send no record, and
they show that every point comparison still holds.

Records were compared with the model on a copy of this branch merged with
the lane harness and the model that compare them (branch `unit-lane` at
a37bd09). There `make unit-lane` passed 24 of 24 runs, records included,
`make unit-interferers` passed seeds 1 to 3, and `make rates-lane` passed
with one record a lane. Five faults planted by hand in that copy each
failed their run:

| Fault | Run | Failure |
|---|---|---|
| GAP taken from a fill or drop of any rotation | 22 | lane 0 record 1 differs |
| ROTATION entry never marked incomplete | 22 | lane 0 record 0 differs |
| a held neighbor replaced by another head's shot | 3 | lane 7 neighbor reject names no neighbor channel |
| a neighbor match decided before the last row | 3 | lane 0 record 2 differs |
| a record loaded while the point register is full | 4 | lane 3 points differ at 114 |

## Not run or not met

`make lint-gate` fails on this branch alone, because `pg_gate` does not
yet connect the lanes' `point_record`. The whole image was not
synthesized, placed or routed, so the growth against the README's
utilization table (the plan's base) is not measured. The top-level tests
were not run with records, which need COUNT_ENABLE in the bridge.
