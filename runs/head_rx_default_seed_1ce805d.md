# Head receiver test at its default seed

`tb_head_rx` run with no arguments (8 bins per rotation, seed 1) failed 766
checks, every one in its head reset step, while the runs of `make unit-head`
(8 bins with seed 8, 100 bins with seed 100) passed. The first check to fail
was the rejoin word:

```
tb_head_rx: head reset
tb_head_rx: FAIL at 2237331861 ps: word 1000012000000000000000e0 rejoin 1 repaired 0, expected 1000011000000000000000b9 1 0
tb_head_rx: after head reset: good 1512, ...     (the receiver counted 763)
tb_head_rx: FAIL, 766 errors
```

After the head reset the test sends two rotations with 2% of the words
damaged and expected the rejoin at the first ROTATION (rotation 0x000011).
A trace of the receiver at seed 1 shows that ROTATION checked good at
2104218539 ps with the receiver lost, followed by the SHOT of channel 0,
bin 0 with its type damaged to 4 (`check_word` 4000000000088400000000..,
`format_bad` 1, at 2104405215 ps), which clears the held ROTATION. The
receiver stayed lost for that rotation and rejoined at the ROTATION of
0x000012, which is what the head receiver page asks for: a lost head
rejoins at a good ROTATION word followed at once by a good SHOT of channel
0, bin 0. The RTL and the page agree, and the fault was in the test's
prediction, which damaged the first SHOT like any other and still expected
the rejoin.

The test now keeps a search state through those rotations. It expects the
rejoin only at a good ROTATION followed by a good first SHOT, and while the
receiver is lost it counts only the CRC and framing errors, as the page
says. The random draws are the same as before, so every seed sends the same
words, and only the expectations of the affected seeds change. The counter
summaries and word counts of seeds 2 to 40 are the same as before the fix.

| Runs | Failing before | Failing after |
|---|---|---|
| 8 bins, no arguments | 1 (766 errors) | 0 |
| 8 bins, seeds 1 to 1000 | 21 | 0 |
| 100 bins, seeds 1 to 20 and 100 | 0 | 0 |
| 100 bins, seeds 21 to 80 | not run | 0 |
| 1,800 bins, seed 1800 (`make unit-head-long`) | not run | 0 |

The 21 seeds were 1, 106, 139, 214, 225, 339, 419, 549, 566, 615, 680, 698,
700, 716, 800, 808, 812, 820, 847, 849 and 851, each with the first SHOT or
the ROTATION after the head reset damaged. Eighteen failed on the rejoin
word as seed 1 did. Seeds 419, 700 and 716 lost both rotations after the
reset (the second ROTATION or first SHOT was damaged as well), so the
receiver never rejoined in that step. They failed on the counters (good
counter 0, expected 1509, 1461 and 1508) and on the words expected and
never forwarded.

The new prediction was seen to fail on a planted receiver whose search takes
format-bad words (`else if (format_good)` made `else if (check_valid &&
!crc_bad)`): seed 106, whose first SHOT has a reserved bit set, failed on a
rejoin at 0x000011 where 0x000012 is due, while seeds 8 and 100 passed.
`make unit-head` therefore also runs with no arguments and with seeds 106
and 214, which damage that SHOT by type, reserved bit and CRC, in about one
second more. This plant is not in `make plant-front`.

`make plant-front` catches all 15 planted faults, and mutant M03 is still
caught by `make unit-head`. The top-level testbench was not run, because
neither `rtl/` nor `tb/` changed.
