# Packer, UDP and MAC with count records

The packer now takes a count record through each lane's point port
(`point_record`), writes it as the last item of the open datagram and
closes the datagram at once. It writes header byte 7, leaves the record out
of the point count, sets descriptor bit 30 and counts records sent in
0x0603. `pg_udp_tx` takes the point ring again after a record frame. The
register block has COUNT_ENABLE at offset 0x5 of each head block, and the
bridge writes it into bit 28 of the ROTATION token. The RTL is 6614c73, and
724f7aa wires the lanes' `point_record` into the packer after the lanes of
lane-rtl were merged. Nothing under `rtl/packer` changed between the two.

## Packer, UDP and MAC alone

`make ooc UNIT=packer` (core 67 MHz, tx 167 MHz, seed 1). The record flags
are ports of the timing top here, so the record logic is kept in full.

| Commit | LUT4 | CCU2C | DPR16X4 | LUT4 equivalents | FF | DP16KD | core (MHz) | tx (MHz) |
|---|---|---|---|---|---|---|---|---|
| ce30d6e (main) | 2,449 | 257 | 2 | 2,971 | 2,440 | 6 | 108.59 | 192.05 |
| 6614c73 | 2,426 | 277 | 2 | 2,988 | 2,486 | 6 | 101.74 | 188.47 |

The packer, UDP and MAC grow by 17 LUT4 equivalents and 46 flip-flops, 0.5%
of the 3,417 LUT4 equivalents of the README's utilization table. The new
flip-flops are the record flag of each lane's register (8), the record flag
of each slot (4), counter 0x0603 (32), the open datagram's record flag (1)
and the copy of descriptor bit 30 in `pg_udp_tx` (1). The core clock's worst path now starts at the record
flag of the open datagram and runs through the take into the round robin:

```
Info:   clk-to-q  0.40  0.40 Source packer.point_assembly.record_taken_LUT4_D_Z_TRELLIS_FF_Q.Q
Info:    routing  1.16  1.56 Net point_ready_LUT4_Z_1_B[2] (67,52) -> (63,48)
Info: Max frequency for clock 'core_clk': 101.74 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock   'tx_clk': 188.47 MHz (PASS at 167.00 MHz)
```

On the other seeds both commits meet both clocks with no hold violation,
and the spread between seeds is larger than the change:

| Commit | core seeds 1 to 4 (MHz) | tx seeds 1 to 4 (MHz) |
|---|---|---|
| ce30d6e (main) | 108.59, 107.27, 97.23, 98.87 | 192.05, 180.67, 192.01, 191.79 |
| 6614c73 | 101.74, 101.81, 99.97, 103.68 | 188.47, 195.69, 195.39, 176.43 |

## Whole image

`make synth utilization`, per unit from `scripts/unit_utilization.py`.

| Commit | Packer row, LUT4 equivalents | Packer row, FF | Total LUT4 equivalents | Total FF | EBR |
|---|---|---|---|---|---|
| ce30d6e (main) | 3,737 | 2,889 | 48,009 | 34,452 | 149 |
| 6614c73, `point_record` held low | 3,243 | 2,961 | 48,020 | 34,499 | 149 |
| 724f7aa, with the lanes of lane-rtl | 4,576 | 3,839 | 50,628 | 35,967 | 149 |

The packer row of the image cannot be used to judge the change. The script
gives a cell to the unit whose net the cell is named after, and with the
lanes connected 850 flip-flops are named after `gate.packer.records_sent`,
against the 32 of that counter. Their source attributes name
`pg_bridge.sv`, `pg_regs.sv` and `pg_cmd_decoder.sv` among others. With the
flags held low the record logic is removed, so that row says nothing of the
change either. The figure alone above is the one to hold against the tenth.
The image total grows by 2,619 LUT4 equivalents (5.5%) and 1,515
flip-flops, which is mostly the lanes. The image was not placed or routed.

## Tests

| Check | Commit | Result |
|---|---|---|
| `make lint` | 724f7aa | clean |
| `make unit-packer`, `make plant-packer` | 724f7aa | 8 scenarios pass, 4 of 4 planted faults caught. The scenarios hold `point_record` low. |
| `make unit-regs`, `make unit-bridge`, `make unit-trace` | 724f7aa | pass |
| `make plant-front` | 724f7aa | 15 of 15 planted faults caught |
| `make xcheck-top` (Icarus, 300 us) | 53c41b3 | pass, 569,961 checks, no unknown output. No frame left in that time, so it says little of the packer. |
| `make tb-test` clean, network_registers, interference | 724f7aa, COUNT_ENABLE reset to 0 | pass (clean 1,462 points, interference 277 points) |
| `make tb-test` clean, network_registers | 724f7aa | fail, the testbench's ROTATION word check does not yet mask bit 28 |
| `make tb-test` cmd_registers | 724f7aa | fails, because its list of unused addresses holds 0x0105 (COUNT_ENABLE, reads 1) and 0x0603 |

The top-level tests with COUNT_ENABLE cleared were run on a build whose
package copy resets the bit to 0, because the testbench's record rules are
not on this branch. The bridge test commits head 1 with COUNT_ENABLE 0, and
a planted bridge that holds bit 28 at 1 failed it. A planted register block
that reads 0x0603 as zero failed `make unit-regs`.

The record rules of the packer were checked by a testbench outside the
repository: random records from eight lanes with the response ring kept
full, a record-only phase and flushed datagrams, each frame checked for
byte 7, the point count, the UDP length, the record as last item and the
counters, and every ring choice after a record frame. It passed on 1,577
point datagrams, 1,518 of them closed by a record (764 with no point) and
59 flushed, and 1,503 ring choices after a record frame with a point slot
waiting. It caught each of four planted faults: the record
counted in the point count, the plain alternation after a record frame, no
close after a record, and a record close counted as flushed. The unit
testbench's record scenarios (records, records_ring, records_pair and
records_reset) and its four planted record faults were then run from
3e8e8f0, whose `rtl/packer` is the same as here. Every scenario passed and
every planted fault was caught. In records_pair, which offers ten records
on the two lanes of one head while the point ring is full, the longest wait
of a point at its lane port was 90.2 us, against the bound of 119.0 us.
Trace capture's record bit was checked only by the top-level trace_readout
run described next, and the trace unit test holds `records_sent` at 0.

The same RTL (17d06ca) was also run under the top-level testbench of
e844e63, which has the record rules and sets COUNT_ENABLE with every
parameter set. Seven tests passed: clean, network_registers,
ic_interference, ic_enable, ic_loss, cmd_registers and trace_readout. In
trace_readout the datagram entries were compared with the wire, records
included:

```
records: 32 closed by the model, 32 to send, 32 matched (0 loosely), 0 excused by a reset window, 32 on the wire, 12 of them alone in a datagram
6 datagram entries carry the point counts of their datagrams on the wire
```

cmd_registers passes there only because the testbench has written
COUNT_ENABLE to 0 before it reads 0x0105 as an unused address. Its list of
unused addresses still holds 0x0105 and 0x0603.

`make unit-regs` passes or fails with its random stream. With one more
random draw before the run, or four more register accesses, the read of
head 2's counter 3 right after the head restarts gives up and reads 0. The
register block reports the read as given up with no stored answer. The
testbench's receiver answers after a random number of cycles with no upper
bound, against the register block's give-up after 31 cycles, so this looks
like the model and not the RTL, but it was not followed further.
