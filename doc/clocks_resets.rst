Clocks and resets
=================

The prototype runs in eight clock domains. Three of them come from one
25 MHz oscillator through two PLLs, the RGMII receive clock comes from the
PHY, and each head brings its own forwarded clock. ``pg_clocks`` in
``fpga/clk`` holds the PLLs, the head edge clocks and dividers and the reset
sequencer, and it gives every domain its own reset through
``pg_reset_sync``.

Domains
-------

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock net
     - Frequency
     - Source
   * - core
     - ``core_clk``
     - 50 MHz
     - PLL A, CLKOP
   * - sram
     - ``sram_clk``
     - 133.33 MHz
     - PLL A, CLKOS. CLKOS2 gives the forwarded SRAM clock.
   * - tx
     - ``tx_clk``
     - 125 MHz
     - PLL B, CLKOP. CLKOS gives TXC at 90 degrees.
   * - rx
     - ``rx_clk``
     - 125 MHz
     - RXC from the PHY on PCLK pin L19, delayed by the PHY
   * - head0 to head3
     - ``head_clk[h]``
     - 75 MHz each
     - the head's 150 MHz forwarded clock, through its edge clock and a CLKDIVF

No two domains are related, so nextpnr times each one alone and no path
between domains has a timing constraint. Every crossing is a gray-pointer
FIFO, a gray-coded ring or a two-flop synchronizer, and none relies on two
PLL outputs being in phase.

PLL settings
------------

Both PLLs take the oscillator with a reference divide of 1, so the phase
detector runs at 25 MHz, and both feed back from CLKOP. The settings are
parameters of the two ``EHXPLLL`` instances in ``pg_clocks``.

.. list-table:: PLL A, site X125/Y4 (upper right corner), VCO 400 MHz
   :header-rows: 1

   * - Output
     - Use
     - DIV
     - CPHASE
     - FPHASE
     - Frequency
     - Phase
   * - CLKOP
     - core, feedback (CLKFB_DIV 2)
     - 8
     - 7
     - 0
     - 50 MHz
     - 0
   * - CLKOS
     - sram
     - 3
     - 2
     - 0
     - 133.33 MHz
     - 0
   * - CLKOS2
     - forwarded SRAM clock
     - 3
     - 4
     - 0
     - 133.33 MHz
     - 240 degrees

.. list-table:: PLL B, site X124/Y94 (lower right corner), VCO 500 MHz
   :header-rows: 1

   * - Output
     - Use
     - DIV
     - CPHASE
     - FPHASE
     - Frequency
     - Phase
   * - CLKOP
     - tx, feedback (CLKFB_DIV 5)
     - 4
     - 3
     - 0
     - 125 MHz
     - 0
   * - CLKOS
     - TXC
     - 4
     - 4
     - 0
     - 125 MHz
     - 90 degrees

A phase of ``p`` degrees on an output with divide ``D`` is ``p x D / 45``
steps of one eighth of a VCO period, written as CPHASE = D - 1 plus the
whole periods and FPHASE = the remaining eighths. The forwarded SRAM clock
phase is the parameter ``SRAM_CLOCK_PHASE`` of ``pg_clocks`` and
``pg_top``, a multiple of 15 degrees. Its value of 240 degrees is set by the
SRAM I/O timing budget on the SRAM wrapper page. At 240 degrees the shift is
two whole VCO periods (5.0 ns), and the TXC shift of 90 degrees is one
whole VCO period of PLL B (2.0 ns).

The VCO of PLL A must be a common multiple of 50 and 133.33 MHz, so only
400 and 800 MHz fit the 400 to 800 MHz VCO range, and 400 MHz sits at its
lower end. ``ecppll`` finds no setting for both outputs, because it fixes
the VCO for the first output (``ecppll -i 25 -o 50 --clkout1 133.333333``
gives VCO 600 MHz and 150 MHz on the second output). ``ecppll -i 25 -o 125
--clkout1 125 --phase1 90`` gives a VCO of 625 MHz with divide 5, and PLL B
uses 500 MHz with divide 4 instead, so that 90 degrees is a whole VCO
period. ``scripts/pll_check.py`` therefore checks the settings of the
synthesized netlist after every ``make synth``: the PFD, the VCO and every
output frequency against the ranges that ``ecppll`` uses, and every output
frequency and phase against this page.

