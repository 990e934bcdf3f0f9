# Area bases for the interferer count, at 9462a67 and a04719c

The interferer count may grow the lanes and the packer by less than a tenth
each. This record gives the bases, measured the way the after figures will
be, and traces why the lane page's figure for one lane alone stood more than
a quarter above an eighth of the image's lane row.

## Image rows

`make synth` and `make utilization` on a fresh clone of 9462a67 (release
1.0) and on main at a04719c, whose RTL differs from 9462a67 only by the
taken counter number in the five answer blocks of the head receivers and
the receive path.

| Unit (LUT4 equivalents) | 9462a67 | a04719c |
|---|---|---|
| Gate lane (8) | 25,721 | 25,639 |
| Point packer, UDP/IPv4 transmit, RGMII MAC | 3,417 | 3,737 |
| Speed bridge and lane distributor | 1,862 | 3,471 |
| Receive path, command decoder, register bus | 4,983 | 3,652 |
| Head receiver (4) | 6,109 | 5,516 |
| Whole image | 48,068 | 48,009 |

The packer row moved by 9.4% and the bridge row by 86% between two netlists
whose packer and bridge RTL are the same. `scripts/unit_utilization.py`
gives a cell to a unit by its instance name, and after flattening, ABC names
a LUT after the net that it drives, which can belong to the neighboring
unit when logic from both sides of a port is packed into one LUT. The whole
image moved by 0.1%. A unit row of the image is therefore a weak measure of
a small change, and the growth of the packer is also measured on the packer
synthesized alone.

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
come to about 26,050, 1.6% above the image's row of 25,639, so the gap was
a stale figure on the lane page, not a difference between a lane alone and
a lane in the image.

The image splits its lane row unevenly: lanes 0, 2, 4 and 7 take 3,399 to
3,732 and lanes 1, 3, 5 and 6 take 2,669 to 3,035, while every lane alone
takes 3,246 to 3,270. The two lanes of a head share the halo and progress
links, and LUTs on those links are named after one side's nets. The growth
of the lanes is therefore measured on the whole row and on lane 2 alone.

## Not run

Lanes 1 and 4 to 7 were not synthesized alone. No placement was run for
these figures.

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
