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
items, when a count record closes it, or when its oldest item is FLUSH_US
microseconds old.

While COUNT_ENABLE is set for a head, each of its two lanes sends one count
record for every rotation that it closes, at the head's next ROTATION or
LOST word. A record is always the last item of its datagram, and header
byte 7 names its lane. It leaves within the record latency given on the
rates and budgets page. The gate algorithm page gives what a record counts
and when its flags are set.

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
   * - Points and count records of one lane
     - They leave in the lane's token order. Every point of rotation r of
       lane L is in the datagram that the record of r closes or in an
       earlier one, and no point of rotation r + 1 of lane L is in an
       earlier datagram than that record.
   * - Points and records of two lanes, the two lanes of one head included
     - The order between lanes is free. A point of another lane can fall on
       either side of a record. A host that has both records of head h for
       rotation r has every point of that rotation, unless a reset lost a
       datagram, which a gap in the sequence numbers shows.
   * - A count record and the open point datagram
     - The record is written as the next item and closes the datagram at
       once, whatever its age and FLUSH_US. A record taken while no
       datagram is open goes out alone with a point count of 0. The point
       count and counter 0x0601 leave the record out.
   * - A ROTATION and a LOST word of one head in quick succession
     - Each lane of the head sends the record of the rotation that the
       ROTATION word closes, then a LOST record with the rotation that it
       opened, with zero counts if no SHOT came between.
   * - A point datagram and a response datagram at tx
     - The order is free. Each is sent whole and exactly once. After a
       point datagram that a record closed, tx takes the next point
       datagram if one is ready, and otherwise the response. After any other
       point datagram it alternates as before.
   * - A COMMIT that changes COUNT_ENABLE
     - The bit is in force from the head's ROTATION token of rotation r,
       which APPLIED_ROTATION gives. That token closes rotation r - 1, whose
       record follows the old bit, and the records of r and later rotations
       follow the new bit. A commit of a lost head sets the bit for the
       records from the rejoin on. The lane counts in the same way whether
       the bit is set or clear.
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
     - Ignored, and reported busy by the command decoder. This includes a
       COMMIT accepted in the cycle in which the ROTATION token that applies
       the armed set is taken.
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
   * - TRACE_READ while a capture is armed or triggered
     - The decoder reads TRACE_STATUS before any entry. If the capture is
       armed or triggered it answers busy (0x02) with no data words, and
       bytes 12 to 15 hold the status that it read. A READ of the trace
       window returns zero in every word while the capture is armed or
       triggered. The status read decides for the whole command, so if the
       debug port arms a capture after it, the rest of that read-out is
       zero and the response still carries the earlier status. In the FPGA
       image only commands reach the registers, one at a time, so no arm
       can fall inside a TRACE_READ there.
   * - A TRACE_CONTROL write during a capture
     - A write with bit 0 set arms, whatever bits 1 and 2 hold. Otherwise a
       write with bit 1 set stops, whatever bit 2 holds, and only the value
       4 is a trigger write. An arm discards the running capture and starts
       the next one. A stop ends an armed or triggered capture at the edge
       that accepts it, and events still in the slots are discarded. A
       trigger write makes a mark only while the capture is armed. A mark
       that is still in its slot when a match triggers the capture is
       written without the trigger bit if the capture still runs, and a
       mark still in its slot when the capture ends is discarded.
   * - Filter, trigger and depth writes during a capture
     - TRACE_CLASSES, TRACE_SELECT and the pixel bounds apply to events at
       the ports from the cycle after the write is accepted, and an event in
       the cycle of the write can see either setting. A bound's pixel index
       applies to SRAM events from the second cycle after. TRACE_TRIGGER and
       the match and mask registers apply to entries written from the cycle
       after the write. TRACE_PRE and TRACE_POST are taken when the trigger
       entry is written, so a write after it does not change the running
       capture. A write of either applies to a trigger entry written from
       the cycle after the write is accepted, and the limit of 4,095 minus
       TRACE_POST on the pre-trigger depth changes in the same cycle, so a
       capture never keeps more than 4,096 entries. A trigger entry written in the
       cycle that accepts the write takes the old values of both.
   * - An event that would trigger in the cycle of an arm or a stop
     - No entry is written in the cycle that accepts an arm or a stop, so
       an entry that would match in that cycle is neither written nor
       counted as lost, and it does not trigger. An arm clears the slots
       and takes events from the next cycle on. A stop before any trigger
       leaves TRACE_TRIGGER_INDEX at 0xFFFFFFFF, even with a matching
       entry in the cycle of the stop. One TRACE_CONTROL write is never
       both a trigger write and an arm or a stop.
   * - An MDIO_CONTROL write while a frame is in progress
     - The write is answered as usual, but no frame is started for it, and
       the running frame goes on unchanged. The master sees the start in
       the cycle after the write is accepted, so a write accepted in the
       last core cycle of a frame starts the next frame at once. To avoid
       losing a request, read MDIO_STATUS until bit 16 (busy) is clear
       before you write.
   * - A counter read during a reset of the counter's domain
     - The core domain's counters cannot meet their reset, because the
       register block and the decoder are in that reset and accept no
       request. A read of a head receiver or receive path counter that
       meets a reset of its head or of rx is given up 34 core cycles after
       its acceptance, because the reset holds the receiver for 128 core
       cycles. It returns the counter's last answer since the last core
       reset, which a fold made before the domain reset, with
       COUNTER_READ_STATUS 1, or zero with COUNTER_READ_STATUS 3 when the
       counter has not answered since the last core reset. A receiver in
       reset answers under tag 0 with counter number 7, which no request
       asks for, so its reset state is never taken as an answer. The first
       read accepted after the receiver has left reset returns the count
       since the reset, within 34 cycles.
   * - The first counter read after a core reset, while a receiver whose
       clock stopped with a request pending starts again
     - The receiver can answer the old request under the tag that the new
       read uses. Its counter number comes with that answer, so the
       register block sees another number, drops the answer and asks
       again. The read returns the asked counter's count from a fold after
       the second request, 7 to 13 (head) or 5 to 12 (rx) cycles after the
       dropped answer, or is given up at 34 cycles as above. It never
       returns another counter's count.
   * - A RESET command with other commands in the ring
     - The decoder runs commands one at a time in arrival order, so the
       commands before the RESET have been answered and the commands behind
       it wait in the ring. With a mask of sram or heads alone they run
       after the RESET's response, in order. A mask with rx or core loses
       the committed slots that the decoder has not taken, and they get no
       response. After a mask with rx the decoder takes nothing until it
       has seen the rx reset assert. A mask with tx clears the datagram
       handoff, so responses of earlier commands that are not yet on the
       wire are lost, and the commands behind it run after its response.
       The decoder hands that response only after the tx reset that its
       own write asked for has ended, so another tx reset cannot release
       it early. A mask with both core and tx is refused with 0x04.
   * - A resent command
     - A command from the same source (IPv4 address and UDP port) with the
       sequence number of that source's last answered command is not run.
       It makes no register access, gets the kept response again, and is
       counted in responses (0x0617) and responses resent (0x061A). A
       resent RESET therefore resets nothing, and a resend of a busy or
       refused command gets that same answer. The decoder keeps four
       sources and replaces the one written least recently, so a resend
       from a replaced source runs again, as does a resend of a command
       whose response a core reset cut. A resend that arrives while the
       first command is still in the decoder waits in the ring and is
       answered from the entry that the first command leaves. The entries
       are cleared only by the board reset.
   * - Count records at a core reset
     - The open counts, a record waiting at a lane port or in the packer's
       lane register and the open datagram are lost, so the rotation that
       the reset cut has no record. Committed datagrams and their records
       still leave. Every head is lost after the reset, so each lane's next
       record has FIRST set. COUNT_ENABLE returns to 1 and counter 0x0603 to
       0.
   * - Count records at a tx reset
     - Records in the open and committed point datagrams are lost with
       them, are not counted in 0x0603, and the sequence numbers show the
       gap. A record that waits at a lane port through the reset is taken
       in the first core cycle in which the packer is ready again. The
       lanes' counts do not change.
   * - Count records at an SRAM reset
     - Visits dropped while the history port is down after the reset are
       not counted, and the records of their rotations leave with GAP set.
   * - Count records at a head reset or loss
     - The head's two lanes send a record with LOST set for the rotation
       that the loss cut, and a record with FIRST set for the first
       rotation after the rejoin. The other lanes' records carry neither
       flag, but their counts for that head fall while it is lost.
   * - Count records at an rx reset
     - No effect on the records. Counter 0x0603 and COUNT_ENABLE keep their
       values.
   * - An ARP reply against command responses and points at tx
     - ARP requests take slots of the command ring, count against the
       four-slot window and are answered by the decoder in arrival order
       with the commands, so ARP replies and command responses leave in the
       order of their requests. ARP requests are neither kept nor matched
       as resends. The order between an ARP reply and point datagrams is
       free, because tx alternates between the point ring and the response
       ring whenever both hold a datagram. A tx reset loses an ARP reply
       that is not yet on the wire, as it loses a response.
