# Full-length runs with count records, at a4cb3d2

`make tb-full` ran the five full-length scenes at a4cb3d2, the design with
the per-head interferer count, three at a time on the shared build machine
(74 min 55 s of wall time). Each scene has two rotations of 1,800 bins at
the specification's rates with drifting head clocks, and now ends with one
more ROTATION word of every head, so that each lane reports its last
rotation. Every point and every count record of every lane was compared in
order with the model, and every datagram against its own contents.

```
PASS full_length_static: [  211.486495 ms] PASS full_length_static (2026.8 s)
PASS full_length_interference: [  211.487676 ms] PASS full_length_interference (2029.0 s)
PASS full_length_crosstalk: [  211.486075 ms] PASS full_length_crosstalk (2032.3 s)
PASS full_length_moving: [  211.486215 ms] PASS full_length_moving (2366.0 s)
PASS full_length_noise: [  211.486695 ms] PASS full_length_noise (2371.4 s)
```

| Figure | Target | static | interference | crosstalk | noise | moving |
|---|---|---|---|---|---|---|
| Returns sent by the heads | 9.216 M/s | 9.2155 M/s | 9.2155 M/s | 9.2155 M/s | 9.2155 M/s | 9.2155 M/s |
| Points on the wire | 4.608 M/s at most | 4.6080 M/s | 4.6075 M/s | 4.6077 M/s | 4.6077 M/s | 4.6079 M/s |
| SRAM history accesses | 18.4 M/s | 18.4307 M/s | 18.4310 M/s | 18.4307 M/s | 18.4309 M/s | 18.4307 M/s |
| Point datagrams | 37,770/s | 37,880/s | 37,869/s | 37,874/s | 37,870/s | 37,875/s |
| RGMII wire rate | under 1 Gb/s | 465.6 Mb/s | 465.5 Mb/s | 465.5 Mb/s | 465.5 Mb/s | 465.6 Mb/s |
| Count records | 80/s | 80.0/s, 24 of 24 matched | 80.0/s, 24 of 24 | 80.0/s, 24 of 24 | 80.0/s, 24 of 24 | 80.0/s, 24 of 24 |
| Bytes added by records, at most | reported | 2,064 B | 2,064 B | 2,064 B | 2,064 B | 2,064 B |
| Longest latency, pins to last byte | under 1 ms | 43.7 us | 44.0 us | 43.8 us | 45.8 us | 45.2 us |
| Drops, errors, losses | none | 0 | 0 | 0 | 0 | 0 |

Each lane sends three records a scene: two for the rotations that the next
ROTATION word closes (16 in all, 80 a second over the 200 ms) and one with
LOST set when the heads stop at the end and are flagged lost. The wire
totals of every lane and head equal the model's, and `pg_rates --records`
runs beside each scene. At 86 bytes a
record with its share of a frame, the records add at most 2,064 bytes a
scene, 82.6 kb/s.

The longest point latency fell from 255.9 to 264.1 us at release 1.0 to
43.7 to 45.8 us. In release 1.0 the last datagram of each scene was
partly filled when the heads stopped and left on the flush timer (250 us).
Now the records of the closing ROTATION word close those datagrams at once,
so no datagram of these runs waits for the flush timer, and the flush path
is not exercised here (the short scenes and `make unit-packer` reach it).
The points and datagrams a second rise a little for the same reason,
because the last points reach the wire inside the measured 200 ms.

## Not run

The scenes ran at seed 1 only. The design of a4cb3d2 differs from the
release candidate 09cae52 only in one equivalent rewrite of a compare in the
receive filter, which no full-length scene reaches.
