# Top-level tests of the interferer count, at 3ee3e44 and c626da2

The top-level testbench splits every datagram by header byte 7 and compares
each lane's points and records in order with the model's, placed by the
number of points the lane sent before each record. A record must be the
last item, is left out of the point count, and counts in the UDP length.
Counter 0x0603 is checked against the records on the wire, and trace
capture's datagram entries against their datagrams.

| Run | Commit | Result |
|---|---|---|
| `make tb-ci TB_JOBS=2` | 38f3b88 tests on the merged lane, packer and model | 66 of 66 pass, 11.5 min |
| `make tb-ci TB_JOBS=1` | 3ee3e44 | 67 of 67 pass, 20.1 min |
| `ic_resets` | 7da9f46 | pass, 183 s. COUNT_ENABLE reads 1 after the core reset and 0 (the value written) after every other reset, in the first cycle after release through the debug port. 0x0603 reads 0 after the core reset. A record waited at lanes 1 to 7 through the tx reset and was taken 144 cycles after the release, when the port was ready again. Head resets give LOST, then FIRST |
| `ic_stall` | 7da9f46 | pass. 150 us stall: no overrun, 72 of 72 records exact. Two 300 us stalls (the scene's windows and the `ic_overflow` windows): 238 and 252 overruns, 56 records exact and 16 within the model's bounds |
| `make tb-full`, `full_length_interference` alone | f710e8e | pass in 2,007 s: 80.0 records/s, 24 of 24 records matched, longest point latency 44.0 us, wire totals equal to `pg_rates --records` in every lane and head |
| `make netlist-smoke NETLIST_TESTS=ic_pins` | 3ee3e44 | pass: netlist of 78,960 cells built in 2,495 s, run 145 s, 24 records matched |

Eight planted faults were each caught by the test named: `record_order`
(`ic_interference`), `record_count` (`ic_crosstalk`), `record_in_count`
(`ic_overflow`), `gap_any_rotation` (`ic_last_shot`),
`count_enable_ignored` (`ic_enable`), `record_in_slot_points` and
`records_counter_stuck` (`ic_interference`), `trace_record_bit`
(`ic_trace`). `trace_record_bit` was first missed by five CI trace tests,
because none of them captured a datagram that a record closed, so
`ic_trace` was added to the CI set.

## A record of an SRAM reset window

The whole list at 1b6f4bb (`make coverage TB_JOBS=4` on a fresh clone, 16
minutes) passed 92 of 94 tests with 99.5% of the design lines.
`dr1_reset_sram` and `trace_reset` failed on the same case: "lane 0 sent
record rotation 2 GAP, counts 0 0 0 0 that the model does not expect".
Both reset the SRAM domain in mid-traffic without telling the model of the
dropped visits, so the model's record of that rotation has its counts and
no GAP, and the testbench took a record of the reset window only as
missing. The design sent what the interferer count page says an SRAM reset
gives: the record with GAP set and the dropped visits' returns not
counted. From c626da2 the testbench takes a record of a reset window when
it has the model's rotation, LOST and FIRST, GAP set and each count at most
the model's. Both tests pass, and a copy of the design whose GAP is never
set (plant `gap_never_set`) fails `dr1_reset_sram`.

## Not run

`make tb-plants` as a whole was not run; only the nine plants above. No
plant covers the checks that only `ic_resets`, `ic_stall` and `ic_loss`
make.
