Pins and banks
==============

The prototype uses 116 of the 205 bonded I/O of the LFE5U-85F in the
CABGA381 package. The specification estimates about 140, and the design is
not padded to reach that figure. Every user bank runs at 2.5 V, so every
single-ended pin is LVCMOS25 and every head pair is an LVDS input with the
100 ohm on-chip termination.

The constraints are in ``fpga/pg_top.lpf``. The pin table at the end of
this page is generated from that file and from the package data of the
Project Trellis database (``iodb.json``) by ``scripts/pinplan.py``, which
also checks every constraint against the bank plan below. You refresh the
table with ``make pins-doc`` after a change of the constraints, and
``make pins`` fails while the table is stale. It also fails when a ball,
bank, side, standard, pull-up or count that this page states differs from
the constraints or the package data, and ``scripts/floorplan_page.py``
fails it when a site range or placement statement of the floorplan below
differs from ``scripts/ebr_plan.py``, ``scripts/floorplan.py`` or the
block RAM sites that nextpnr lists for the device. Both run in CI.

Bank plan
---------

.. list-table::
   :header-rows: 1

   * - Interface
     - Balls
     - Bank
     - Rule
   * - Heads 0 and 1
     - 16
     - 7 (left)
     - LVDS pairs on the true pin of a pair, forwarded clocks on PCLK pins
   * - Heads 2 and 3
     - 16
     - 2 (right)
     - as heads 0 and 1
   * - SRAM
     - 59
     - 0 and 1 (top)
     - address, data, clock, chip enable and write enable
   * - RGMII, MDIO and PHY reset
     - 15
     - 3 (right)
     - RXC on a PCLK pin
   * - Oscillator
     - 1
     - 2
     - URC_GPLL0T_IN, the dedicated input of PLL A
   * - Reset button and eight LEDs
     - 9
     - 6 (left)
     -

Only the true pin of each head pair appears in the constraints (for example
``head_clk_p[0]`` on G3). The complement pin is taken with it and is shown
in the table. The reset button input has the internal pull-up, and MDIO has
it as well until the board pull-up is known. The LEDs light when driven
high.

Heads
-----

The harness connectors put two heads on each side. On each side both heads
share one bank, and each head takes one of that bank's two edge clocks. A
CLKDIVF of the left side takes edge clock 0 or edge clock 1 of bank 6 or
bank 7, and one of the right side takes edge clock 0 or 1 of bank 2 or
bank 3, so the two heads of a side must sit on different edge clock
numbers. nextpnr gives the first edge clock of a bank to the first clock it
finds there, whichever ECLKSYNCB site is asked for, so two heads in two
banks of one side both get edge clock 0 and the second CLKDIVF cannot be
routed (``failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI``). With
both heads in one bank, the two clocks get edge clocks 0 and 1 and each
reaches its own CLKDIVF.

In bank 7 and in bank 2 only one PCLK pin is the true pin of an A/B pair,
so the second head of each side has its clock on the PCLK pin of a C/D
pair (F2 and J20). A C/D pair is a full differential input pair. It has no
true LVDS output driver, which an input does not use, and the 100 ohm
termination is set for it in the bitstream like for an A/B pair.

SRAM on the top side
--------------------

The specification asks for the SRAM bus on the bottom side. In this package
the bottom side bonds only 13 pins, all of them in configuration bank 8,
against the 59 that the bus needs, and bank 4 is not bonded at all. The top
side bonds 60 pins in banks 0 (27) and 1 (33), which hold the bus with one
ball to spare. The device is the external fact, so the bus is placed on the
top side. ``scripts/pinplan.py`` prints these bank counts from the package
data on every run.

Floorplan
---------

Every block RAM is fixed on its site by ``scripts/ebr_plan.py``, which
``make pnr`` and the CI route pass to nextpnr as a pre-pack script. The
logic is placed freely and gathers around the block RAMs that it reads and
writes, so the block RAM sites set where each unit lies. The device has
four block RAM rows (y = 22, 46, 70 and 82) of 52 sites each.

