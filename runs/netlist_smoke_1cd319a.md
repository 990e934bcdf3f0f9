# Netlist smoke test on the release netlist at 1cd319a

`make netlist-smoke` ran on a fresh clone of 1cd319a with an empty build
folder, on the netlist that `make synth` made there (74,743 cells), the
netlist of the release routes (`runs/release_1cd319a.md`). It took 1,825 s,
the netlist build included, beside the routes and the coverage run. Both
tests passed.

```
netlist-smoke: [    9.077209 ms] PASS reset_values (45.0 s)
netlist-smoke: [   12.453227 ms] PASS cmd_clean (144.7 s)
netlist-smoke: PASS
```

`cmd_clean` on the netlist:

```
front end: 3704 tokens matched to sent words, latency 266.673 ns to 346.384 ns, stamp offset 1173 to 1173 cycles
lanes: 1462 points expected, 1462 matched, 0 excused by a reset window, 2048 pixel writes matched
wire: 183 frames, 17 datagrams, 1462 points, longest point latency 63.616 us
```

The head counters read by command through the shared counter answer module
and the register block's core copies equal the words sent (927, 925, 924
and 928 good words, one loss a head at the end), and the lane counters
equal the model's. The front end's latency is 20 ns longer than at d789d68,
the core cycle that the bridge's FIFO output register adds. As before, the
front-end checks judge the tokens recorded from the RTL run, and only these
two tests run on the netlist.