Head edge clocks
----------------

Each head's forwarded clock enters on a PCLK pin and drives an
``ECLKSYNCB``. Its edge clock clocks the three ``IDDRX2F`` of the head and a
``CLKDIVF`` that divides by two to the head's 75 MHz logic clock. The
divided clock and the edge clock are the ``SCLK`` and ``ECLK`` of the
``IDDRX2F``. The four heads use all four ``CLKDIVF``.

.. list-table::
   :header-rows: 1

   * - Head
     - Clock pin
     - ECLKSYNCB site
     - CLKDIVF site
   * - 0
     - G3, bank 7
     - bank 7, edge clock 0
     - left, CLKDIV0
   * - 1
     - F2, bank 7
     - bank 7, edge clock 1
     - left, CLKDIV1
   * - 2
     - J19, bank 2
     - bank 2, edge clock 0
     - right, CLKDIV0
   * - 3
     - J20, bank 2
     - bank 2, edge clock 1
     - right, CLKDIV1

A CLKDIVF takes edge clock 0 or 1 only with its own number, which is why
both heads of a side share a bank (see the pin and bank plan). The divide
by two starts in either phase of the forwarded clock, so a word can start
in either half of a logic cycle, which the head receiver accepts.

At power-up and at every reset of a head domain, the sequencer stops the
head's edge clock, resets its divider, releases the divider while the edge
clock is still stopped, starts the edge clock and only then releases the
head domain. The steps take 64, 32 and 32 core cycles of the 128-cycle
hold. The edge clock of a head that sends no clock stays idle, and its
domain stays in reset until the clock arrives.

Reset sequence
--------------

The reset sequencer runs in the core domain. Its own flops are reset only
by the system reset, which is asserted while the reset pin is low or either
PLL is out of lock. The sequencer then

1. waits 1,024 core cycles (20.5 us) after both PLLs lock and the reset pin
   is high,
2. holds every domain in reset for 128 more core cycles (2.56 us, 64
   oscillator cycles) and restarts the head edge clocks in that time, and
3. releases every domain through its own ``pg_reset_sync``, which asserts
   at once and releases two edges of the domain's own clock later, and
   through the reset buffer of each unit, which releases one edge after
   that (see Reset distribution).

A loss of lock on either PLL, or the reset pin, asserts every domain reset
at once. The PHY reset ``eth_rst_n`` is held low for 2^19 core cycles
(10.5 ms, an assumed PHY minimum) after the system reset ends and is not
touched by a domain reset.

.. list-table:: Parameters of ``pg_clocks``
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``SRAM_CLOCK_PHASE``
     - 240
     - forwarded SRAM clock phase, degrees
   * - ``LOCK_WAIT_CYCLES``
     - 1024
     - core cycles from lock to the start of the domain hold
   * - ``RESET_HOLD_CYCLES``
     - 128
     - core cycles a domain stays in reset after its last request
   * - ``TX_DRAIN_CYCLES``
     - 1024
     - core cycles that a commanded tx reset waits at most for the wire
   * - ``PHY_RESET_CYCLES``
     - 524288
     - core cycles of PHY reset after the system reset

Reset distribution
------------------

Each domain's ``pg_reset_sync`` drives only reset buffers
(``pg_reset_buffer`` in ``rtl/common``), one flop per unit, and every flop of
a unit takes its reset from its own buffer. A buffer asserts together with
its synchronizer and releases one edge of the domain's clock after it. Every
copy of a domain therefore releases in the same cycle, three edges after
the sequencer releases the domain, and the domain behaves exactly as it
would with one three-stage synchronizer. No unit or crossing sees its
neighbors leave reset in an order that it did not see with one reset net.

