# SRAM reset window test and a lane write lost in the wrapper

```
git bisect start 9213257 512b507
git bisect run <build, then make tb-test TEST=pm_dr27_reset_window TB_JOBS=2>
make tb-test TEST=pm_dr27_reset_window TB_JOBS=2
make -j2 tb-ci TB_JOBS=2
make tb-test TEST=pm_sram_reset TB_JOBS=2
make tb-test TEST=clear_recovery TB_JOBS=2
make tb-test TEST=pm_dr26_double_reset TB_JOBS=2
```

`pm_dr27_reset_window` failed on the design of 9213257 and on the branch
that merges the lane back stage, wrapper staging and read gather changes
since then, alike:

```
FAIL pm_dr27_reset_window: lane 2 history write 1087: SRAM got pixel 57600 = 0000...0000,
  model writes pixel 84600 = 910efc2e0910c0dc18910920520910631670
```

The bisection over the 72 commits from 512b507 (pass) to 9213257 (fail)
took six builds. The first failing commit is 3da4712, which merges the
history requests in two registered levels (a round robin per lane pair
into its own register, then the round robin over the pairs into the
arbiter's stage).

| Commit | Result |
|---|---|
| 3f53bd8 | pass |
| 08e4876 | fail, the same mismatch |
| cb545a7 | fail |
| 956f3b1 | fail |
| a737d7c | fail |
| 3da4712 | fail, first failing commit |

The design is right and the test was wrong. A copy of the branch with the
lane 2 history port printed showed that lane 2 handed its write of pixel
84600 (head 1, channel 15, bin 0, rotation 2) to the wrapper at the core
edge that ends cycle C - 4, where C is the SRAM reset request cycle. The
ports fell in cycle C. The write never reached the SRAM pins. The SRAM
model saw the visit's read of the pixel (words 529e0 to 529e3) at
11.033567 ms and next the clear's writes of those words at 13.575 ms. The
SRAM wrapper page allows this, because a request accepted in cycle C - 1
or earlier is in flight at the reset and is lost with every other queued
request, and the clear then rewrites every word. The test took out of the
model only the write still waiting in a lane at the fall and the writes of
visits completed while the port was down. The model then kept expecting
pixel 84600, and the first write of the scene played after the clear
(pixel 57600, zero data) was compared with it. The pair register adds a
core cycle to every request, which fits a write that used to reach the
SRAM before the fall and now does not, but the timing of the passing run
at 3f53bd8 was not traced.

The testbench now registers every write that the wrapper takes at a lane
port, with its pixel, and retires it when its four words reach the SRAM
while the ports are ready. When the ports fall, the writes not yet retired
are taken out of the model's writes, in `pm_sram_reset`,
`pm_dr27_reset_window`, `pm_dr26_double_reset` and `clear_recovery`. No
write is taken out while the ports are open.

| Run | Before | After |
|---|---|---|
| `pm_dr27_reset_window` | fail at 18.919 ms, history write 1087 | pass, 1,922 points and 1,599 pixel writes matched, 3,007 visits dropped, 1,024 reads after the clear returned zero, 24 command times with a clean window |
| `make tb-ci` | not run here | 47 of 47 (7 min 1 s, two at a time) |
| `pm_sram_reset` | not run here | pass, 1,920 points and 2,111 pixel writes matched, 1 write discarded, 1,024 reads after the clear returned zero |
| `pm_dr26_double_reset` | not run here | pass, every branch came back once, 1,920 points and 1,599 pixel writes matched, 1 write discarded |
| `clear_recovery` | not run here | pass, 18,524 points, queue peak 7 tokens, no refusal or overrun after the outage |

Without the new discard the test fails as before, which is the run of the
branch above. `pm_dr27_reset_window` is taken off `tb/known_failures.txt`.
No design file changed, so `make sram-test` and `make unit-lane` were not
run again. Not run: `dr1_reset_sram`, the other tests outside CI, and any
seed other than 1. Where inside the wrapper the write was lost (pair
register, stage, request queue or staging register) was not traced.
