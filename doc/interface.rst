Interface
=========

This page gives what you see at the ports and registers of the prototype,
complete enough to verify from. The bit layouts are in the data formats
page, the register map in the registers page and the pins in the pin and bank
plan.

Ports
-----

.. list-table:: Top-level ports (``pg_top``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Standard
     - Function
   * - ``osc_clk``
     - in
     - 1
     - LVCMOS25
     - 25 MHz oscillator, the reference of both PLLs
   * - ``reset_n``
     - in
     - 1
     - LVCMOS25
     - board reset, active low, resets every domain
   * - ``led``
     - out
     - 8
     - LVCMOS25
     - [3:0] head live, [5:4] PLL lock, [6] history clear done, [7] zero
   * - ``head_clk_p[h]``
     - in
     - 4
     - LVDS, 100 ohm
     - forwarded 150 MHz clock of head h
   * - ``head_data0_p[h]``, ``head_data1_p[h]``, ``head_frame_p[h]``
     - in
     - 4 each
     - LVDS, 100 ohm
     - head link of head h, double data rate
   * - ``sram_clk_out``
     - out
     - 1
     - LVCMOS25
     - forwarded 133.33 MHz SRAM clock
   * - ``sram_a``
     - out
     - 20
     - LVCMOS25
     - SRAM word address
   * - ``sram_dq``
     - inout
     - 36
     - LVCMOS25
     - SRAM data
   * - ``sram_ce_n``, ``sram_we_n``
     - out
     - 1 each
     - LVCMOS25
     - SRAM chip enable and write enable, active low
   * - ``rgmii_txc``, ``rgmii_txd``, ``rgmii_tx_ctl``
     - out
     - 1, 4, 1
     - LVCMOS25
     - RGMII transmit, 125 MHz
   * - ``rgmii_rxc``, ``rgmii_rxd``, ``rgmii_rx_ctl``
     - in
     - 1, 4, 1
     - LVCMOS25
     - RGMII receive, 125 MHz, clock delayed by the PHY
   * - ``mdc``, ``mdio``
     - out, inout
     - 1 each
     - LVCMOS25
     - PHY management
   * - ``eth_rst_n``
     - out
     - 1
     - LVCMOS25
     - PHY reset, released after both PLLs lock

Head links
----------

Each head link carries link words as given in the data formats page. The
prototype accepts any idle gap between words and any drift of a head clock
against the oscillator and the other heads within the range of the
specification. What each word does is given in the head receiver and gate
algorithm pages. A head that stops its clock, sends bad words or stops
sending is flagged lost within 10 us, and its LED goes dark. The other heads
are not affected. A lost head rejoins at its next ROTATION word that is
followed by the SHOT of channel 0, bin 0.

SRAM
----

The SRAM bus runs at 133.33 MHz with one access per cycle. Every pixel is
read as four consecutive words (4p to 4p + 3) and written as four
consecutive words, never a part of a pixel. After power-up and after an SRAM
reset you see 1,048,576 writes of zero, addresses 0 to 1,048,575 in order,
before the first pixel read. The SRAM timing budget gives the cycle timing
at the pins.

Ethernet
--------

Point datagrams leave on RGMII as full-duplex gigabit Ethernet frames, in the
format of the data formats page, from the local MAC, IPv4 address and point
source port to the host MAC, IPv4 address and point destination port. Every
accepted point is in exactly one datagram, and it is on the wire within
1 ms of its RETURN word's arrival. A datagram is sent when it holds 122
points or when its oldest point is FLUSH_US microseconds old.

Command datagrams arrive at the command port, and their responses leave
from it, as the receive path page gives. The registers are reached only by
command in the FPGA image. The testbench can also reach them through the
debug register port.

Where requests meet
-------------------

.. list-table:: Outcome where two requests meet on one resource
   :header-rows: 1

   * - Requests
     - Outcome
   * - Points of two lanes at the packer
     - The order between lanes is free. The points of one lane keep the
       lane's order (shot order, then return index), and every point is sent
       exactly once.
   * - A point datagram and a response datagram at tx
     - The order is free. Each is sent whole and exactly once.
   * - Words of several heads at the distributor in one cycle
     - One word is taken per cycle, round robin. The order between heads is
       free, and the stamps record the order taken.
   * - A host COMMIT against a rotation of its head
     - The new set applies from the head's first ROTATION token that the
       distributor takes after the cycle in which the COMMIT write is
       accepted. APPLIED_ROTATION gives that rotation. A pending register
       written before that token is part of the set.
   * - A COMMIT of a head that is lost in the cycle the write is accepted
     - The set applies at once, from the head's rejoin, and COMMIT_STATUS
       bit 1 is set.
   * - A COMMIT while the head is still armed
     - Ignored, and reported busy by the command decoder.
   * - A seed change against the SHOT tokens of its head
     - Every SHOT token uses the seed in force at that token, in every lane
       and every schedule store.
   * - History requests of several lanes in one core cycle
     - One request is taken per core cycle, round robin. The order between
       lanes is free, and each lane's requests keep the lane's order.
   * - A read after a write to one SRAM address
     - The read returns the written data. Lanes own disjoint pixels, so no
       two lanes ever reach one address, and the order between lanes is free.
   * - A lane's read of a pixel whose write is still in the SRAM pipeline
     - The read is held until the write completes.
   * - Commands beyond the outstanding window
     - A command that arrives while four commands are in the ring or in the
       decoder is dropped and counted in 0x0615, with no register changed
       and no response.
   * - A command resent with the sequence number of its source's last
       answered command
     - It is not run. The response kept from the first time is sent again and
       counted in 0x061A. A resend that arrives while the first command is
       still in the decoder waits and gets the kept response.
   * - A tx reset from the testbench's reset port around a RESET with tx
     - The response is handed only after the tx reset that the RESET's own
       write asked for has ended.
   * - A command taken by the decoder in the core cycle in which an rx reset
       asserts
     - The command is held with its whole slot and answered.
   * - A command's register access and a debug port access
     - One at a time, in the order the arbiter takes them. When both wait,
       the one that did not have the last access goes first. A READ or
       WRITE of several words can therefore interleave with debug accesses
       word by word.
   * - A register read of a counter in the cycle it counts, or of a lane
       counter within 16 core cycles of its event
     - Either value.
