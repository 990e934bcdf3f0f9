# Every unit timed alone at 1cd319a

`make -j2 ooc` ran on a fresh clone of 1cd319a with an empty build folder
(`scripts/ooc.sh`: each unit synthesized alone and placed and routed
out of context with `--placer static`, seed 1, every clock a third above
its own). `make ooc` now includes the receive path and trace capture. It
took 157 s for the eight tops, two at a time.

| Unit (top) | Logic cells | Flip-flops | EBR | Clock: reached / target (MHz) |
|---|---|---|---|---|
| Gate lane (`pg_lane`, lane 0) | 3,936 | 1,927 | 12 | core 77.74 / 67 |
| Bridge and distributor (`pg_bridge`) | 3,301 | 5,088 | 14 | core 95.77 / 67, head 226.81 to 286.78 / 100 |
| Head receiver (`pg_head_rx`) | 1,677 | 1,031 | 0 | head 131.16 / 100 |
| SRAM wrapper (`pg_sram_wrapper`) | 2,753 | 2,931 | 0 | sram 235.52 / 178.03, core 165.10 / 67 |
| Packer, UDP and MAC (`pg_packer_ooc`) | 3,101 | 2,440 | 6 | core 108.59 / 67, tx 192.05 / 167 |
| Receive path (`pg_rx`) | 1,365 | 1,138 | 0 | rx 196.54 / 167 |
| Command ring (`pg_cmd_ring`) | 41 | 44 | 4 | rx 421.59 / 167, core 350.75 / 67 |
| Trace capture (`pg_trace`) | 3,477 | 2,538 | 23 | core 84.46 / 67, sram 254.45 / 178.03 |

Every unit meets its targets with no hold violation
(`timing_report: PASS` for each). The gate lane was last timed alone at
1463b72 (100.2 MHz), before the counter bank, the block RAM line buffer,
the front and back stage cuts and the registered open pixel compares; it
now reaches 77.74 MHz, a 16% margin over 67 MHz, with 3,936 logic cells
instead of 6,535. The figures after placement, before routing, were 79.49
for the lane and 78.81 for trace capture.

The command decoder and the register block have no out-of-context target
and were not timed alone; they are timed in the whole image
(`runs/release_1cd319a.md`). Only seed 1 was run for each unit.
