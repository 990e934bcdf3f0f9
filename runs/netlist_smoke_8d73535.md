# Netlist smoke test on the whole image at 8d73535

`make netlist-smoke` ran on the netlist that `make synth` made of commit
8d73535 (71,654 cells), the whole image with the command path and trace
capture, which is now the default image. The run was started on the netlist
of 846ecbb and restarted its build when the synthesis output changed under
it, so it checked the netlist of 8d73535; the testbench and the RTL
recording were built from the working tree of that time, between 8d73535 and
1549e7d. Both tests passed.

```
netlist-smoke: [    9.077209 ms] PASS reset_values (42.3 s)
netlist-smoke: [   12.453227 ms] PASS cmd_clean (143.5 s)
netlist-smoke: PASS
```

`cmd_clean` on the netlist:

```
front end: 3704 tokens matched to sent words, latency 246.673 ns to 326.384 ns, stamp offset 1173 to 1173 cycles
lanes: 1462 points expected, 1462 matched, 0 excused by a reset window, 2048 pixel writes matched
wire: 183 frames, 17 datagrams, 1462 points, longest point latency 63.636 us
```

The head counters read by command on the netlist equal the words sent (927,
925, 924 and 928 good words, one loss a head at the end), and the lane
counters equal the model's. As at a813d20, the front-end checks judge the
tokens recorded from the RTL run, and only these two tests run on the
netlist.

Not run: the netlist of the later commits (the packer's point registers,
the counter crossing fixes, the receive filter's compare), on which the
release routes were made.
