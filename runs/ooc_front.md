# Front end out of context

`pg_head_rx` was timed alone at 100 MHz and `pg_bridge` with its core clock
at 67 MHz and its four head clocks at 100 MHz, each with
`scripts/ooc.sh` (yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5 `--85k
--package CABGA381 --speed 8 --out-of-context --placer static`, seed 1). The
commands were:

```
scripts/ooc.sh pg_head_rx 100 rtl/head/pg_head_rx.sv
scripts/ooc.sh -c core_clk=67 pg_bridge 100 rtl/bridge/pg_bridge.sv
```

## Head receiver

The first run at d4c28dd failed at 74 MHz. The critical path started at the
assembled word and ran through a long chain of single LUTs into the CRC
check register.

```
ERROR: Max frequency for clock 'clk': 74.38 MHz (FAIL at 100.00 MHz)
Info:   clk-to-q  0.40  0.40 Source frame_word_TRELLIS_FF_Q_94.Q
```

The cause was the CRC. The package function `crc8_word` is the serial
bit-at-a-time form, and yosys kept its conditional steps as a chain of 88
muxes instead of an XOR tree. The fix at a86c146 builds, at elaboration, the
88 columns of the CRC (the CRC of each single-bit word) and computes each CRC
bit as the parity of the word ANDed with its column. The CRC is linear with a
zero start and no final inversion, so the result is the same, and the
receiver test checks every word against `crc8_word`. The critical path is
now the base check (a 32-bit subtract and compare) from the assembled word
into the check register, 3.50 ns of logic and 4.16 ns of routing.

The rule changes at 6c14713 (orphans by position, RETURN matched to the last
SHOT across a ROTATION) added 28 LUT4 and 17 flip-flops.

## Bridge

The first run at 94ce3fd met 67 MHz with 0.8% to spare. The critical path
began at the output of a word FIFO's block RAM, whose clock-to-output is
4.26 ns without its output register, and ran through the take decision into
a shared incrementer of the loss counters.

```
Info:   clk-to-q  4.26  4.26 Source head_fifo[1].word_fifo.mem.0.2.DOB4
Info: 7.37 ns logic, 7.39 ns routing
```

The fix at e143e43 counts a loss from the rising edge of the registered lost
flag instead of at the take, and takes the rejoin flag straight from the
word instead of from the type decode. The path now ends at the enable of the
lost flags, 13.14 ns from the block RAM output.

## Results

| Unit | Commit | LUT4 | CCU2C | TRELLIS_COMB | FF | EBR | fmax | target |
|---|---|---|---|---|---|---|---|---|
| pg_head_rx | d4c28dd | 1,377 | 252 | 1,991 | 1,294 | 0 | 74.38 MHz | 100 MHz, FAIL |
| pg_head_rx | a86c146 | 1,271 | 252 | 1,885 | 1,294 | 0 | 142.51 MHz | 100 MHz |
| pg_head_rx | 6c14713 | 1,299 | 253 | 1,917 | 1,311 | 0 | 130.55 MHz | 100 MHz |
| pg_bridge core_clk | 94ce3fd | 1,848 | 418 | 2,930 | 3,842 | 14 | 67.76 MHz | 67 MHz |
| pg_bridge core_clk | e143e43 | 1,743 | 466 | 2,933 | 3,846 | 14 | 76.10 MHz | 67 MHz |

At e143e43 the head clocks of the bridge reach 108.78, 110.85, 115.67 and
110.73 MHz against 100 MHz, and no run has a hold violation. LUT4 and CCU2C
are from the yosys statistics and TRELLIS_COMB (LUT4 plus both halves of
each carry cell) from nextpnr.

The specification's estimates are 1,200 LUTs and 2 EBR for each head
receiver and 2,500 LUTs and 16 EBR for the bridge and distributor. The
receiver uses no EBR, because its word FIFO is in the bridge. The bridge
uses 12 EBR for the four word FIFOs (512 x 98 bits, three each) and 2 for
the seed tables. Of its 3,846 flip-flops, 1,536 are the two synchronizer
stages of the receivers' 24 Gray-coded counters.

