# Receive clock margin, before the interferer count

The interferer count adds logic beside and above the receive path's box,
and main had no margin on rgmii_rxc to spare. The routes of main at
4067f54, whose RTL equals afe7ae7, missed 125 MHz on seed 4 and met it by
9.6% to 16.5% on the others. This record covers the fix in the receive
filter, which must hold every release seed at 131.25 MHz (5% above the
clock) or better.

## Cause

`scripts/endpoints.py` on main's routed SDFs showed that every worst
rgmii_rxc path but one started at a bit of the filter's byte position.
The filter compared the 11-bit position against constants to enable each
header field, to select the slot header word and to bound the sums. It
compared the position against the datagram end for the last-byte flag.
Synthesis shared these compares into a decode three LUTs deep, whose
output fanned out to 32 to 51 sinks, and then five more LUTs reached a
flop. Inside the receive box that decode still spread over up to 2.37 ns
of one net. On seed 1 the worst path was a judgment of the checks, five
LUTs of fan-out one from a latched field.

```
rank slack   arrival logic  wire   levels maxfan
   1  -0.19    8.19   1.83   6.35      8     51   (seed 4, position to a slot header bit)
       net       2.37 ... fanout 51
```

## Fix

The position is now decoded in registers that step with it (commit
d7cdbac). A one-hot register marks bytes 0 to 41, and three flags mark the
IPv4 header, the UDP datagram and the payload. The field enables, the sums
and the slot header words take one LUT from these registers. The last-byte
flag is selected from three compares of the position with the datagram
end made a cycle earlier, so no compare sits in front of it. The
judgments of the frame checks take two register stages. This is safe
because the last field is latched at byte 41 and `pg_mac_rx` passes a
frame as good only with at least 64 bytes. The receive path page gives
the rule.

## Results

| Seed | Before (MHz) | Worst path before | After (MHz) | Worst path after |
|---|---|---|---|---|
| 1 | 139.84 | 5 LUTs from a latched field to a judgment, 5.86 ns wire | 178.51 | 6 LUTs, fan-out 2, 4.13 ns wire |
| 2 | 137.01 | 8 LUTs from the position, fan-out 51, 5.46 ns wire | 172.98 | a carry chain and 2 LUTs, 3.69 ns wire |
| 3 | 145.62 | 5 LUTs from the position to field enables, fan-out 32, 5.57 ns wire | 164.37 | `frame_end` of `pg_mac_rx`, 2 LUTs, fan-out 130, 5.33 ns wire |
| 4 | **122.16** | 8 LUTs from the position, fan-out 51, 6.35 ns wire | 170.13 | 5 LUTs, fan-out 2, 4.58 ns wire |

The worst rgmii_rxc slack at 8 ns went from -0.19 to 0.85 ns to 1.92 to
2.40 ns. Before and after were both synthesized with `make synth` and
routed with `make pnr-seeds` under the release options. The routed
figures are the nextpnr reports, and the paths are from
`scripts/endpoints.py <sdf> --clock rgmii_rxc --period 8 --paths`. Every
clock met on all four seeds with no hold violation, and the crossing check
passed on each.

```
pnr-seeds: met on: 1 2 3 4, missed on: none
pnr-seeds: PASS
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 164.37 MHz (PASS at 125.00 MHz)   (seed 3)
```

| Figure | Before | After |
|---|---|---|
| `make ooc UNIT=rx`, pg_rx at 167 MHz | 177.78 MHz | 212.59 MHz |
| Logic cells, seed 1 | 52,785 | 52,607 |
| Flip-flops, seed 1 | 34,322 | 34,388 |
| `gate.rx.` cells in the receive box | 3,507 | 3,537 |
| rx to core crossing, worst of four seeds (bound 8.00 ns) | 2.20 ns | 2.49 ns |

## With the interferer count's lanes

The branch was merged with main at 695eaae, which holds the lane RTL of
the interferer count but not yet its packer change, and routed again in
the same way. Every clock met on all four seeds with no hold violation,
and the crossing check passed on each. The worst rgmii_rxc slack was 1.95
to 2.34 ns.

| Seed | rgmii_rxc (MHz) | core_clk | sram_clk | tx_clk |
|---|---|---|---|---|
| 1 | 176.80 | 57.92 | 171.23 | 180.38 |
| 2 | 168.38 | 55.58 | 163.61 | 171.44 |
| 3 | 165.29 | 58.07 | 167.84 | 174.89 |
| 4 | 173.55 | 63.47 | 156.54 | 174.73 |

That image takes 55,195 logic cells and 35,844 flip-flops on seed 1.

## Checks

The following runs passed on the fix:

- `make unit-rx` (tb_rx fails only its listed commit time)
- `make plant-rx` (34 plants, the new position decode and judgment plants 7 and 8 included)
- `make lint`
- the 18 command and rx tests of the CI set (`cmd_*`, `counter_reask_rx`,
  `counter_reask_early`, `dr1_reset_rx`, `network_registers`)
- `make tb-plant-rx_udp_checksum`, the top-level plant on the rewritten
  UDP judgment (caught by `cmd_frame_errors`)
- the planted-fault rows M05 to M07, M18, M19, M21 and M22, whose lines
  were rewritten (M19 and M22 caught, M07 a listed miss, the others
  equivalent)

The old and new filters were also run side by side once, in a throwaway
Verilator testbench outside the repository. It ran six seeds of 20,000
frames, 36.6 million cycles in all, with random byte gaps, cut and corrupted
frames, frames of over 2,047 bytes, stray frame ends and resets. Their ports agreed in
every cycle. In a first run of three seeds that also marked frames shorter than 64
bytes as good, 17 frame ends differed, which is why the page states the
rule.

## Not run

The whole CI set, coverage, the netlist smoke test, the four-state runs,
`make release` and the other top-level plants were not run on this change. No path
of the other clocks was traced. The remaining worst path on seed 3 is the
fan-out of `pg_mac_rx`'s `frame_end` (130 sinks), which was left alone at
1.92 ns of slack.
