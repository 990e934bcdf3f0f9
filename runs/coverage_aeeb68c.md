# Line coverage and the whole test list at commit aeeb68c

`make coverage BUILD=build/lead5` ran the whole list (`+tests=all`) of
commit aeeb68c, four tests at a time, on the shared build machine. That
commit adds six tests for a live commit (DR-9), repaired ROTATION words,
the network registers, head word errors and two heads committing together,
and the fix of DR-29 in the distributor. All 45 tests passed, the longest
being `pm_dr26_double_reset` (558.3 s), and the list with its build took
17.5 minutes.

```
45 passed, 0 failed
coverage: merging 72 data files of 45 tests
coverage: per-line result agrees with verilator_coverage --write-info
Total                                    1995     1946   97.5      33
coverage: PASS, 97.5% of the design lines covered
```

| File | Lines | c35b46d | aeeb68c |
|---|---|---|---|
| `rtl/bridge/pg_bridge.sv` | 241 | 231 | 241 |
| `rtl/head/pg_head_rx.sv` | 269 | 246 | 262 |
| `rtl/regs/pg_regs.sv` | 142 | 118 | 141 |
| `rtl/packer/pg_packer_response.sv` | 62 | 26 | 26 |
| Total | 1,995 | 1,897 (95.1%) | 1,946 (97.5%) |

The other files are as in `runs/coverage_c35b46d.md`. The 36 lines of the
response datagram assembly stay uncovered until the command path drives
`resp_valid`. The uncovered lines of `pg_head_rx` and `pg_regs` and the
defensive lines were not read again here. The counting rule and its
weaknesses are those of the earlier record.
