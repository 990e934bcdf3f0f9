# Four-state run of the whole design at commit a3bc0e9

`make xcheck-top` ran `pg_top` in Icarus Verilog 13 with the testbench
`tests/xcheck/tb_xcheck_top.sv`, on the design of commit c35b46d (no
design file changed since), on the shared build machine with two other
Icarus runs beside it. The default run and the plant ran at commit a3bc0e9.
The two long runs ran at commit 6d18476, whose testbench differs from that
of a3bc0e9 only in the line that reports the clear's write count and in
one unused variable. A later commit renamed one comment and one block
label of the testbench and changed nothing else. The logs
are in `build/xtop` (default and plant), `build/xtop/long` and
`build/xtop/longreg`.

Before each run, the copy step rewrote 34 constructs in 8 files that
Icarus 13 cannot compile (`doc/verification.rst` lists them). yosys proved
each of the six rewritten design modules equal to its source (218 to 4,611
`$equiv` cells each, none unproven), and the cell model checks passed on the
copied cell models.

| Run | Commit | End | Checks | Unknown | Wall time (vvp, make) |
|---|---|---|---|---|---|
| `make xcheck-top` (image, 300 us) | a3bc0e9 | 300 us | 569,961 | 0 | 118 s, 183 s |
| `make xcheck-top-plant` | a3bc0e9 | 40 us | 67,293 | 5,785 (must fail) | 11 s, 13 s |
| `XCHECK_END_US=8300 XCHECK_ARGS=+expect_reads` | 6d18476 | 8,300 us | 15,976,027 | 0 | 3,812 s |
| `XCHECK_END_US=8400 XCHECK_DEFINES=-DPG_TB_REG_PORT XCHECK_ARGS=+expect_frames` | 6d18476 | 8,411 us | 17,433,629 | 0 | 3,496 s |

The register port run ends 11 us after its set time, because it reads the
counters through the register port at the end.

## What the runs saw

```
tb_xcheck_top: 0.724 us: PLL B locked
tb_xcheck_top: 0.820 us: PLL A locked
tb_xcheck_top: 2.000 us: board reset released, 12 unknown values before it, not judged
tb_xcheck_top: 25.113 us: sram domain released
tb_xcheck_top: 25.140 us: core domain released
tb_xcheck_top: 25.143 us: history clear started at word 0
tb_xcheck_top: 40.040 us: seeds written and committed
tb_xcheck_top: 50.620 us: head 0 live after 313 words
tb_xcheck_top: 52.660 us: head 3 live after 323 words
tb_xcheck_top: 7889.520 us: history clear done after 1048576 writes, every port ready
tb_xcheck_top: 7889.830 us: first history read
tb_xcheck_top: 8173.430 us: first frame on the wire
tb_xcheck_top: data pins driven by both sides at 130 write checks, not judged
tb_xcheck_top: PASS, 17433629 checks, no unknown output
```

The lines are from the register port run. In every run the sram, rx, tx
and head domains left reset between 25.113 and 25.120 us and the core
domain at 25.140 us. The clear took 7.864 ms,
and the image run read its first pixel at 7,889.710 us and made 16,307
reads by its end, with no frame, because with every seed at zero the
neighbors explain every return. In the register port run the head
counters show 51,856 to 51,863 good words per head and no error, and one
datagram with 2 points was sent, flushed by the timer.

Of the 12 values before the board reset release, the run prints the first
five: TX_CTL and TXD at the first edge of `tx_clk` (662 ns), and the chip
enable, write enable and data enables at the first edge of `sram_clk`
(664.375 ns). At those edges each output register samples a unit flop that
takes its reset at the same edge. No address was unknown
on a selected cycle, and no data was unknown on a released pin.

## The plant

`make xcheck-top-plant` deletes the reset of `gmii_tx_en` in the copy of
`pg_mac_tx` and passes only when the run fails on `rgmii_tx_ctl`:

```
tb_xcheck_top: FAIL, first unknown output: rgmii_tx_ctl = x at 2002.000 ns, clock tx_clk (5785 unknown of 67293 checks)
xcheck-top-plant: the check caught the flop without reset
```

The unknown lasts from the board reset release until the tx domain is
released at 25.1 us, where the MAC loads the flop. Two faults were also
planted by hand, once each. A copy of `pg_sram_controller` without the
reset of `sram_ce_n` failed at 2,006.875 ns on `sram_ce_n`, clock
`sram_clk` (3,085 unknown of 67,293 checks), at commit 872f4b1. A copy of
`pg_regs` whose rewritten read of W_BEFORE took its field one bit too low
failed the yosys proof.

## Found by the runs

- The testbench must give the sequencer's reset one edge at 1 ps. Without
  it the reset, low from time zero, gives Verilog no edge. The sequencer's
  flops then stay unknown until the first core clock edge, and in the
  first version of the run the head synchronizers, clocked earlier, took
  the unknown reset as a release at 0.41 us, before any core clock edge.
  The device configuration sets these flops, so this is a simulation
  effect.
- After the clear, the lanes of the register port run completed 42 to 50
  shots each in the 522 us to the end, with 9,081 to 9,218 shots dropped
  for a full queue, 6,938 to 7,169 for the closed port during the clear,
  and 863 to 971 schedule overruns. That is about 11 us a shot, the slow
  recovery after a wrapped schedule store that the verification guide
  lists. How long it lasts after a power-up was not measured.
- At 130 write checks of the register port run the data pins were
  unknown while the FPGA drove a known value, so the SRAM model still
  drove them 1.875 ns after the launching edge. The budget allows up to
  1.88 ns of overlap at a read-write switch, and this run does not measure
  the overlap's length.

## Not checked

No domain was reset alone, the board reset was pressed once, the receive
side stayed idle and MDC and MDIO are constants. No head word error, clock
stop or loss was sent. The state before the board reset release is not
judged. Icarus runs the RTL, whose `if` and `case` resolve an unknown
condition to a branch, so the runs can miss an unknown that a netlist would
show. No netlist was run. The image run sent no frame, and the register
port run sent one, so the RGMII pins were checked under traffic for one
datagram of 2 points only.
