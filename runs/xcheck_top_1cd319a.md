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

No control output is unknown after reset in this design, which now holds
the shared counter answer module, the resent command table with its board
reset buffer and the other changes of this round. The run ends inside the
history clear, so it holds no history read and no counter read; the run
through the clear (`make xcheck-top-long`) was last made at 6d18476
(`runs/xcheck_top_a3bc0e9.md`).
