# Netlist smoke test at commit 534dc1e

`make synth` and `make netlist-smoke` ran on commit 534dc1e, whose design
is that of c35b46d (no RTL or FPGA file changed on the way), on the shared
15-core build machine with other engineers' routes and builds beside it
(load average 14 to 18). The test is `reset_values`, because the image ties the
register bus idle and `clean` cannot run at reset values (see the
verification page, Netlist smoke test).

## Netlist

`make synth` (yosys read_slang, `synth_ecp5 -nowidelut`) took 517.4 s with
a peak of 1,522 MB. `write_verilog -noattr` wrote a 66.6 MB netlist of
70,817 cells:

| Cell | Count |
|---|---|
| LUT4 | 33,182 |
| TRELLIS_FF | 29,059 |
| CCU2C | 6,808 |
| TRELLIS_DPR16X4 | 1,632 |
| DP16KD | 57 |
| TRELLIS_IO | 37 |
| IDDRX2F, DELAYG | 12 each |
| ODDRX1F | 7 |
| CLKDIVF, ECLKSYNCB | 4 each |
| EHXPLLL | 2 |

## Build

Verilator 5.046 built the netlist with the testbench in 2,052 s of wall
time (34.2 min) with a peak of 3.8 GB, about 6 minutes of it in Verilator
itself and the rest in three C++ compiles at a time. The six compile units
of 157 MB of C++ dominate, and the slowest one, at `-O0`, took about 25
minutes alone. The build of the first run (below) took 2,191 s with the same options.
An earlier build, without the project's `DP16KD` model, was stopped during
its compile once yosys's `DP16KD` turned out to have no behavior. The RTL
build of the testbench takes about 3 minutes.

## Runs

`make netlist-smoke` first ran `reset_values` on the RTL build of the
testbench, which passed with every check on and recorded 1,032 tokens:

```
[    7.890783 ms] history clear done: 1048576 words written in 7.864077 ms of simulated time (54.7 s of wall time)
[    9.085727 ms] lanes: 384 points expected, 384 matched, 0 excused by a reset window, 504 pixel writes matched
[    9.085727 ms] wire: 4 frames, 4 datagrams, 384 points, longest point latency 254.470 us
[    9.085728 ms] PASS reset_values (18.6 s)
```

The netlist run played the recording back and passed:

```
[    7.890583 ms] history clear done: 1048576 words written in 7.864077 ms of simulated time (298.6 s of wall time)
[    7.890584 ms] scene reset values plays from 8.000000 ms to 8.400400 ms
[    9.077208 ms] front end: 1028 tokens matched to sent words, latency 246.718 ns to 281.470 ns, stamp offset 1173 to 1173 cycles
[    9.077208 ms] lanes: 384 points expected, 384 matched, 0 excused by a reset window, 504 pixel writes matched
[    9.077208 ms] wire: 4 frames, 4 datagrams, 384 points, longest point latency 254.470 us
[    9.077209 ms] PASS reset_values (65.8 s)
netlist-smoke: run took 364.47 s 32164 kB
netlist-smoke: PASS
```

| Figure | RTL | Netlist |
|---|---|---|
| Simulated time reached | 9.086 ms | 9.077 ms |
| History clear, 1,048,576 words in 7.864 ms | 54.7 s | 298.6 s |
| Test after the clear | 18.6 s | 65.8 s |
| Clear and test, wall time | 73.3 s | 364.4 s |
| Peak memory of the run | not measured | 32 MB |
| Points on the wire, all matched to the model | 384 | 384 |
| Pixel writes matched to the model | 504 | 504 |
| Frames and datagrams | 4 | 4 |
| Longest point latency | 254.47 us | 254.47 us |

At commit c01b423, which only names the recording by its test,
`make netlist-smoke` passed again with the same figures in 377.5 s (Verilator
found its inputs unchanged and did not rebuild), `make netlist-smoke-plant`
caught the swapped points again, and `make tb-ci` passed 31 of 31 on the
RTL, two at a time.

The netlist run ends 9 us of simulated time earlier, because it does not
read the counters at the end. It took about 5 times the RTL's wall time in
these runs, both on a loaded machine.

## First run and its fix

The first netlist run failed at the first turnaround from a read to a write:

