# Four-state run of the whole design at 1cd319a

`make xcheck-top` ran `pg_top` in Icarus Verilog on a fresh clone of
1cd319a, the commit of the release routes, after the final routes and
coverage run there. The copy step's rewritten modules were proved equal to
their sources and the cell model checks passed first.

```
icarus_equiv: every copy equals its source
cells_test: PASS
tb_xcheck_top: reached 300.000 us with 569961 checks
tb_xcheck_top: history clear at 36648 of 1048576 words
tb_xcheck_top: data pins driven by both sides at 0 write checks
tb_xcheck_top: PASS, 569961 checks, no unknown output
xcheck: vvp exit 0 after 39 s of wall time
```

The run through the history clear ran on the same clone afterwards, with
the settings that `make xcheck-top-long` now gives (which 64012bb added):

```
make xcheck-top XCHECK_END_US=8300 XCHECK_ARGS=+expect_reads XCHECK_TIMEOUT=7200 XCHECK_BUILD=build/xcheck_long
tb_xcheck_top: history clear done after 1048576 writes
tb_xcheck_top: 8300.000 us: 15976003 checks, 0 unknown, 1064852 SRAM writes, 16296 reads, 0 frames
tb_xcheck_top: data pins driven by both sides at 0 write checks
tb_xcheck_top: PASS, 15976003 checks, no unknown output
xcheck: vvp exit 0 after 1267 s of wall time
```

No control output is unknown after reset in this design, which now holds
the shared counter answer module, the resent command table with its board
reset buffer and the other changes of this round, through the whole
history clear and 16,296 history reads after it. Neither run reads a
counter or sends a command frame.
