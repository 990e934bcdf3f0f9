# Netlist smoke test on the release netlist at d789d68

`make netlist-smoke` ran on the netlist that `make synth` made of commit
d789d68 (72,625 cells), the netlist of the release routes
(`runs/release_18af035.md`) and of the CI image. The testbench and the RTL
recording were built from the tree at 1eb670e, which differs from d789d68
only in pages. Both tests passed.

```
netlist-smoke: [    9.077209 ms] PASS reset_values (38.3 s)
netlist-smoke: [   12.453227 ms] PASS cmd_clean (128.1 s)
netlist-smoke: PASS
```

`cmd_clean` on the netlist:

```
front end: 3704 tokens matched to sent words, latency 246.673 ns to 326.384 ns, stamp offset 1173 to 1173 cycles
lanes: 1462 points expected, 1462 matched, 0 excused by a reset window, 2048 pixel writes matched
wire: 183 frames, 17 datagrams, 1462 points, longest point latency 63.636 us
```

The head counters read by command through the counter request and its
served-number check equal the words sent (927, 925, 924 and 928 good
words, one loss a head at the end), and the lane counters equal the
model's. As before, the front-end checks judge the tokens recorded from the
RTL run, and only these two tests run on the netlist.