.. list-table::
   :header-rows: 1

   * - Block RAMs
     - Sites (row y, columns x)
   * - lanes 0 and 1, back stage (line buffer, stage queue)
     - y = 22, x = 4 to 24
   * - lanes 2 and 3, back stage
     - y = 46, x = 4 to 24
   * - lanes 5 and 4, back stage
     - y = 46, x = 100 to 120
   * - lanes 7 and 6, back stage
     - y = 22, x = 100 to 120
   * - lanes 0 and 1, front stage (schedule store, input queue)
     - y = 70, x = 4 to 33
   * - lanes 2 and 3, front stage
     - y = 82, x = 4 to 33
   * - lanes 5 and 4, front stage
     - y = 82, x = 91 to 120
   * - lanes 6 and 7, front stage
     - y = 46, x = 64 to 80 and 82 to 98
   * - point packer, command ring and register block
     - y = 70, x = 87 to 120
   * - bridge and distributor
     - y = 70, x = 35 to 64
   * - trace capture
     - y = 82, x = 35 to 89

The lanes' back stages sit at the left and right edges of the two upper
rows, and the middle of the device holds no back stage. The SRAM wrapper's
core side takes the eight history ports there, below the SRAM pins, and
each lane's history buses reach it from the side. The fronts of lanes 6
and 7 take the middle of row 46, so the corner beside the RGMII pins holds
the packer, the command ring and the register block, which the receive path
writes and reads on the 125 MHz receive clock. The lanes of heads 0 and 1
are on the left, beside their heads' pins, and the two lanes of a head are
neighbors, which keeps the halo link short. A block RAM that matches no
group, or that its group has no room for, goes to a free site of row 46,
and the script prints it.

The receive path's cells (``gate.rx.``) are placed in a box beside the
RGMII pins, x = 104 to 125 and y = 50 to 65, by ``scripts/rx_region.py``,
which ``make pnr`` and the CI route also pass as a pre-pack script. The
receive pins are at x = 126, y = 47 to 53, and the box lies above the back
stages of lanes 5 and 4 in row 46. Without it the placer spread the receive
path over about 600 tiles shared with the packer and the register block,
and ``rgmii_rxc`` missed 125 MHz on seeds 1, 3 and 4 of 0385f79 (120.48,
108.94 and 119.25 MHz); with it the same netlist met 131.08 to 141.24 MHz
on all four (``runs/rx_region_0385f79.md``). The floorplan check of
``make pins`` does not read this box.

Four other layouts were routed on the image with the command path and
trace capture before this one (``runs/floorplan_846ecbb.md`` and the release
record). Without a
plan the placer spread each lane's block RAMs over the device and filled row
46 with the lanes' queues and the trace buffer. With one vertical strip per
lane, or with every back stage in one row, the back stages of the middle
lanes met the SRAM wrapper's core side in the middle of the device, and
router2 diverged there.

The placement regions of ``scripts/floorplan.py`` (the SRAM-domain cells in
x = 56 to 91, y = 2 to 9, and the UDP and MAC transmit logic in x = 88 to
125, y = 38 to 72) are off by default. ``make pnr PNR_PREPACK=scripts/floorplan.py``
adds them. On the image with the command path and without trace capture,
the static placer's strict legalisation had not finished with them after
about 20 minutes on two seeds, when the runs were stopped.

Pin counts
----------

.. list-table:: Bonded and used balls by bank
   :header-rows: 1

   * - Bank
     - Side
     - Bonded
     - Used
   * - 0
     - top
     - 27
     - 27
   * - 1
     - top
     - 33
     - 32
   * - 2
     - right
     - 34
     - 17
   * - 3
     - right
     - 33
     - 15
   * - 6
     - left
     - 33
     - 9
   * - 7
     - left
     - 32
     - 16
   * - 8
     - bottom
     - 13
     - 0

The used count is the 16 LVDS pairs of the heads (32 balls) and 84
single-ended pins, 116 in all.

Pin table
---------

.. pin table start

