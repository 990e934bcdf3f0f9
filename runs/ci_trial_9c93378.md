# CI trial at 9c93378

`.ci/run` ran on a fresh clone of commit 9c93378 with an empty `HOME` and
`CI=true`, on the shared build machine with a netlist smoke test and other
builds beside it. It passed in 826 s (13.8 minutes).

```
47 passed, 0 failed
crossing_check: PASS, 14 pairs checked
pack-ci: build/pnr/ci/pg_top.bit, 1479287 bytes
test: every check passed and the CI image packs
```

The CI image is now the release image with every unit, the command path
and trace capture included, synthesized and routed on seed 1 with the
block RAM floorplan. It took 51,790 logic cells (61.9%), and its route gave
the same figures as seed 1 of the release routes (`runs/release_18af035.md`),
core_clk 52.92, sram_clk 160.59, rgmii_rxc 130.86 MHz, since nextpnr gives
the same result for the same netlist, options and seed. The trial took 18.6
minutes at 92540f5 with a smaller image built without the command path;
this image routes faster because no hot spot holds router2 back.
`runs/img/placement_ci_image.png` is drawn from this route.

Every planted fault of the CI checks was caught, the top-level DR-8 plant
(two points of one lane swapped) failing its test as it must. The commits
after 9c93378 change only the README and run records.