.. list-table:: Reset buffers
   :header-rows: 1

   * - Domain
     - Buffers
     - Units that each take one
   * - core
     - 15
     - the eight lanes, the bridge, the packer's core side, the register
       block (with the register bus arbiter and the MDIO master), the
       command decoder, the command ring's core side and trace capture's
       core side in ``pg_gate``, and the SRAM wrapper's core side in
       ``pg_top``
   * - sram
     - 3
     - trace capture's SRAM side in ``pg_gate``, and the SRAM wrapper's SRAM
       side and the SRAM I/O cells in ``pg_top``
   * - tx
     - 3
     - the packer's tx side, ``pg_udp_tx`` and ``pg_mac_tx``
   * - rx
     - 2
     - ``pg_rx`` and the command ring's rx side
   * - head h
     - 1 each
     - the head's receiver and its side of the head word FIFO
   * - board
     - 1
     - the command decoder's table of resent commands, on the core clock,
       which only the board reset clears

The synchronizers, the buffers and the sequencer's domain reset flops hold
the reset high and invert it at their outputs. The units are written with
active-low resets, while an ECP5 flop clears on a high level of its LSR
input, and yosys maps an active-low clear with an inverter LUT in front of
the LSR pins. From an active-low synchronizer output, every clear pin of
a domain would hang on one such LUT, shared by the whole domain and placed
near the synchronizer. With the reset held high the two inversions cancel,
and each buffer flop drives its unit's clear pins directly. The
buffer's flop is marked ``keep``, because yosys would otherwise merge the
buffers of a domain into one flop, since their inputs are the same. The
flops of both cells start in reset in simulation, which is the state that
the FPGA configuration gives them.

nextpnr times the LSR pin of a flop like its data and clock-enable pins, as
a register input with the setup and hold of the flop's clock, in the
asynchronous and the synchronous reset mode alike. The release of each copy
is therefore timed in its own domain, from the synchronizer to each buffer
and from each buffer to its unit's flops, and the assertion is timed the
same way although it does not need it. The path from a sequencer flop to a
synchronizer crosses from the core domain and is held to the bound of its
pair on the crossings page. nextpnr promotes only nets that drive clock pins
to the global network, so every reset net uses general routing.

The reset nets of ``pg_top`` (``core_rst_n``, ``sram_rst_n``, ``tx_rst_n``,
``rx_rst_n`` and ``head_rst_n``) are the synchronizer outputs. They lead the
units' copies by one edge, which you must allow for when you take them as
the end of a reset in a testbench.

The fan-out and the routed release path of every domain's reset, before and
after the buffers, are in runs/reset_tree.md.

Reset of one domain
-------------------

A write to DOMAIN_RESET raises ``domain_reset_req`` for the masked domains
for one core cycle (see the registers page). The bits are [0] core, [1]
sram, [2] tx, [3] rx and [7:4] head 0 to 3. For each requested domain the
sequencer asserts the domain's reset on the next core cycle, holds it for
128 core cycles after the last request and then releases it through the
domain's own synchronizer. A request that arrives during the hold starts the
hold again. Because the sequencer is not reset by the core domain, a core
reset that clears the register block that raised it still runs its whole
hold. Under ``PG_TB_REG_PORT`` the testbench port ``tb_domain_reset_req``
is ORed into the same request.

A tx request while tx runs is delayed until the wire is idle. The sequencer
raises ``tx_hold``, which stops ``pg_mac_tx`` from starting a frame, and
waits until ``tx_active``, taken through a two-flop synchronizer, is low. It
looks at ``tx_active`` only from the eighth core cycle of the wait on, so
that the hold has reached the MAC and ``tx_active`` has come back, and the
tx reset therefore asserts 10 core cycles after the request at the
earliest. If ``tx_active`` is still high ``TX_DRAIN_CYCLES`` (1,024) core
cycles into the wait, the reset asserts anyway. ``tx_hold`` stays high
until the tx reset has asserted and falls when it is released. Requests
that arrive during the wait are absorbed by it. A tx reset from the reset
pin or a loss of lock does not wait.

