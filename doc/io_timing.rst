I/O timing
==========

Every external interface has a timing budget from data sheet figures. This
page holds the budgets of the head links and of the RGMII port. The SRAM
budget is on the SRAM wrapper page. nextpnr does not time the pins, so these
budgets, not the routed report, show that the pins meet their interfaces.

Each figure below names its source. A figure marked assumed has no data
sheet behind it in this project, either because no part has been chosen
(the head transmitter, the PHY, the board) or because the data sheet table
was not read for this page. An assumed figure must be replaced when its
source is known, and the budget evaluated again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Generic X2 DDR input, clock and data centered at the pins, setup and
       hold at the pins
     - 0.32 ns and 0.32 ns
     - ECP5 and ECP5-5G High-Speed I/O Interface technical note, receive
       centered example for GDDRX2_RX.ECLK.Centered at 400 MHz, which quotes
       the family data sheet. Assumed to hold for speed grade 8 at 150 MHz.
   * - Generic X2 DDR input, highest edge clock
     - 400 MHz (800 Mb/s)
     - same example
   * - Generic X1 DDR input, highest rate
     - 250 Mb/s
     - ECP5 and ECP5-5G Family Data Sheet, External Switching
       Characteristics. Assumed, table not read for this page.
   * - Generic X1 DDR input, clock and data centered at the pins, setup and
       hold at the pins
     - 0.5 ns and 0.5 ns
     - assumed, because the same table was not read
   * - ``ODDRX1F``, clock to pad driver
     - 0.739 to 0.743 ns
     - Project Trellis timing database, speed grade 8, as on the SRAM
       wrapper page
   * - LVCMOS25 output buffer, default drive and slew
     - 1.736 to 1.766 ns
     - same
   * - Skew between two outputs of one PLL at the I/O cells, jitter included
     - plus or minus 0.25 ns
     - assumed, as on the SRAM wrapper page
   * - Duty-cycle error of a PLL output, each half period
     - plus or minus 0.2 ns
     - assumed
   * - Head transmitter, data to forwarded clock skew at its pins
     - plus or minus 0.3 ns
     - assumed
   * - Head forwarded clock duty cycle
     - 45 to 55 %
     - assumed
   * - Head link jitter, clock and data together, peak
     - 0.1 ns
     - assumed
   * - Board skew between the pairs of one head, or between RGMII clock and
       data
     - plus or minus 0.1 ns
     - assumed
   * - RGMII transmitter with the delay in the transmitter, data setup and
       hold to its clock at its pins (TsetupT, TholdT), minimum
     - 1.2 ns and 1.2 ns
     - RGMII v2.0, table as printed in the KSZ9031RNX data sheet (Table
       7-1). Assumed for the PHY that the board will carry.
   * - RGMII receiver with the delay in the transmitter, data setup and hold
       at its pins (TsetupR, TholdR), minimum
     - 1.0 ns and 1.0 ns
     - same
   * - PHY receive clock delay
     - on, RXC delayed inside the PHY (RGMII-ID)
     - assumed setting of the PHY that the board will carry

Head links
----------

A head sends DATA0, DATA1 and FRAME at double data rate with its 150 MHz
clock centered in each bit, so each pair carries 300 Mb/s and a bit lasts
3.33 ns. The generic X1 DDR input is rated to 250 Mb/s, below the link rate,
so the heads use X2 gearing. The edge clock of each head captures its pins
in ``IDDRX2F`` cells, and each data and frame pin has the fixed input delay
of centered X2 capture (``DELAYG`` with ``DEL_MODE`` ECLK_CENTERED), the
configuration that the X2 setup and hold figures are for. The X2 input runs
at 300 of its 800 Mb/s.

With the clock's duty cycle at its worst, the shorter half period is
0.45 x 6.67 = 3.0 ns, so the clock edge has 1.5 ns to each end of its bit.
The spread at the pins takes 0.3 ns of head skew, 0.1 ns of board skew and
0.1 ns of jitter.

.. code-block:: text

   setup margin = 1.5 - 0.3 - 0.1 - 0.1 - 0.32 = 0.68 ns
   hold margin  = 1.5 - 0.3 - 0.1 - 0.1 - 0.32 = 0.68 ns

.. list-table:: Head link budget
   :header-rows: 1

   * - Check
     - Margin
   * - Setup at the pins
     - 0.68 ns
   * - Hold at the pins
     - 0.68 ns

