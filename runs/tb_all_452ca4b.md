# Whole testbench list at commit 452ca4b

`make tb-all TB_JOBS=5` ran every test of the top-level testbench, the CI
set and the tests kept out of CI, on commit 452ca4b (the design of
e63b382, whose CI image is in `runs/ci_image_e63b382.md`), five at a time
after one power-up and history clear, on a machine that was routing at the
same time. All 39 passed. Times are the wall time of each test after the
clear, in seconds.

| Test | Result | Time (s) |
|---|---|---|
| `noise` | pass | 21.7 |
| `crosstalk` | pass | 21.7 |
| `moving` | pass | 28.0 |
| `interference` | pass | 29.0 |
| `clean` | pass | 31.6 |
| `overflow` | pass | 35.9 |
| `windows` | pass | 36.1 |
| `stuck` | pass | 28.8 |
| `errors` | pass | 35.0 |
| `outage` | pass | 53.3 |
| `drift` | pass | 37.8 |
| `dr4_window_stall` | pass | 33.1 |
| `full_rate` | pass | 58.4 |
| `dr2_boundary` | pass | 59.1 |
| `dr3_clock_stop` | pass | 59.2 |
| `dr6_dropped_shots` | pass | 40.5 |
| `dr12_errors10` | pass | 58.7 |
| `dr12_errors33` | pass | 63.9 |
| `dr12_stuck` | pass | 65.2 |
| `dr1_reset_core` | pass | 62.3 |
| `dr1_reset_tx` | pass | 62.5 |
| `dr5_vanish` | pass | 157.5 |
| `dr1_reset_rx` | pass | 71.8 |
| `dr1_reset_head0` | pass | 49.3 |
| `pm_first_bin` | pass | 28.3 |
| `dr1_reset_head1` | pass | 51.1 |
| `dr1_reset_head2` | pass | 49.9 |
| `dr1_reset_head3` | pass | 52.7 |
| `pm_stale_halo` | pass | 25.0 |
| `pm_slow_rejoin` | pass | 27.2 |
| `pm_same_address` | pass | 23.3 |
| `pm_lost_halo_wait` | pass | 12.4 |
| `pm_control_full` | pass | 55.1 |
| `pm_control_held` | pass | 57.0 |
| `pm_filled_halo` | pass | 22.7 |
| `dr1_reset_sram` | pass | 208.0 |
| `pm_sram_reset` | pass | 247.3 |
| `pm_dr27_reset_window` | pass | 234.1 |
| `pm_dr26_double_reset` | pass | 671.1 |

The tests outside CI are `dr5_vanish`, `dr1_reset_sram`, `dr1_reset_head0`,
`dr1_reset_head2`, `dr1_reset_head3`, `pm_sram_reset`,
`pm_dr27_reset_window` and `pm_dr26_double_reset`. `doc/verification.rst`
says why each is left out and what each checks. One seed (1) was run, and
no test was run on the netlist.