Every crossing cell passes a reset of either side to the other side by a
handshake, clears both sides together and keeps its ports not-ready until
both sides are out of reset, so no port accepts a transfer while the logic
behind it is in reset. What a reset of one domain does to the traffic in
flight is below. The unit pages give the counters and the cycle-level
detail.

.. list-table::
   :header-rows: 1

   * - Domain reset
     - Traffic in flight
   * - core
     - Every lane, the bridge, the packer's core side, the registers and the
       trace capture are cleared, so tokens in the lanes, open pixels and
       points not yet handed to tx are lost. The head word FIFOs, the lane
       history queues and the SRAM event FIFO are cleared on both sides.
       The datagram handoff to tx is not, so datagrams committed before the
       reset are still sent (see the packer page). Every head is lost after the reset and
       rejoins at its next ROTATION word. Parameters and seeds return to
       their reset values. The lanes' interferer counts and any count record
       not yet in a committed datagram are lost, so the rotation that the
       reset cut has no record, and each lane's next record has FIRST set.
       The response to the DOMAIN_RESET write is handed to tx before the
       reset asserts.
   * - sram
     - The SRAM pins are deselected and released as the reset asserts.
       Requests in the lane queues and reads in the SRAM pipeline are lost.
       A lane whose read is lost drops that shot and counts it. The history
       ports stay not-ready until the wrapper has cleared all 1,048,576
       words again (7.9 ms), and every vote after that starts from empty
       pixels. The count records of the rotations whose visits were dropped
       have GAP set.
   * - tx
     - The frame on the wire is finished first. The datagram handoff is
       then cleared on both sides, so datagrams not yet sent are lost, with
       any count record in them. A response to the tx reset itself is held
       until tx is released.
   * - rx
     - The frame being received is lost, and the command ring is cleared on
       both sides, so commands not yet decoded get no response.
   * - head h
     - The head's receiver and its side of the word FIFO are cleared, the
       edge clock and divider restart, and the head starts lost. The core
       side flags it lost within the loss limits and the head rejoins at
       its next ROTATION word. The head's two lanes send a count record with
       LOST set and, after the rejoin, one with FIRST set. The other heads
       are not affected.

A reset of the oscillator's PLLs or of the reset pin is the power-on case
above, not a domain reset.

Crossings in this layer
-----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Synchronization
   * - domain reset, per domain
     - core (sequencer flop)
     - every domain
     - ``pg_reset_sync``, asynchronous assertion, release after two edges,
       and one edge more in each unit's ``pg_reset_buffer``
   * - PLL lock
     - PLL
     - core
     - asynchronous assertion of the system reset, release through
       ``pg_reset_sync``
   * - ``eclk_stop``, ``divider_reset``
     - core
     - head edge clock
     - static while the edge clock runs, changed only while it is stopped
       or while the divider is held
   * - ``tx_hold``
     - core (sequencer flop)
     - tx
     - ``pg_sync`` without reset, a level that changes once per tx reset
   * - ``tx_active``
     - tx (``pg_mac_tx``)
     - core
     - ``pg_sync``, a level, read only after the 8-cycle settle time
   * - ``led``, ``eth_rst_n``
     - core
     - pins
     - static

Checks
------

``make synth`` runs ``scripts/pll_check.py`` on the netlist. In CI,
``make fpga-check`` runs ``scripts/clock_page.py``, which elaborates
``pg_top`` with ``read_slang`` and fails when a PLL setting, domain
frequency, clock pin, reset figure, parameter or reset buffer count that
this page states differs from the elaborated design, ``pg_clocks`` or the
constraints. The ECLKSYNCB and CLKDIVF sites of the head table are chosen
by nextpnr and are not compared, nor is the earliest tx reset after a
request, nor the crossing table of this layer. ``make pnr``
checks that nextpnr reaches every domain's frequency, with no hold
violation, through ``scripts/timing_report.py``. The edge clocks, TXC and
the forwarded SRAM clock drive only I/O cells, so nextpnr reports no
frequency for them, and their timing is in the I/O timing budgets. The
reset sequence and the per-domain resets are exercised by the top-level
testbench, not by a test of this layer alone.