.. list-table:: Pins, generated by scripts/pinplan.py from fpga/pg_top.lpf
   :header-rows: 1

   * - Port
     - Ball
     - Complement
     - Bank
     - Function
     - I/O standard
   * - ``eth_rst_n``
     - U20
     -
     - 3
     -
     - IO_TYPE=LVCMOS25
   * - ``head_clk_p[0]``
     - G3
     - F3
     - 7
     - PCLKT7_1
     - IO_TYPE=LVDS DIFFRESISTOR=100
   * - ``head_clk_p[1]``
     - F2
     - E2
     - 7
     - PCLKT7_0
     - IO_TYPE=LVDS DIFFRESISTOR=100
   * - ``head_clk_p[2]``
     - J19
     - K19
     - 2
     - PCLKT2_1
     - IO_TYPE=LVDS DIFFRESISTOR=100
   * - ``head_clk_p[3]``
     - J20
     - K20
     - 2
     - PCLKT2_0
     - IO_TYPE=LVDS DIFFRESISTOR=100
   * - ``head_data0_p[0]``
     - C1
     - D1
     - 7
     -
     - IO_TYPE=LVDS DIFFRESISTOR=100
   * - ``head_data0_p[1]``
     - E4
     - D5
     - 7
     -
     - IO_TYPE=LVDS DIFFRESISTOR=100
   * - ``head_data0_p[2]``
     - E20
     - F19
     - 2
     -
     - IO_TYPE=LVDS DIFFRESISTOR=100
   * - ``head_data0_p[3]``
     - H18
     - H17
     - 2
     -
     - IO_TYPE=LVDS DIFFRESISTOR=100
   * - ``head_data1_p[0]``
     - H4
     - G5
     - 7
     - GR_PCLK7_1
     - IO_TYPE=LVDS DIFFRESISTOR=100
   * - ``head_data1_p[1]``
     - F4
     - E3
     - 7
     -
     - IO_TYPE=LVDS DIFFRESISTOR=100
   * - ``head_data1_p[2]``
     - G19
     - H20
     - 2
     - GR_PCLK2_1
     - IO_TYPE=LVDS DIFFRESISTOR=100
   * - ``head_data1_p[3]``
     - K16
     - K17
     - 2
     -
     - IO_TYPE=LVDS DIFFRESISTOR=100
   * - ``head_frame_p[0]``
     - A2
     - B1
     - 7
     -
     - IO_TYPE=LVDS DIFFRESISTOR=100
   * - ``head_frame_p[1]``
     - C4
     - B4
     - 7
     -
     - IO_TYPE=LVDS DIFFRESISTOR=100
   * - ``head_frame_p[2]``
     - C20
     - D19
     - 2
     -
     - IO_TYPE=LVDS DIFFRESISTOR=100
   * - ``head_frame_p[3]``
     - F17
     - G18
     - 2
     -
     - IO_TYPE=LVDS DIFFRESISTOR=100
   * - ``led[0]``
     - N3
     -
     - 6
     -
     - IO_TYPE=LVCMOS25
   * - ``led[1]``
     - M3
     -
     - 6
     -
     - IO_TYPE=LVCMOS25
   * - ``led[2]``
     - L3
     -
     - 6
     -
     - IO_TYPE=LVCMOS25
   * - ``led[3]``
     - L2
     -
     - 6
     -
     - IO_TYPE=LVCMOS25
   * - ``led[4]``
     - P2
     -
     - 6
     -
     - IO_TYPE=LVCMOS25
   * - ``led[5]``
     - N1
     -
     - 6
     -
     - IO_TYPE=LVCMOS25
   * - ``led[6]``
     - L1
     -
     - 6
     -
     - IO_TYPE=LVCMOS25
   * - ``led[7]``
     - M1
     -
     - 6
     -
     - IO_TYPE=LVCMOS25
   * - ``mdc``
     - R20
     -
     - 3
     -
     - IO_TYPE=LVCMOS25
   * - ``mdio``
     - T20
     -
     - 3
     -
     - IO_TYPE=LVCMOS25 PULLMODE=UP
   * - ``osc_clk``
     - C18
     -
     - 2
     - URC_GPLL0T_IN
     - IO_TYPE=LVCMOS25
   * - ``reset_n``
     - P1
     -
     - 6
     -
     - IO_TYPE=LVCMOS25 PULLMODE=UP
   * - ``rgmii_rx_ctl``
     - P17
     -
     - 3
     -
     - IO_TYPE=LVCMOS25
   * - ``rgmii_rxc``
     - L19
     -
     - 3
     - PCLKT3_0
     - IO_TYPE=LVCMOS25
   * - ``rgmii_rxd[0]``
     - M19
     -
     - 3
     - PCLKC3_0
     - IO_TYPE=LVCMOS25
   * - ``rgmii_rxd[1]``
     - L18
     -
     - 3
     - GR_PCLK3_1
     - IO_TYPE=LVCMOS25
   * - ``rgmii_rxd[2]``
     - M18
     -
     - 3
     -
     - IO_TYPE=LVCMOS25
   * - ``rgmii_rxd[3]``
     - N18
     -
     - 3
     -
     - IO_TYPE=LVCMOS25
   * - ``rgmii_tx_ctl``
     - P20
     -
     - 3
     -
     - IO_TYPE=LVCMOS25
   * - ``rgmii_txc``
     - R16
     -
     - 3
     -
     - IO_TYPE=LVCMOS25
   * - ``rgmii_txd[0]``
     - R17
     -
     - 3
     -
     - IO_TYPE=LVCMOS25
   * - ``rgmii_txd[1]``
     - T16
     -
     - 3
     -
     - IO_TYPE=LVCMOS25
   * - ``rgmii_txd[2]``
     - P19
     -
     - 3
     -
     - IO_TYPE=LVCMOS25
   * - ``rgmii_txd[3]``
     - P18
     -
     - 3
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_a[0]``
     - A6
     -
     - 0
     - ULC_GPLL1T_IN
     - IO_TYPE=LVCMOS25
   * - ``sram_a[1]``
     - B6
     -
     - 0
     - ULC_GPLL1C_IN
     - IO_TYPE=LVCMOS25
   * - ``sram_a[2]``
     - E6
     -
     - 0
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_a[3]``
     - D6
     -
     - 0
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_a[4]``
     - E7
     -
     - 0
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_a[5]``
     - D7
     -
     - 0
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_a[6]``
     - C6
     -
     - 0
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_a[7]``
     - C7
     -
     - 0
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_a[8]``
     - E8
     -
     - 0
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_a[9]``
     - D8
     -
     - 0
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_a[10]``
     - C8
     -
     - 0
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_a[11]``
     - B8
     -
     - 0
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_a[12]``
     - A7
     -
     - 0
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_a[13]``
     - A8
     -
     - 0
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_a[14]``
     - D9
     -
     - 0
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_a[15]``
     - E9
     -
     - 0
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_a[16]``
     - C9
     -
     - 0
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_a[17]``
     - D10
     -
     - 0
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_a[18]``
     - E10
     -
     - 0
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_a[19]``
     - B9
     -
     - 0
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_ce_n``
     - A9
     -
     - 0
     - GR_PCLK0_1
     - IO_TYPE=LVCMOS25
   * - ``sram_clk_out``
     - D11
     -
     - 1
     - PCLKT1_1
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[0]``
     - B10
     -
     - 0
     - GR_PCLK0_0
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[1]``
     - A10
     -
     - 0
     - PCLKT0_1
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[2]``
     - A11
     -
     - 0
     - PCLKC0_1
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[3]``
     - B11
     -
     - 0
     - PCLKT0_0
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[4]``
     - C11
     -
     - 0
     - PCLKC0_0
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[5]``
     - E11
     -
     - 1
     - PCLKC1_1
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[6]``
     - B12
     -
     - 1
     - PCLKT1_0
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[7]``
     - C12
     -
     - 1
     - PCLKC1_0
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[8]``
     - D12
     -
     - 1
     - GR_PCLK1_0
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[9]``
     - E12
     -
     - 1
     - GR_PCLK1_1
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[10]``
     - A12
     -
     - 1
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[11]``
     - A13
     -
     - 1
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[12]``
     - B13
     -
     - 1
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[13]``
     - C13
     -
     - 1
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[14]``
     - D13
     -
     - 1
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[15]``
     - E13
     -
     - 1
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[16]``
     - A14
     -
     - 1
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[17]``
     - C14
     -
     - 1
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[18]``
     - D14
     -
     - 1
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[19]``
     - E14
     -
     - 1
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[20]``
     - A15
     -
     - 1
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[21]``
     - B15
     -
     - 1
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[22]``
     - C15
     -
     - 1
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[23]``
     - D15
     -
     - 1
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[24]``
     - E15
     -
     - 1
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[25]``
     - A16
     -
     - 1
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[26]``
     - B16
     -
     - 1
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[27]``
     - C16
     -
     - 1
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[28]``
     - D16
     -
     - 1
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[29]``
     - B17
     -
     - 1
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[30]``
     - C17
     -
     - 1
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[31]``
     - A17
     -
     - 1
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[32]``
     - B18
     -
     - 1
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[33]``
     - A18
     -
     - 1
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[34]``
     - B19
     -
     - 1
     -
     - IO_TYPE=LVCMOS25
   * - ``sram_dq[35]``
     - A19
     -
     - 1
     - URC_GPLL1T_IN
     - IO_TYPE=LVCMOS25
   * - ``sram_we_n``
     - C10
     -
     - 0
     -
     - IO_TYPE=LVCMOS25

.. pin table end
