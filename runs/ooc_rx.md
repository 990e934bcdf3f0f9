# Receive path out-of-context timing

`make ooc-rx SEED=n` times `pg_rx` alone with `rx_clk` at 167 MHz, a third
above the 125 MHz receive clock, and then `pg_cmd_ring` with `rx_clk` at
167 MHz and `core_clk` at 67 MHz, each with `scripts/ooc.sh` and the static
placer on the LFE5U-85F-8BG381. The RTL is that of commit 0197268, and the
target itself was added in the commit that follows it. Seeds 1 to 4 were run
one after the other.

| Top | LUT4 | CCU2C | FF | EBR | Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| `pg_rx` | 1,009 | 274 | 1,417 | 0 | rx_clk | 175.07 | 181.65 | 181.00 | 183.96 |
| `pg_cmd_ring` | 40 | 0 | 42 | 4 | rx_clk | 437.25 | 384.91 | 389.56 | 415.11 |
| `pg_cmd_ring` | | | | | core_clk | 380.52 | 352.61 | 372.72 | 380.52 |

Frequencies are nextpnr's routed Fmax in MHz, and LUT4, CCU2C and FF are
yosys' counts. Every run meets its targets with no hold violation.

```
  rx_clk                                     175.07 MHz  target   167.00 MHz  PASS
Hold violations 0
timing_report: PASS
```

Of the flip-flops of `pg_rx`, 448 hold the seven 32-bit counters and their
Gray codes, and 192 are the two-flop synchronizers of the 96 address field bits. The
specification's estimate for the whole unit (receive path, decoder and
register bus) is 2,800 LUTs and 4 RAMs, and the ring takes the 4 EBR.

What these runs do not time: `rd_data` of `pg_cmd_ring` leaves the EBR for a
port, so the EBR clock-to-output is timed only once the decoder registers
it, and the paths between `rx_clk` and `core_clk` have no constraint here.
They are held to the crossing bound by `scripts/crossing_check.py` on the
routed image once `pg_gate` instantiates the receive path.