The budget is symmetric because the interface is centered, and it holds for
any drift of a head clock against the others, because each head has its own
edge clock.

RGMII transmit
--------------

The MAC side sends each byte as two nibbles through ``ODDRX1F`` cells on
``tx_clk``, the low nibble and TX_EN on the rising edge and the high nibble
and TX_EN xor TX_ER on the falling edge. TXC leaves an ``ODDRX1F`` with
constant data on ``tx_clk90``, a second output of PLL B 90 degrees (2.0 ns)
later. Clock and data take the same cell and buffer, so the 2.0 ns shift
reaches the pins less the PLL skew, the duty-cycle error and the spread of
the cells. The PHY must have its own transmit delay turned off, since the
FPGA supplies it.

.. code-block:: text

   spread at the FPGA pins = 0.25 + 0.2 + (0.743 - 0.739) + (1.766 - 1.736) = 0.484 ns
   setup at the FPGA pins  = 2.0 - 0.484 = 1.516 ns, against TsetupT 1.2 ns
   hold at the FPGA pins   = (4.0 - 2.0) - 0.484 = 1.516 ns, against TholdT 1.2 ns
   at the PHY pins         = 1.516 - 0.1 = 1.416 ns, against TsetupR and TholdR 1.0 ns

.. list-table:: RGMII transmit budget
   :header-rows: 1

   * - Check
     - Margin
   * - Setup at the FPGA pins
     - 0.32 ns
   * - Hold at the FPGA pins
     - 0.32 ns
   * - Setup and hold at the PHY pins
     - 0.42 ns

RGMII receive
-------------

The PHY sends RXD[3:0] and RX_CTL at double data rate with RXC, the low
nibble and RX_DV on the rising edge and the high nibble and RX_DV xor RX_ER
on the falling edge. It runs in the clock delay mode of RGMII v2.0 with the
delay in the transmitter (RGMII-ID), so it delays RXC inside and drives it
into the middle of each nibble. You must turn the PHY's receive clock delay
on, by its strap or over MDIO, because the FPGA adds no clock delay of its
own. The RGMII figures apply at both edges of RXC, so its duty cycle is
already inside them.

RXC enters on the PCLK pin L19 and clocks the ``IDDRX1F`` cells through the
global clock network. Each data and control pin has the fixed input delay
of centered X1 capture (``DELAYG`` with ``DEL_MODE`` SCLK_CENTERED), which
is taken to be the configuration that the data sheet's centered setup and
hold are for. The link runs at 250 Mb/s per pin, exactly the rating of the
generic X1 input, so the budget has only the PHY's own window to spend.

The PHY's window of TsetupT and TholdT reaches the FPGA pins less the board
skew. The X1 centered setup and hold (tSU, tHO) then come off each side.

.. code-block:: text

   at the FPGA pins = 1.2 - 0.1 = 1.1 ns setup and 1.1 ns hold, against TsetupR and TholdR 1.0 ns
   setup margin     = 1.1 - tSU = 1.1 - 0.5 = 0.6 ns
   hold margin      = 1.1 - tHO = 1.1 - 0.5 = 0.6 ns

.. list-table:: RGMII receive budget
   :header-rows: 1

   * - Check
     - Margin
   * - Setup and hold at the FPGA pins, against the RGMII receiver figures
     - 0.1 ns
   * - Setup at the ``IDDRX1F`` (tSU assumed)
     - 0.6 ns
   * - Hold at the ``IDDRX1F`` (tHO assumed)
     - 0.6 ns

The margins rest on the assumed 0.5 ns for tSU and tHO. The budget holds for
any data sheet figure up to 1.1 ns each, and it must be evaluated again once
the figure has been read. The X2 figures of 0.32 ns at 800 Mb/s do not
apply to the X1 path, which has no edge clock.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - RGMII receive budget
     - the X1 centered setup and hold are assumed at 0.5 ns each, because
       the data sheet table was not read. The budget closes for any figure
       up to 1.1 ns.
   * - PHY receive clock delay
     - no PHY has been chosen, so the RGMII-ID setting is assumed, and its
       strap or register is not known
   * - Head and RGMII figures of the transmitters and the board
     - no head transmitter, PHY or board has been chosen, so they are
       assumed
   * - X2 figures at speed grade 8
     - taken from the technical note's example, which does not name the
       speed grade
   * - Fixed input delays
     - the ECLK_CENTERED and SCLK_CENTERED delays are taken to be the
       configuration that the centered figures are for, which was not
       confirmed from the data sheet