```
[    7.988508 ms] MISMATCH: SRAM model: write to 1c204 with the data bus not driven
[    7.988508 ms] MISMATCH: SRAM write of fffffffff to 1c204 is not a valid candidate word
[    7.988508 ms] FAIL reset_values: SRAM model: write to 1c204 with the data bus not driven (4.0 s)
```

The testbench caused it. Without a probe on the data pins, that version
took the FPGA to drive a pin only while the SRAM model released it. The
model releases the bus 3.5 ns (tHZC) after its clock edge, which reaches the
FPGA pin 4.75 ns after the edge, and the board delay of the enable adds
3.0 ns, so the model saw the FPGA's drive 7.76 ns after the edge, after the
write's data edge at 7.5 ns. On the board the FPGA starts driving during the
model's drive, within the 2 ns overlap that the RTL runs allow. The model
now drives its read data weakly in the netlist run, so the FPGA's drive
wins at the pins and is seen as soon as its word differs from the model's.
Built the same way, the RTL testbench with these pin-level reads in place
of its probes passed `reset_values` (384 points, 504 pixel writes) and
`clean` (1,462 points). The same run also showed that the two runs started
the scene 201 ns apart, because the netlist run polls the clear done LED and
the RTL run a register. The scene now starts at 8 ms in both.

| Run | Result |
|---|---|
| First netlist run (pins read only while the model releases them) | fail, write to 1c204 with the bus not driven, at the first read-to-write turnaround |
| RTL with the weak model drive and pin-level reads, `reset_values` | pass |
| RTL with the weak model drive and pin-level reads, `clean` | pass |
| Netlist run at 534dc1e | pass, 384 points and 504 pixel writes matched |

## Checks seen to fail

Each check below was seen to fail on a bad input. The planted inputs were
copies outside the sources, and every source was left as committed.

| Bad input | Result |
|---|---|
| `make netlist-smoke-plant`: the fifth and sixth points of lane 0 swapped as they come off the netlist's wire | caught: `lane 0 point mismatch at 8.200796 ms: received head 0 channel 4 bin 1 index 2 ... model expects ... index 1`, and the target passed |
| A copy of the recording with token 100 (core cycle 403580) 1 ns late, played back on the netlist | caught: `recorded token of core cycle 403580 at 8.071999 ms does not fall on core cycle 403581 at 8.072018 ms` |
| The netlist binary without `+replay_tokens`, and with a recording that does not exist | exit 2 with the usage line, and `FAIL: cannot read the token recording`, both with `0 passed, 1 failed` |
| The bench's PLL copy with `CLKFB_DIV` 3 in a copy of `tb_top.sv`, RTL build | caught at power-up: `bench core clock edge at 673.313133 ns, design core clock edge at 659.980200 ns` |
| The bench's PLL copy with `CLKOP_FPHASE` 1 | not caught, and equivalent: the PLL model aligns the feedback output (CLKOP) with the reference whatever its phase setting |
| A build log with a second model of `LUT4`, fed to the build's model check by hand | caught (`a cell has two models`), while duplicates of `TRELLIS_IO` and `DP16KD` alone pass |
| `DP16KD` model with the x9 write mode test inverted, and with the x36 halves swapped | both caught by `make tb-cells`, after the first version of its x9 check had missed the first one and was rewritten to overwrite a nonzero word |

## Not checked

* Only `reset_values` runs on the netlist. No test of the CI set can run on
  the image at reset values, so the rotation wrap, nonzero seeds, rejection
  by a neighbor or another head, commits, resets of single domains, link
  errors, stalls and the odd channels are not run on the netlist.
* The front-end checks, the stale mask and the heads' losses judge the
  RTL's recorded tokens, not the netlist. The netlist's front end is judged
  only through the points and pixel writes that come out of it.
* The register counters, the packer's datagram and point counters and the
  SRAM accesses in reset are not checked in the netlist run.
* An overlap of the FPGA's and the SRAM model's drive is seen only where
  their words differ, and the partial drive check only while the model
  releases the bus. The overlap figure was not printed in either run.
* The simulation has zero delay and two states. It is the synthesized
  netlist, not the placed and routed one, and unknown values (the `1'hx`
  inputs that yosys writes on unused block RAM pins) become random constants.
* The byte enable order of the `DP16KD` model is the model's own, and the
  netlist drives all four enables from one signal.
* One seed (1) was run.
