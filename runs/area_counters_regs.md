# Register block and counter crossings: logic cell positions

The register block's read select took every head receiver counter (4 x 6 x
32 bits), every receive path counter (7 x 32 bits) and every setting as a
mux input, and each head receiver and the receive path kept their counters
in flip-flops and published all of them in Gray code every cycle. The
counters now sit in an 8 x 32 memory per head and in the rx domain, folded
one counter per cycle, and the register block asks for one counter at a
time with a two-bit Gray tag (see the head receiver and receive path
pages). Written settings are read back from a copy in block RAM.

Each module was synthesized alone with `synth_ecp5 -nowidelut`, as the
image flow does. Positions are LUT4 + 2 x CCU2C + 6 x DPR16X4, the logic
cell sites that the module takes after packing.

| Module | Commit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | Positions |
|---|---|---|---|---|---|---|---|
| `pg_regs` | 9213257 | 2,670 | 0 | 0 | 633 | 0 | 2,670 |
| `pg_regs` | 376d84a | 2,181 | 3 | 0 | 654 | 0 | 2,187 |
| `pg_regs` | e758b66 | 1,754 | 3 | 0 | 760 | 1 | 1,760 |
| `pg_head_rx` (each of 4) | 9213257 | 1,353 | 205 | 0 | 1,307 | 0 | 1,763 |
| `pg_head_rx` (each of 4) | 376d84a | 1,286 | 119 | 8 | 1,033 | 0 | 1,572 |
| `pg_head_rx` (each of 4) | e758b66 | 1,237 | 118 | 8 | 1,031 | 0 | 1,521 |
| `pg_rx` | 9213257 | 985 | 233 | 0 | 1,417 | 0 | 1,451 |
| `pg_rx` | e758b66 | 871 | 137 | 8 | 1,080 | 0 | 1,193 |

The three changes take 910 + 4 x 242 + 258 = 2,136 positions out of these
modules. The crossings lose 4 x 6 x 32 x 2 flip-flops of Gray synchronizers
in the bridge, apart from two bits per error counter that trace capture
still watches, and the 7 x 32 x 2 of the receive counters in `pg_gate`.
The image was not synthesized, placed or routed with these changes, so the
figures for the whole device are not known.

The 32-bit framing backlog that the error steps for trace capture first
used cost 137 positions per head alone, so it was cut to 12 and then to 10
bits, which saturates after 1,023 framing errors beyond one a cycle. The
figures of one module moved by up to 50 positions between runs that differ
only in the backlog width, so single figures carry about that much noise.

Run at e758b66: `make lint`, `make unit-head`, `make unit-regs`, `make
unit-bridge`, `make unit-rx` (the listed commit-latency check fails as
before), `make plant-rx` (every planted fault caught), `make plant-front`
(every planted fault caught) and `make tb-ci` (47 of 47). Tests of the
whole list outside the CI set that read head or rx counters, each alone
with `make tb-test`: `reset_values`, `trace_loss`, `dr1_reset_head0`,
`dr1_reset_head2`, `dr1_reset_head3`, `cmd_clean`, `trace_reset`,
`trace_readout`, `trace_depth_full`, `pm_sram_reset`, `dr5_vanish` and
`pm_dr26_double_reset` pass. `pm_dr27_reset_window` fails, and fails in
the same way on a copy of 9213257: lane 2's history write 1087 reaches the
SRAM at pixel 57600 with zero data where the model writes pixel 84600, at
18.919 ms in both runs. It is listed in `tb/known_failures.txt`, and its
cause has not been traced. The
full-length scenes, `clear_recovery`, `stall_recovery`, `dr1_reset_sram`,
coverage, the netlist smoke test and the four-state run were not run.

Not covered by any test: a head or the rx domain whose clock stops while a
counter read waits (the unit test of the register block has a head that
never answers, but no testbench stops a clock in mid-read), and the request
tag after a core reset that arrives through the core's synchronizer, which
the register block waits out for two cycles. A head whose clock stops after
a timeout and restarts four requests later can answer with the tag that the
core waits for and the value of an older request, because the tag has only
four values. This was found by reasoning and is not tested.
