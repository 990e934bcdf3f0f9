# CI image with the receive path, commit 9854417

## What was run

`make synth` and then `make pack-ci` on the design of commit 9854417, the
first with the receive path, the command decoder, the register bus arbiter
and the MDIO master in `pg_gate`. Later commits up to 4842342 change only
documents, so the netlist is that of 4842342 too.

Synthesis passed and `pll_check` passed. nextpnr (`--placer static
--no-tmdriv --router router2 --seed 1`) placed for 4 minutes and then sat
in the static placer's strict legalisation for 63 minutes with no further
line in its log, on a machine shared with other routes. It was stopped by
hand, so no route, timing figure or crossing check exists for this image.

```
Info: 	          TRELLIS_FF:   41670/  83640    49%
Info: 	        TRELLIS_COMB:   78415/  83640    93%
Info: 	        TRELLIS_RAMW:    1634/  10455    15%
Info:    system potential: 955.518677 hpwl: 426832.468750
Info: overlap: COMB=14.1%, FF=1.5%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 65294 cells...
pack-ci: nextpnr failed (exit 143), see build/pnr/ci/nextpnr.log
```

## Cause

Until this commit the register bus of the image was tied idle, so yosys
removed every register that nothing else reads and every counter that only
the bus read. The decoder now reaches the whole register map, so all of
them stay. The receive path itself is small beside that.

| Figure | 4f9594d (bus tied idle) | 9854417 |
|---|---|---|
| Logic cells (nextpnr TRELLIS_COMB) | 61,702 (74%) | 78,415 (93%) |
| Flip-flops | 29,809 | 41,670 |
| EBR | 57 | 64 |

| Unit, synthesized alone | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|
| `pg_rx` (`runs/ooc_rx.md`) | 1,009 | 274 | 1,417 | 0 |
| `pg_cmd_ring` | 40 | 0 | 42 | 4 |
| `pg_cmd_decoder` | 696 | 176 | 586 | 0 |
| `pg_mdio` | 92 | 8 | 113 | 0 |
| `pg_reg_arbiter` | under 110 | 0 | 2 | 0 |

These add about 3,000 LUT and 2,200 flip-flops. The other 14,000 logic
cells and 9,700 flip-flops are logic that was folded before, above all the
112 lane counters of 32 bits (3,584 flip-flops with their adders), the head
counters with their Gray-code synchronizers and the register read
multiplexer. Which unit holds how much of it was reasoned from the register
map and not measured.

## Open

The image must be brought back to a size that places and routes. Nothing
was tried here. The out-of-context runs of the new core units pass at 67 MHz
on seed 1: `pg_cmd_decoder` 131.03 MHz, `pg_mdio` 235.68 MHz and `pg_regs`
181.16 MHz.
