# Area of the per-head interferer count

The interferer count may grow the lanes and the packer by less than a tenth
each, with no block RAM added. Each figure below is measured the same way on
release 1.0 (9462a67) and on the image with the count (599cced, whose RTL
equals that of main at a4cb3d2).

| Measure | Unit | 9462a67 | 599cced | Growth |
|---|---|---|---|---|
| `make utilization` on the image | Gate lane (8), LUT4 equivalents | 25,535 | 27,717 | +2,182 (8.5%) |
| | Gate lane (8), flip-flops | 15,527 | 16,832 | +1,305 (8.4%) |
| | Point packer, UDP/IPv4 transmit, RGMII MAC, LUT4 equivalents | 2,744 | 2,915 | +171 (6.2%) |
| | the same, flip-flops | 2,315 | 2,520 | +205 (8.9%) |
| | Whole image, LUT4 equivalents | 48,068 | 50,464 | +2,396 (5.0%) |
| | DP16KD | 149 | 149 | 0 |
| `make area-alone` | lane 2, LUT4 equivalents | 3,252 | 3,536 | +284 (8.7%) |
| | packer, UDP and MAC (`pg_packer_ooc`) | 2,945 | 2,854 | -91 (-3.1%) |

Both the lanes and the packer stay under a tenth by every measure, and no
block RAM is added (the stage queue entry of 72 bits stays in two EBR a
lane). The packer alone takes fewer LUTs after the change and 46 more
flip-flops, which is synthesis moving logic between LUTs and carries, not a
saving of the change. The record's load into each lane's point register, a
2:1 multiplexer a bit, is the largest single part of the lanes' growth
(about 104 LUT4 a lane, `runs/lane_interferers.md`).

## How the image rows are counted

`make utilization` gives each flip-flop to the unit of its source file and
each LUT, carry and LUT RAM cell to the unit of the nearest flip-flop or
block RAM that it drives. Cells from the common modules (FIFOs,
synchronizers, counter banks) keep the unit of their instance name. Until
this change the script gave every cell to a unit by its instance name
alone, and ABC names a LUT after the net that it drives, which can belong to
the neighboring unit. Those rows moved by large amounts between netlists
whose RTL was the same:

| Unit, LUT4 equivalents | 9462a67 by name | a04719c by name | 9462a67 by sink |
|---|---|---|---|
| Gate lane (8) | 25,721 | 25,639 | 25,535 |
| Point packer, UDP/IPv4 transmit, RGMII MAC | 3,417 | 3,737 | 2,744 |
| Speed bridge and lane distributor | 1,862 | 3,471 | 2,888 |
| Receive path, command decoder, register bus | 4,983 | 3,652 | 4,696 |

a04719c differs from 9462a67 only in the answer blocks of the receivers.
Its netlist was not kept for the by-sink count, but 599cced, with the
interferer count and the receive filter's registered decode, gives the
bridge 2,880, the head receivers 6,136 and the SRAM wrapper 2,754 by sink,
within 1% of 9462a67 for the units that the change does not touch. By name
the same netlist gives the lanes 28,298 (+10.0% on 25,721) and the packer
4,554 (+33.3% on 3,417), neither of which is a measure of the change. A
synthesis with the hierarchy kept and flattened afterwards was tried as a
third way and also moved the packer and bridge rows (packer module 3,578
and 2,146, bridge 1,479 and 2,665 before and after), so it was dropped.

The script fails on a netlist without `pg_top` and when the units' LUT4
equivalents do not add up to the netlist's (seen failing on an empty
netlist: `unit_utilization: FAIL, no pg_top module in the netlist`).

## One lane alone

The lane page gave lane 2 alone as 3,248 LUT4, 392 CCU2C, 105 DPR16X4 and
2,385 flip-flops (4,452 LUT4 equivalents, 35,616 for eight lanes), against
25,721 for the image's lane row. Synthesized the way the image is
(`read_slang`, comparisons mapped to LUTs, `synth_ecp5 -nowidelut`, the FPGA
form of `pg_ram_1r1w`):

| Source | LANE | LUT4 | CCU2C | DPR16X4 | Flip-flops | DP16KD | LUT4 equivalents |
|---|---|---|---|---|---|---|---|
| 163c194 | 2 | 3,248 | 392 | 105 | 2,385 | 12 | 4,452 |
| a04719c | 0 | 2,002 | 418 | 102 | 1,927 | 12 | 3,246 |
| a04719c | 2 | 2,006 | 419 | 102 | 1,928 | 12 | 3,252 |
| a04719c | 3 | 2,022 | 420 | 102 | 1,935 | 12 | 3,270 |

The page's figure reproduces exactly at 163c194, where it was written. The
14 lane commits after it (the back stage reading its sources, open pixel and
halo pixels from line buffer words, the valid bits in the line buffer, the
registered compares) cut one lane alone to about 3,250. Eight lanes alone
come to about 26,050, 1.6% above the image's lane row by name at a04719c
(25,639) and 2.0% above the row by sink at 9462a67 (25,535), so the gap was
a stale figure on the lane page, not a difference between a lane alone and
a lane in the image.

By name, the image split its lane row unevenly: lanes 0, 2, 4 and 7 take 3,399 to
3,732 and lanes 1, 3, 5 and 6 take 2,669 to 3,035, while every lane alone
takes 3,246 to 3,270. The two lanes of a head share the halo and progress
links, and LUTs on those links are named after one side's nets.


## Units alone by make

`make area-alone` (`scripts/unit_alone.sh`) synthesizes lane 2 and the
packer, UDP and MAC (`pg_packer_ooc`) alone with the steps above. At
a04719c, whose lane and packer sources equal those of 9462a67:

```
unit_alone: lane2: 2006 LUT4, 419 CCU2C, 102 DPR16X4, 1928 flip-flops, 12 DP16KD, 3252 LUT4 equivalents
unit_alone: packer: 2439 LUT4, 249 CCU2C, 2 DPR16X4, 2440 flip-flops, 6 DP16KD, 2945 LUT4 equivalents
```

The packer alone leaves out the RGMII I/O cells and the reset synchronizers
that the image row counts.