The routed delay of the Gray pointer bits into their first synchronizer
flop is 1.02 to 1.18 ns in the e143e43 bridge run, against a bound of one
period of the sending clock (13.3 ns for a head, 20 ns for the core).

## Unit tests and planted faults

`make lint-front unit-cdc unit-head unit-bridge unit-regs` pass at ffb240b, and
`make plant-front` builds each testbench with one planted fault and sees it
fail.

```
plant-front: fault 1 caught: read 36, expected 42
plant-front: fault 2 caught: word 100000d000000000000000a3 rejoin 1 repaired 0, expected 2f8030000005300000000093 0 0
plant-front: fault 3 caught: watermark skipped
plant-front: fault 4 caught: read 0000050a: 956b6a23, expected 20604f76
```

Fault 1 drops the read-side reset from the FIFO's write side, fault 2 narrows
the SHOT gap bound to 63 positions, fault 3 moves the watermark one cycle
early and fault 4 reads lane counter 10 from the wrong slot.

## Not checked

The runs used seed 1 only. The cross-clock paths of the bridge were not
constrained, and only the pointer bits above were read from the report. The
register block was not timed alone. `make unit-head-long` (1,800 bins per
rotation) was not run for this record.

## FIFO write side, control tokens and the observed SHOTs

### FIFO write side

