# CI image at commit c457668

## The CI run that failed

CI ran `.ci/run` on a clean clone of commit c35b46d, whose design and flow
are those of cf10fd5, and failed after 6,048 s. Every check before the
route passed, including the 31 tests of the top-level CI set, and then:

```
pack-ci: nextpnr failed, see build/pnr/ci/nextpnr.log
make: *** [mk/ci.mk:18: build/pnr/ci/pg_top.bit] Error 1
```

The route of that flow was timing-driven (`--placer static --router
router2 --seed 1 --timing-allow-fail`) under `timeout 5400`. Roughly ten
minutes of synthesis plus the 90 minutes of the time-out make up the 6,048 s,
so the route was cut off by the time-out rather than failing on its own.
The log of that run was not kept, so which stage it reached is not known.
On fresh clones here the same route took about 25 minutes, with 900 to
1,085 s in router2 over 98 iterations (`runs/ci_image_e63b382.md`).

The route is deterministic. Run again on the same netlist, limited to two
cores with `taskset -c 0-1`, it gave the same placement and routing
checksums (0x8b32e1e2 and 0xe0588579) and the same figures, in 38 min 44 s
of wall time with 1,425 s in router2. Fewer cores or a loaded machine
stretch it, and router2's long tail on this congested placement makes that
stretch large. A route whose time depends this much on the machine does
not belong in CI.

## Fix

- The CI image is placed for wire length alone (`--no-tmdriv`). Alone on
  the same netlist this route took 13 min 33 s, with 339 s in router2 over
  42 iterations, where the timing-driven one took about 25 minutes. The
  time-out is now two hours, and a time-out says so.
- `make test` starts the CI image's synthesis and route in a make of their
  own in its first second, and every other check runs beside it under
  `make checks`. Before, the synthesis waited about 230 s for a job slot
  behind the unit tests.
- The top-level CI set runs four tests at a time instead of two.
- `scripts/timing_report.py` now reads the `Warning:` lines with which
  nextpnr reports a missed clock under `--timing-allow-fail`.

The image's timing is printed and not judged, since it is not placed for
timing. The release runs (`make pnr-seeds`) stay timing-driven, with no
allow-fail option, and judge every clock. The crossing check is still
judged on the CI image.

## Trials

Both trials ran `bash .ci/run` on a fresh clone with an empty HOME, while
other testbench, coverage and synthesis runs shared the machine (load 10
to 13 on 15 cores).

| Commit | Change | Wall time | Synthesis | Route | Checks done |
|---|---|---|---|---|---|
| 01ccc6e | `--no-tmdriv` | 2,114 s | 237 to 1,155 s | 1,155 to 2,109 s | 1,672 s |
| c457668 | and its own make, four tests at a time | 1,611 s | 5 to 601 s | 601 to 1,605 s | 935 s |

Both passed. The synthesis and the route are now the whole critical path,
and the other checks end about eleven minutes before the route.

| Clock | Target (MHz) | CI image (MHz), not judged |
|---|---|---|
| core_clk | 50 | 46.03 |
| sram_clk | 133.33 | 103.93 |
| tx_clk | 125 | 153.14 |
| head_clk[0] to [3] | 75 | 80.31, 87.60, 81.41, 91.72 |
| rgmii_rxc | 125 | no logic |

```
Info: Router2 time 314.86s
crossing_check: ok   core  -> sram    4.03 ns, bound  7.50 ns
crossing_check: ok   head3 -> core    6.15 ns, bound 13.33 ns
crossing_check: PASS, 12 pairs checked
pack-ci: build/pnr/ci/pg_top.bit, 1353922 bytes
```

No hold violation, and the image packs. The 01ccc6e and c457668 trials
gave the same placement checksum (0x036c5457). The separate route of the
same netlist with `--no-tmdriv` gave another placement (0xeb80c6a1), so the
static placer without timing is not repeatable between these runs. It
reached 46.77 MHz on the core clock and 124.69 MHz on the SRAM clock.

## Not checked

The failed CI run could not be repeated, so its cause is inferred from
the timings above. A trial on an idle machine was not run. The CI time is
still above the twenty minutes aimed at, because synthesis (about 8 to 10
minutes) and the route (13 to 17 minutes) run one after the other.

## Trial at 5718a13

`.ci/run` ran on a fresh clone of commit 5718a13 with an empty HOME on a
new build machine, with the four release routes of `runs/release_4f9594d.md`
running beside it, and passed in 688 s. The CI set passed 37 of 37, router2
took 107 s, the crossing check passed on all 12 pairs and the image packed
(1,362,526 bytes). The CI image reached 41.96 MHz on the core clock and
121.74 MHz on the SRAM clock, not judged.

## Trial at 9a22fca

`.ci/run` ran on a fresh clone of commit 9a22fca (the receive path's
specification page on top of 7d5c922, no design or flow change) with an
empty HOME on an otherwise idle machine, and passed in 750 s. The CI set
passed 37 of 37, router2 took 116 s, the crossing check passed on all 12
pairs and the image packed with the same size and clock figures as the
trial of 5718a13. The one failure that `make unit-cdc` reports is the
listed registered-read case.
