# Lane area and timing with the per-head interferer count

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
unit_alone: lane2: 2222 LUT4, 453 CCU2C, 102 DPR16X4, 2091 flip-flops, 12 DP16KD, 3536 LUT4 equivalents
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

The synthesis rows are the lane line of `make area-alone` (its steps run
by hand on f3d75fd), the steps that give the lane page's 3,248
LUT4, 392 CCU2C and 105 DPR16X4 on b76c330. Each module alone at 0d5a93e:
`pg_lane_interferers` 49 LUT4 and 36 CCU2C, the back stage 96 LUT4
equivalents more than at ce30d6e and the front stage 38 more. The back
stage without the record load took 104 LUT4 less. Seed 2's worst path at
0d5a93e runs from the line buffer's read register through the range
compares into the score, as before the change.

## Whole image synthesized

`make utilization` was run on ce30d6e and on this branch with the RTL of
0d5a93e. Only the lanes' RTL differs, and on this branch `pg_gate` leaves
`point_record` open, which removes one flip-flop a lane.

```
unit_utilization: 33869 LUT4, 5184 CCU2C, 943 TRELLIS_DPR16X4, 34452 TRELLIS_FF, 149 DP16KD
unit_utilization: 35766 LUT4, 5448 CCU2C, 943 TRELLIS_DPR16X4, 35915 TRELLIS_FF, 149 DP16KD
```

| Image | ce30d6e | 0d5a93e | Change |
|---|---|---|---|
| Total, LUT4 equivalents | 48,009 | 50,434 | +2,425 |
| Gate lane (8), as attributed | 25,639 | 28,501 | +2,862 (11.2%) |
| Point packer, UDP/IPv4 transmit, RGMII MAC, as attributed | 3,737 | 4,867 | +1,130 |
| Speed bridge and lane distributor, as attributed | 3,471 | 2,719 | -752 |
| Receive path, command decoder, register bus, as attributed | 3,652 | 2,741 | -911 |
| Flip-flops, whole image | 34,452 | 35,915 | +1,463 |
| DP16KD | 149 | 149 | 0 |

The attribution by instance name moved cells between units whose RTL did
not change, so the per-unit rows cannot be taken at face value. The whole
image grew by 2,425 LUT4 equivalents, 303 a lane, which is 9.5% of the
lanes' 25,639 and close to the lane-alone figure of 284. By the attributed
row the lanes grew by 11.2%.

`make utilization-hier` keeps the hierarchy through synthesis, so each
cell carries its own instance path. It was run on ce30d6e and on this
branch merged with main at 8d83de1, which adds the packer's, bridge's and
register block's side of the change to the same lane RTL. The target needs
`SYNTH_DIR` on the command line on both trees, because `mk/area.mk` is read
before `mk/fpga.mk` sets it, and without it make stops with "No rule to make
target '/inputs.sha256'".

```
unit_utilization: 33883 LUT4, 5184 CCU2C, 943 TRELLIS_DPR16X4, 34453 TRELLIS_FF, 149 DP16KD
unit_utilization: 35759 LUT4, 5471 CCU2C, 943 TRELLIS_DPR16X4, 36045 TRELLIS_FF, 149 DP16KD
```

| `make utilization-hier` | ce30d6e | 8d83de1 | Change |
|---|---|---|---|
| Gate lane (8), LUT4 equivalents | 26,645 | 28,954 | +2,309 (8.7%) |
| Gate lane (8), flip-flops | 15,769 | 17,072 | +1,303 |
| Point packer, UDP/IPv4 transmit, RGMII MAC | 2,858 | 3,449 | +591 |
| Total | 48,023 | 50,473 | +2,450 |

With the hierarchy kept the lanes grow by 8.7%, the lane-alone figure, and
stay below the tenth. The record's load into the point register, the
largest part, is one 2:1 multiplexer a bit, and no further cut of the
lane's logic that keeps its function was found.

## Tests at 0d5a93e

`make lint-lane`, `make xcheck-lane`, `make unit-lane` (21 of 21),
`make plant-lane` (both plants caught) and `make rates-lane` (queue peaks
9 and 41 tokens, latency 202 and 495 cycles, against 9, 41, 201 and 493 at
b76c330) pass. `make tb-ci TB_JOBS=2` passes 61 of 61 in 11 min 55 s.
The model and the bridge on this branch write bit 28 of a ROTATION token
as zero, so these runs have COUNT_ENABLE clear and send no record, and
they show that every point comparison still holds.

Records were first compared with the model on a copy of this branch
merged with the lane harness and the model that compare them (branch
`unit-lane` at a37bd09). There `make unit-lane` passed 24 of 24 runs,
records included, `make unit-interferers` passed seeds 1 to 3, and `make
rates-lane` passed with one record a lane. After main was merged into this
branch (af13bb2, RTL of 0d5a93e), `make unit-lane` passes 27 of 27 runs
with records and `make plant-lane` catches its 10 plants. `make
unit-interferers`, `make plant-interferers` (6 plants) and `make tb-ci
TB_JOBS=2` (61 of 61, 9 min 10 s) pass there too. Five faults planted by
hand in the first copy each failed their run:

| Fault | Run | Failure |
|---|---|---|
| GAP taken from a fill or drop of any rotation | 22 | lane 0 record 1 differs |
| ROTATION entry never marked incomplete | 22 | lane 0 record 0 differs |
| a held neighbor replaced by another head's shot | 3 | lane 7 neighbor reject names no neighbor channel |
| a neighbor match decided before the last row | 3 | lane 0 record 2 differs |
| a record loaded while the point register is full | 4 | lane 3 points differ at 114 |

## Not run or not met

Up to af13bb2, `make lint-gate` failed on this branch, because `pg_gate`
did not yet connect the lanes' `point_record`:

```
%Warning-PINMISSING: rtl/pg_gate.sv:275:7: Instance has missing pin: 'point_record'
```

After the merge of main at 8d83de1, which brings the packer's side, `make
lint` is clean. `make tb-ci` fails there in every scene test, because the
bridge now writes COUNT_ENABLE into bit 28 of a ROTATION token, and the
testbench's front end check of main still compares that bit with the link
word:

```
FAIL clean: [   10.559824 ms] FAIL clean: head 0 token is not the next word sent (expected 1000001000000000000000c0): ROTATION head 0 stamp 526802 rejoin word 1000001321901020500000c0 (0.7 s)
```

The lane does not take part in that check. A trial merge of this branch
(762d513) with the top-level tests' branch (`top-tests` at 3ee3e44), whose
check leaves bit 28 out, passes `make tb-ci TB_JOBS=2` with 67 of 67 in
10 min 51 s. Its CI set holds six tests of the interferer count
(`ic_interference`, `ic_overflow`, `ic_loss`, `ic_last_shot`, `ic_trace`
and `ic_enable`). On the same trial merge `ic_crosstalk`, `ic_resets` and
`ic_stall`, which are outside the CI set, each pass when run alone with
`make tb-test`. `ic_pins` was not run. The image was not placed or routed
from this branch.
