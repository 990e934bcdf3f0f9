# CI image at commit e63b382

`bash .ci/run` ran on a fresh clone of commit e63b382 with an empty HOME
and passed in 42 min 30 s of wall time, on a machine that was running
other routes and testbench runs at the same time. The whole-design route
now starts first (`make test` lists `pack-ci` ahead of the rest), so
synthesis no longer waits behind the unit tests. Every unit test, the
model's 68 tests, the lane harness, the 31 tests of the top-level CI set,
the DR-8 swap check, the planted faults of `tests/mutants.tsv` and the
crossing check passed, and the image packed into 1,364,448 bytes.

The route (`--placer static --router router2 --seed 1
--timing-allow-fail`, no placement regions) spent 415 s in annealing and
1,085 s in router2, which needed 98 iterations to clear its last overused
wire against about 30 on the release routes of 84c5e27. This is a CI image:
its timing is reported here and judged only by the release runs.

| Clock | Target (MHz) | Achieved (MHz) |
|---|---|---|
| core_clk | 50 | 50.11 |
| sram_clk | 133.33 | 133.80 |
| tx_clk | 125 | 168.10 |
| head_clk[0] to [3] | 75 | 107.63, 106.77, 89.86, 86.45 |
| rgmii_rxc | 125 | no logic |

Every clock with logic met, with no hold violation, and the crossing check
passed on all 12 pairs. The timing report fails only on `rgmii_rxc`, which
clocks no logic until the receive path lands. The image uses 60,936 logic
cells, 28,929 flip-flops, 57 EBR and 100 I/O.

## Margins

Core and SRAM clocks met with 0.04 and 0.03 ns of slack on this seed,
against 58.9 to 61.9 MHz and 135.8 to 148.6 MHz on the four release routes
of 84c5e27, whose design differs only by the tx flop in front of the
`tx_active` synchronizer and the SRAM controller's data enable delay off
the reset. The core path ran inside lane 6, from its input queue's head
through the front stage's emit logic to the enable of the queue's first
entry, with 7.0 and 6.1 ns on two nets across the lane's spread:

```
Info:   clk-to-q  0.40  0.40 Source gate.g_lane[6].lane.input_queue.buffer[0]_TRELLIS_FF_Q_152.Q
Info:    routing  6.97  7.36 Net gate.g_lane[6].lane.queue_head[64] (43,69) -> (77,69)
Info:      setup  0.00 19.95 Source gate.g_lane[6].lane.input_queue.buffer[0]_TRELLIS_FF_Q_146.CE
Info: 1.84 ns logic, 18.12 ns routing
```

The SRAM path is the pick into a grant copy, as on the release routes
(7.47 ns). Both are placement spread rather than logic depth, and they set
the clocks on a congested placement.

## Not checked

One seed. The route ran with `--timing-allow-fail`, as the CI image
always does.