Runs 6 to 8 of the SRAM wrapper missed 178 MHz on `sram_clk` inside the
write side of `pg_async_fifo`: synchronized read pointer, Gray-to-binary
conversion, `wr_count`, `wr_ready`, `wr_fire` and the write enable of the
LUT RAM cells (see the SRAM wrapper's run record). d2cf853 registers
`wr_ready` from the count after the cycle's write, so the writer's enable
starts at a flop, and leaves `wr_count` combinational for the arbiter's
read-data credit. The flag uses the read pointer of the previous cycle, so
it can stay low for a cycle after a read frees a slot and is never high
while the FIFO is full. It is cleared by the same asynchronous reset as
before. In seed 2 of that commit the worst path moved to the flag's own
input, through the count's carry chain:

```
Info:   clk-to-q  0.40  0.40 Source queue[0].rdata_queue.wr_count_CCU2C_S0_B0_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.67 Source queue[0].rdata_queue.wr_ready_TRELLIS_FF_Q.DI
Info: 1.94 ns logic, 3.73 ns routing
```

cbf1629 compares Gray codes instead. A register holds the Gray code of the
next write pointer, and the FIFO is full when the write pointer equals the
synchronized read pointer with its top two bits inverted, so no conversion
or carry chain is in front of the flag. No FIFO path is the worst path of
either seed at cbf1629. Seed 1 ends in the arbiter's credit and eligibility
logic and seed 2 runs from the arbiter's selected lane through the request
queue's pop into the controller's load enable:

```
Info:   clk-to-q  0.40  0.40 Source arbiter.selected_lane_LUT4_Z_D_TRELLIS_FF_DI_Q_LUT4_D_Z_TRELLIS_FF_DI.Q
Info:      setup  0.00  5.58 Source controller.clear_done_TRELLIS_FF_Q_DI_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_D_C_TRELLIS_FF_Q_1.CE
Info: 1.48 ns logic, 4.11 ns routing
```

`make sram-ooc` (seeds 1 and 2) was run unchanged. The cbf1629 runs were
made in a clean export of that commit in a private build folder, because a
concurrent run in the shared `build/ooc/pg_sram_wrapper` folder overwrote
the log of a first seed 2 attempt, which the timing report then rejected
("log has no routed timing section"). The d2cf853 runs used the shared
folder and their logs were complete.

| Commit | Seed | LUT4 | CCU2C | DPR16X4 | FF | COMB | sram_clk | core_clk |
|---|---|---|---|---|---|---|---|---|
| e6d67d1 (SRAM run 8) | 1 | 1,849 | 203 | 400 | 2,659 | 4,917 | 162.26, FAIL | 124.38 |
| d2cf853 | 1 | 1,890 | 203 | 400 | 2,675 | 4,958 | 176.55, FAIL | 159.08 |
| d2cf853 | 2 | 1,890 | 203 | 400 | 2,675 | 4,958 | 176.30, FAIL | 160.75 |
| cbf1629 | 1 | 1,953 | 179 | 400 | 2,771 | 4,941 | 176.90, FAIL | 146.58 |
| cbf1629 | 2 | 1,953 | 179 | 400 | 2,771 | 4,941 | 179.15 | 151.79 |

The wrapper therefore still misses 178 MHz on seed 1, by 0.6%, now on the
arbiter's paths, which belong to the wrapper. No run had a hold violation.
`make sram-test` passes both configurations at cbf1629. Its core reset
measurement reads "ports ready after 0.16 us", one core cycle more than the
0.14 us on the SRAM wrapper page, because the request queue's ready now
rises a cycle after its read side is seen up.

### Verilator and the zero delay

The first registered `wr_ready` failed `make unit-cdc` at depth 64 with a
write half period of 5,650 ps and a read half period of 3,570 ps:

```
tb_async_fifo: FAIL at 850884351 ps: wr_ready high during a reset
tb_async_fifo: FAIL at 850977331 ps: read 44021, expected 44020
```

A trace of the resets showed `wr_rst_n` low from 850,883,985 ps while the
FIFO's `both_rst_n = wr_rst_n & rd_rst_n` stayed high until the next write
clock edge 366 ps later. That reset was asserted after a zero wait, which
the testbench draws one time in 4,001 (`#($urandom_range(4000) * 10)`). The
generated code evaluates this continuous assignment only under the trigger
"delay scheduler awaiting current time", after it resumes the timed
processes. A process resumed from `#0` runs in the inactive region, which
does not set that trigger, so the assignment is not evaluated again until
some timed process resumes. This is a fault of Verilator 5.046, not of the
FIFO or of the testbench's ordering. The smallest reproduction found is:

```
`timescale 1ps / 1ps
module repro;
  logic a = 1'b1;
  logic b = 1'b1;
  wire  c = a & b;
  initial begin
    #10 a = 1'b0;
    #1 $display("after #10: a=%b c=%b", a, c);
    #10 a = 1'b1;
    #10 #0 a = 1'b0;
    #1 $display("after #10 #0: a=%b c=%b", a, c);
    $finish;
  end
endmodule
```

`verilator --binary --timing` prints `c=1` after the `#0`, with and without
`--sched-zero-delay`, and Icarus 13 prints `c=0`. The fault was in the test
before the FIFO changed. The FIFO and testbench of the parent commit fail
at seeds 4, 11 and 12 of seeds 1 to 16 in the same case ("rd_valid high
during a reset", "wr_ready high during a reset"), and the seed that CI uses
never drew the zero wait. The testbench now waits at least one step, and
every front-end testbench is built with `--no-sched-zero-delay` in place of
`-Wno-ZERODLY`, so that a zero delay at run time aborts with
`%Error-ZERODLY` instead of simulating wrongly. The old testbench built that
way aborts at its first zero wait. The fixed testbench passes seeds 4, 11
and 12 with the old FIFO, and seeds 1 to 16 with the FIFO of cbf1629.

### Control tokens and observed SHOTs

fd2ef12 stops the distributor from dropping a ROTATION or LOST token for a
full lane. The token's room is judged when it is taken, from the lane's
room of the previous cycle less every token on its way to that lane, and
the token then goes to both lanes at the lane ports. A loss is flagged at
once and the LOST token stays owed until there is room. The same commit
shows every broadcast SHOT on `obs_token`, with bit 128 set when its lane
refused it. The new checks fail on the old admission rule. A copy of
fd2ef12 with the old rule, run with the new testbench (seed 1), reports:

```
tb_bridge: FAIL at 1053110000 ps: ROTATION or LOST not on exactly both lanes of its head
tb_bridge: FAIL at 1058890000 ps: head 2: ROTATION sent while its lane had no room
tb_bridge: FAIL at 1343190000 ps: head 3: rejoin sent while its lane had no room
tb_bridge: FAIL at 1613870000 ps: head 0: LOST token sent while its lane had no room
```

The bridge was timed again with the command above. The room bound adds
about 200 LUT4 and 56 carry cells, and the core path still starts at the
word FIFO's block RAM output and runs through the take decision. The head
clocks gain from the registered FIFO flag, since the write side of each
word FIFO was their worst path.

| Unit | Commit | LUT4 | CCU2C | TRELLIS_COMB | FF | EBR | fmax | target |
|---|---|---|---|---|---|---|---|---|
| pg_bridge core_clk | fd2ef12 | 1,943 | 522 | 3,277 | 3,871 | 14 | 71.25 MHz | 67 MHz |
| pg_bridge core_clk | cbf1629 | 1,945 | 522 | 3,279 | 3,915 | 14 | 73.88 MHz | 67 MHz |

At cbf1629 the head clocks of the bridge reach 239.69, 260.82, 246.31 and
222.32 MHz against 100 MHz (130.91 to 144.74 MHz at fd2ef12), with no hold
violation.

### Unit tests and planted faults

`make lint-front unit-cdc unit-head unit-bridge unit-regs plant-front`
passes at 56e87d1, which holds cbf1629 and b2b129b unchanged. `unit-cdc`
now runs depths 4, 8, 16 and 64 at both clock ratios. The new faults are:

```
plant-front: fault 5 caught: wr_count above the depth
plant-front: fault 6 caught: lane 4 queue overflow
plant-front: fault 7 caught: refused flag differs from the lane ports
```

Fault 5 raises the registered `wr_ready` after the write that fills the
FIFO, fault 6 lets a ROTATION go without room, and fault 7 clears the
refused flag on `obs_token`.

### Not checked

The top-level testbench was not run. Its bench fails any observed token
with bit 128 or 129 set, so it must learn the refused flag before a test
that refuses a SHOT can pass. The FIFO was not timed alone, only inside the
SRAM wrapper and the bridge, and only seeds 1 and 2 were run. The overflow
of a head's word FIFO behind a ROTATION that waits more than 82 us is not
tested. No Icarus four-state run of the bridge was made.

## Rejoin count (commit 8a8235e)

The receiver's 512-cycle rejoin guard gave way to a two-bit Gray count of
`head_lost` changes from the bridge and a bridge ready level (DR-28). Both
units were timed alone on seed 1 before and after, with the settings of
`make ooc`, from copies of `scripts/ooc.sh` that wrote into a private build
folder. The new crossing logic is not on either critical path, which is
still the word FIFO's block RAM into `stage1` for the bridge.

| Unit | Commit | LUT4 | FF | Fmax | Target |
|---|---|---|---|---|---|
| pg_head_rx | 293b6ff | 1,308 | 1,311 | 125.44 MHz | 100 MHz |
| pg_head_rx | 8a8235e | 1,289 | 1,307 | 127.47 MHz | 100 MHz |
| pg_bridge core_clk | 293b6ff | 1,945 | 3,915 | 73.88 MHz | 67 MHz |
| pg_bridge core_clk | 8a8235e | 1,979 | 3,924 | 74.23 MHz | 67 MHz |

The bridge's head clocks reached 194 to 284 MHz, with no hold violation.
The receiver's 125.44 MHz at 293b6ff against 142.5 MHz in the earlier
record is the spread between netlists of different commits, not a change
of this record. Seeds other than 1 were not run.
