# Interim routes of the merged design, and the receive path's region

After the counter read, decoder and trace fixes were merged, the netlists
of 289ea77 and 0385f79 were routed on the four release seeds with the
release options, as `make pnr-seeds` does, and timed with
`scripts/endpoints.py` on the routed SDF. These are not release routes.

| Run | core_clk | rgmii_rxc | Worst receive path |
|---|---|---|---|
| 289ea77 | 63.30, 62.15, 62.85, 63.30 | 137.93, 126.36, 128.63, **105.67** | seed 4: position, the adder of the next position and a 3.17 ns net into the payload flag |
| 0385f79 | 55.46, 58.96, 55.28, 59.07 | **120.48**, 131.15, **108.94**, **119.25** | seeds 1 and 4: six or seven LUTs through 6.4 to 6.9 ns of wire, fan-out 34 to 52; seed 3: the rx reset buffer's net to 1,074 flops, 8.50 ns |
| 0385f79 with the receive region | 62.12, 61.08, 59.84, 55.72 | 131.08, 141.24, 140.63, 132.91 | |

(MHz, seeds 1 to 4; targets 50 and 125 MHz.) Hold was 0 on every seed.

The receive path's 2,069 packed cells had spread over about 600 tiles
(x = 96 to 122, y = 52 to 75 for the middle 80% on seeds 2 and 4), shared
with the packer and the register block. Two RTL changes took the adder and
the ring write's wide select off the paths (63ffabf, fa874bf), and
`scripts/rx_region.py` now places the `gate.rx.` cells in x = 104 to 125,
y = 50 to 65, beside the receive pins at x = 126, y = 47 to 53.

With the region the crossing check failed on seeds 1 to 3: the receive
path's counter number ran through the register block's answer check and
its new re-ask into the request tags, 8.39, 9.60 and 8.72 ns against the
8.00 ns bound. The register block now takes each receiver's counter number
and value into a core register first (0e24f1c). That netlist was not routed
here; the release routes of the final commit show the result.

```
gate.rx.answer.answer_now_..._TRELLIS_FF_Q_1 -> gate.regs.ask_request_TRELLIS_FF_Q_9   8.39 ns (seed 1)
crossing_check: FAIL rx    -> core    8.39 ns, bound  8.00 ns
```
