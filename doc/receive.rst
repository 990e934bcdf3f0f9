Receive path and command decoder
================================

Host commands reach the prototype as UDP datagrams on the RGMII port. The
receive path checks each frame in the rx domain, writes the command of a
frame that passes every check into a slot of the command ring, and commits
the slot at the end of the frame. The command decoder in the core domain
takes the slots in order, runs each command on the register bus, hands its
response to the packer's response path and frees the slot. An ARP request
for the local address takes the same way and is answered by a raw ARP
reply. The framing follows the control cells of the cell wrapper and the
IP and UDP wrappers in "Protocol Wrappers for Layered Network Packet
Processing in Reconfigurable Hardware", Sections 3.1, 3.3 and 3.4. The
command and response payloads are on the data formats page.

The testbench and the FPGA image run the whole command path. An image
built with ``make synth SYNTH_DEFINES=-DPG_IMAGE_COMMANDS_OFF`` holds the
receive inputs of ``pg_gate`` idle and clears its ``COMMAND_BUS``
parameter, so the decoder never reaches the register block.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Domain
     - Job
   * - ``pg_mac_rx``
     - rx
     - preamble and SFD, FCS check, frame length, ``gmii_rx_er``
   * - ``pg_rx_filter``
     - rx
     - Ethernet, ARP, IPv4 and UDP checks, writes the slot, commits or
       discards it at the frame end
   * - ``pg_rx``
     - rx
     - the two above, the rx counters and the synchronizers of the address
       fields
   * - ``pg_cmd_ring``
     - rx to core
     - four slots of 512 words in one two-clock RAM, with the slot ring of
       the packer (``pg_packer_ring``) for the counts
   * - ``pg_cmd_decoder``
     - core
     - takes the slots, runs each command on the register bus, builds the
       response
   * - ``pg_reg_arbiter``
     - core
     - merges the decoder and the debug register port onto the register
       block
   * - ``pg_mdio``
     - core
     - Clause 22 MDIO master behind MDIO_CONTROL and MDIO_STATUS

Frame checks
------------

``pg_mac_rx`` looks for at least one preamble byte (0x55) and the SFD
(0xD5) while ``gmii_rx_dv`` is high. It passes the bytes from the
destination address to the end of the FCS to the filter and checks the
FCS (CRC-32, the Ethernet polynomial, reflected, initial value and final
XOR of all ones) over the frame. A frame fails when its FCS is wrong, when
``gmii_rx_er`` is high in any byte of it from the preamble on, or when it
is shorter than 64 or longer than 1,518 bytes with the FCS. A frame is
judged only at its end, when ``gmii_rx_dv`` falls, so no slot is committed
before the FCS has been checked. A burst whose first byte is not 0x55, or
that ends before its SFD, is not a frame and is not counted. After a reset
the MAC waits until ``gmii_rx_dv`` is low before it looks for a preamble.

``pg_rx_filter`` checks the fields below in the order of the table. The
first check that fails decides which counter counts the frame. A frame with
every check passed is committed to the ring at its end. Any other frame is
discarded, and the slot that it was written into stays free.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
     - Counted as
   * - FCS, length, ``gmii_rx_er``
     - as above
     - FCS errors
   * - destination MAC
     - neither MAC_LOCAL nor, for an ARP frame, the broadcast address
     - ignored frames
   * - EtherType
     - neither 0x0800 (IPv4) nor 0x0806 (ARP)
     - ignored frames
   * - ARP
     - hardware type not 1, protocol type not 0x0800, lengths not 6 and 4,
       operation not 1 (request) or target protocol address not IP_LOCAL
     - ignored frames
   * - IPv4 header
     - version not 4, header length not 5 words, a fragment (MF set or an
       offset), total length below 28, above 1,500 or beyond the frame, or a
       wrong header checksum
     - IPv4 header errors
   * - IPv4 destination and protocol
     - destination not IP_LOCAL or protocol not 17 (UDP)
     - ignored frames
   * - UDP port
     - destination port not CMD_PORT
     - ignored frames
   * - UDP length and checksum
     - UDP length not the IPv4 total length minus 20, a checksum field of
       zero, or a wrong checksum over the pseudo-header, header and payload
     - UDP errors
   * - ring
     - no slot was free when the frame's first byte arrived, or a core
       reset cleared the ring during the frame
     - commands dropped, ring full

Every frame that the MAC sees is counted once in frames received, and once
in exactly one of the other counters or in commands accepted. Both counts
step together at the frame's end. A frame that finds no free slot is still
checked and counted by its first failed check, so only a frame that would
have been accepted counts as dropped. Bytes after the IPv4 total length
(the Ethernet padding of a short frame) are ignored, but the total length
must leave at least the four FCS bytes in the frame. The TTL, the
identification, DF and the type of service may have any value. A zero UDP
checksum means that the sender did not compute one. Commands must carry a
checksum, because the specification drops a datagram with a bad checksum
before any register changes, so the command port treats zero as a failed
check.

The checks run as the bytes arrive. The filter sums the IPv4 header and the
UDP datagram with the pseudo-header one byte a cycle, and folds both sums
while the FCS bytes arrive, so every check has its result when the frame
ends.

The filter decodes the byte position in registers that step with it, so
no compare on the 11-bit position sits in front of a field enable, a sum
or a slot header word. A one-hot register marks bytes 0 to 41, and three
flags mark the IPv4 header (bytes 14 to 33), the UDP datagram (byte 26 on)
and the payload (byte 42 on). The last-byte flag is selected from three
compares of the position with the datagram end, made a cycle earlier, by
the bytes taken in the last two cycles.

The checks of the table are judged in two register stages. The first
compares each field, and the second combines the compares into a check.
The UDP checksum, which settles last, takes one stage as before. The last
field is latched at byte 41, and ``pg_mac_rx`` passes a frame as good only
with at least 64 bytes, so every judgment is ready when the frame ends. A
shorter frame is counted as an FCS error whatever the other checks give.
If you drive ``pg_rx_filter`` from another source, it must keep that rule.

MAC_LOCAL, IP_LOCAL and CMD_PORT reach the rx domain through one
``pg_sync_agreed`` per register, which takes a value only when two
successive rx samples agree. You can write them at any time. A frame is judged against the old
or the new value as a whole, never against a mix of the two, and a command
that ends more than 48 ns after the write is judged against the new value
(Clock crossings, Bound).

Command ring
------------

The ring has four slots. Slot s holds words 512s to 512s + 511 of a
2,048 x 32 RAM, written in the rx domain and read in the core domain.

.. list-table:: Slot contents
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - [31] 1 for an ARP request, 0 for a command; [10:0] UDP payload
       length in bytes (0 for an ARP request)
   * - 1
     - [15:0] source MAC bits 47:32
   * - 2
     - source MAC bits 31:0
   * - 3
     - source IPv4 address (the sender protocol address of an ARP request)
   * - 4
     - [15:0] source UDP port (0 for an ARP request)
   * - 5 to 7
     - zero
   * - 8 on
     - UDP payload, first byte in bits 31:24, the last word padded with
       zero bytes

The filter takes ``ring_write_free`` and ``ring_write_slot`` at a frame's
first byte and writes the frame into that slot as its fields arrive: words
1 and 2 after the source MAC, words 5 to 7 next, word 3 after the source
address, word 4 after the source port, word 0 after the UDP length, and
each payload word after its fourth byte or the datagram's last byte. A
frame that finds a free slot writes into it whatever its checks give, and
only a frame that passes every check commits the slot. A frame that finds
no free slot writes nothing, so a slot that the decoder holds is never
overwritten.

The counts cross as Gray codes in ``pg_packer_ring``, with the rx side as
the writer and the core side as the reader. ``ring_commit`` is high for one
rx cycle from the third rx edge after the edge that takes the frame's last
FCS byte from ``gmii_rxd``, and the written count steps at the fourth edge.
The frame's counter event is taken at the same edge. The decoder sees ``available`` at most four core cycles after the
written count has stepped.

The decoder raises ``take`` for one core cycle while ``available`` is high,
and ``read_slot`` then names the slot that it took. ``read_slot`` is a
register that is loaded at each take and cleared only by a core reset, so
it keeps naming the held slot through an rx reset. It reads the slot with
``rd_addr`` set to ``{read_slot, word}``, and the word follows one core
cycle after ``rd_en``. It raises ``done`` once for each take, after the
last word of the command's response has been taken by the packer, which
frees the slot. A take while ``available`` is low does not reach the
counts. The four slots are the outstanding-command window: a command
arriving while four commands are in the ring or in the decoder is dropped
and counted, and it changes no register and gets no response.

A reset of rx or core clears the ring on both sides. ``pg_cmd_ring``
combines ``rx_rst_n`` and ``core_rst_n`` into a ``pg_reset_sync`` on each
side, so both sides assert together and each releases on its own clock.
Each side then waits until it has seen the other side out of reset through
a two-flop synchronizer. ``ring_write_free`` and ``available`` stay low
until then, and a frame can take a slot, or the decoder a command, in the
first cycle in which they are high.

A slot that the decoder has taken stays held through an rx reset. The
hold is cleared by its ``done`` or by a core reset, and ``ring_write_free``
stays low after an rx reset until the hold has cleared, so a frame that
arrives meanwhile finds no free slot. The ``done`` of that slot does not
reach the cleared counts. A take in the core cycle at whose end an rx reset
asserts (the rx reset request of DOMAIN_RESET or of the testbench's reset
port takes effect at a core edge) is a take like any other. The slot is
held with its whole contents, ``read_slot`` names it, and the command is
answered as a held slot is.

.. list-table:: Commands in flight at a reset
   :header-rows: 1

   * - Reset
     - Effect
   * - rx
     - The frame being received is lost and not counted, and the rx
       counters are cleared. The frame that is running when rx leaves
       reset is skipped, because its start was not seen. Committed slots
       that the decoder has not taken are lost and get no response. A slot
       that the decoder holds, or takes in the cycle in which the reset
       asserts, is finished, and frames that would have been accepted
       before its ``done`` count as commands dropped.
   * - core
     - Committed slots that the decoder has not taken are lost, and the
       decoder's hold is cleared. The frame being received is still checked
       and counted, but it is not committed, and it counts as commands
       dropped if it passes every check. The rx counters keep counting.

A commit that reaches the ring in the cycle in which a reset asserts is
counted as accepted and is then lost with the ring.

Command decoder
---------------

The decoder takes the oldest committed slot, reads its words and answers
it. It handles one command at a time, in arrival order. Each accepted
command gets exactly one response. The response goes to the command's
source MAC, IPv4 address and UDP port, from CMD_PORT. Its payload is given
on the data formats page, with the command's opcode (bit 7 set), sequence
number, address and length.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Checks (status 0x03 or 0x04 when they fail)
     - Action and response
   * - READ
     - length 1 to 364, address + length at most 0x10000
     - reads the registers from address up, one bus cycle each, and returns
       their values. Rotation 0xFFFFFFFF
   * - WRITE
     - length 1 to 365, payload at least 12 + 4 x length bytes, address +
       length at most 0x10000
     - writes the data words from address up, then answers. Rotation
       0xFFFFFFFF, since pending registers take effect only at a commit
   * - COMMIT
     - address 0 to 3 (the head)
     - reads COMMIT_STATUS. If the head is armed, answers busy (0x02) with
       rotation 0xFFFFFFFF. Otherwise writes 1 to COMMIT and waits until
       armed clears, then answers 0x00 with APPLIED_ROTATION, or 0x01 with
       0xFFFFFFFF when the commit went to a lost head. If the head goes lost
       while armed, the decoder stops waiting and answers 0x01, because the
       set then applies at the rejoin
   * - RESET
     - address a mask of DOMAIN_RESET, 0x01 to 0xFF, not core and tx
       together
     - see below
   * - TRACE_READ
     - length 1 to 121 (entries), address + length at most 4,096
     - reads TRACE_STATUS and answers busy (0x02) with no data while the
       capture is armed or triggered. Otherwise reads words 0, 1 and 2 of
       each entry from the trace window (0x4000 + 4 x entry + word) and
       answers 0x00 with three data words per entry. Bytes 12 to 15 hold
       the TRACE_STATUS that it read
   * - PING
     -
     - answers 0x00 with rotation 0xFFFFFFFF
   * - any other
     -
     - answers 0x03

The checks are made in this order, and the first that fails gives the
status: a payload shorter than 12 bytes (0x03), an unknown opcode (0x03),
the length (0x03) and then the address (0x04). Header
bytes beyond a short payload are read as zero. A response to a failed check
has no data words. The length field of a READ or TRACE_READ response gives the
number of data words that follow, so a refused or busy one carries length 0,
and a TRACE_READ that succeeds carries three times the command's length.
Every other response carries the command's length.

A COMMIT reads COMMIT_STATUS again as soon as each read is answered, and
takes turns with the debug port on the bus while it waits. The wait ends at
the head's next ROTATION token, up to one rotation (100 ms at 1,800 bins),
or within the 10 us loss limit when the head goes lost. The decoder takes
no other command meanwhile, so a host that sends more than three further
commands during that wait loses the ones beyond the window.

A RESET without tx hands its response to the packer, frees its slot when
the last word is taken, and waits until the response is committed
(``resp_busy`` low) before it writes DOMAIN_RESET, so the response survives
a reset of core, rx, sram or a head. After a mask with rx it takes no
command until it has seen the rx reset assert.

A mask with tx is the other way round. The decoder writes DOMAIN_RESET
first, waits until it has seen tx enter reset and leave it again, and then
hands the response, which the packer takes once its response path is
ready. A tx reset clears the datagram handoff, so responses to earlier
commands that are committed but not yet on the wire are lost with it. If
you need them, wait for them before you reset tx. A mask with both core and
tx would need both orders, so it is refused with status 0x04, and you reset
the two domains with two commands.

The decoder waits for the tx reset that its own write asked for, not for
any tx reset. The clock and reset block gives it ``tx_reset_busy``, a core
domain level from flops that only the board reset clears, which is high
while a tx request waits for the wire and while tx is held in reset. A
request always raises it in the next core cycle, and it falls only when the
hold that covers that request ends. After the answer to its write, the
decoder waits until it has seen ``tx_reset_busy`` high, then until it is low
and ``tx_core_rst_n`` is high, and hands the response after that. A tx
reset from the testbench's reset port that ends just before or after the
write therefore delays the response to the end of the decoder's own reset
and cannot release it early. A tx reset from elsewhere that asserts after
the response has been handed clears it with the datagram handoff like any
other response, and you get it back by resending the command (see Resent
commands).

The decoder sees the tx and rx resets through a ``pg_reset_sync`` each in
``pg_gate``. A slot that the decoder holds survives an rx reset (see
Command ring), so a command in hand when rx resets is finished and
answered, and its ``done`` still follows the last word.

Resent commands
---------------

The decoder keeps the last answered command of up to four sources. A
source is the IPv4 address and UDP port that a command came from. For each
source it keeps the sequence number and the whole response as it was
handed to the packer, up to 368 words, in its own 512 words of a
2,048 x 32 block RAM in the decoder.

A command from a kept source with the same sequence number as that
source's entry is a resend. It is not run, it makes no register access, and
the kept response is sent again, word for word, to the MAC address, IPv4
address and UDP port of the resend. A resent response is counted in
responses (0x0617) and in responses resent (0x061A), and not in refused
commands. A command with any other sequence number, or from a source that
is not kept, runs as usual. Its response replaces the entry of its source,
or takes a new entry. When four sources are kept, a new source replaces the
source whose entry was written least recently, and a resend from a replaced
source runs again. A resend does not renew its entry.

Every command that the decoder answers from a payload of at least 12 bytes
is kept, whatever its status. A resend of a command answered busy (0x02) or
refused (0x03, 0x04) gets that same answer again, even if the head is no
longer armed or the capture has stopped, so you must use a new sequence
number to try again. A command with a payload shorter than 12 bytes is
answered 0x03, is not kept and is never taken as a resend. ARP requests are
neither kept nor matched. A PING is kept like every other command.

The entry is written in the cycle in which the last word of the response
enters the decoder's response queue. Before that, from the cycle in which
the command is checked, the entry that the response will take is empty, so
a response that a core reset cuts leaves no entry, and a resend of it runs
again. A RESET without tx is kept before it writes DOMAIN_RESET, and a
RESET with tx after its tx reset has ended, when its response is queued. A
resend of a RESET whose response was lost is therefore answered from the
kept copy and resets nothing, with or without tx. A resend that arrives
while the first command is still in the decoder waits in the ring and is
answered from the entry that the first command leaves.

The entries and the kept responses are cleared only by the board reset
(``board_rst_n``, the system reset of the clock and reset block, from the
reset pin and the PLL locks). A core reset, and every reset that
DOMAIN_RESET can ask for, leaves them, so a host that resends a RESET of
core after the reset gets the kept response.

.. list-table:: Decoder timing in core cycles after the cycle of ``take``, with the packer ready
   :header-rows: 1

   * - Event
     - Cycle
   * - first response word taken (PING, refused command, READ header)
     - 15
   * - first register request accepted, WRITE
     - 15
   * - first register request accepted, READ
     - 19
   * - each further register word of a READ or WRITE
     - 3 more, 9 to 13 more for a head receiver counter and 7 to 11 more
       for an rx counter
   * - each further response word
     - 1 more
   * - last word taken, PING or refused command
     - 18
   * - last word taken, 364-word READ
     - 1,111
   * - last word taken, 365-word WRITE
     - 1,114
   * - DOMAIN_RESET request, RESET with tx
     - 17
   * - DOMAIN_RESET request, RESET without tx
     - 10 after its last word is taken
   * - first word taken, resent response
     - 16
   * - last word taken, resent response of n words
     - 15 + n (19 for four words, 383 for 368)

A register word takes three cycles because the register block answers two
cycles after it accepts a request and is ready again in the cycle after its
answer. A head receiver counter is answered 8 to 12 cycles after the
request (see the registers page), and 34 cycles after it when the head's
clock has stopped. The decoder asks for the next word in the cycle after each answer,
and for a READ only when its two-word response queue will have room for the
answer. Words that the packer does not take at once wait in that queue, and
the reads wait with them. A WRITE reads each data word from the ring while
the register write before it is in flight.

ARP
---

An ARP request for IP_LOCAL is answered with a raw response (``resp_raw``)
to the requester's MAC. The reply is 28 bytes: hardware type 1, protocol
type 0x0800, lengths 6 and 4, operation 2, sender MAC_LOCAL and IP_LOCAL,
target the requester's MAC and IPv4 address. The packer pads the frame to
60 bytes before the FCS. An ARP reply is seven words, takes 21 core
cycles from ``take`` to its last word, is counted in ARP replies and not
in responses, and frees its slot like a response.

Register bus arbiter
--------------------

The register block has one bus with one request outstanding. The decoder
and the debug register port of ``pg_gate`` share it through
``pg_reg_arbiter``, which passes one request at a time and returns its
answer to the master that made it. The request, its ready and the answer
pass through without a register, so a master that is alone on the bus sees
the register block's own timing. When both masters wait, the one that did
not have the last request goes first, so neither can hold the other off for
more than one bus cycle. After a core reset the decoder goes first. The
arbiter remembers which master owns the request in flight and gives the
answer to that master alone.

The debug port is tied idle in the FPGA image at the arbiter's input, so
the image reaches its registers only by command and synthesis cannot fold
a register to its reset value. The testbench uses the port to load scenes
quickly and to place a register write in an exact core cycle.

MDIO
----

``pg_mdio`` runs Clause 22 frames at 2.27 MHz (MDC is the core clock
divided by 22, 11 cycles high and 11 low). A divide of 20 would give
exactly the 2.5 MHz maximum of Clause 22, and an oscillator 30 ppm fast
then gives a 399.99 ns MDC period, under the 400 ns minimum.

A write to MDIO_CONTROL starts a frame: 32 preamble ones, start 01, the
operation (10 read, 01 write), the PHY and register addresses, the
turnaround and 16 data bits. A write while a frame runs is ignored. MDC rests low between frames. A frame is 64 MDC periods,
28.16 us, and MDIO_STATUS shows busy from the second cycle after the write
is accepted, so any read that follows the write's answer sees it.

MDIO is driven on the falling edge of MDC. In a read the master releases
MDIO for the turnaround and the data bits, and it releases MDIO after the
last bit of every frame. MDIO has its pull-up on the board and the pin's
internal pull-up. The input passes a two-flop ``pg_sync``, so a read bit is
taken two core cycles (40 ns) before MDC rises. The PHY drives its bit up
to 300 ns after the rising edge before, so the bit has settled 100 ns
before it is taken. The data of a read replaces MDIO_STATUS[15:0] when the
frame ends.

``pg_mdio`` is in ASIC form with ``mdc``, ``mdio_out``, ``mdio_oe`` and
``mdio_in``. The bidirectional buffer (``BB``) is in ``pg_top``.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0018
     - MDIO_CONTROL
     - WO
     - [31] 1 to read, 0 to write, [25:21] PHY address, [20:16] register,
       [15:0] write data
   * - 0x0019
     - MDIO_STATUS
     - RO
     - [16] busy, [15:0] data of the last read
   * - 0x0610
     - frames received
     - RO
     - every frame that started with an SFD
   * - 0x0611
     - FCS errors
     - RO
     - FCS, length or ``gmii_rx_er``
   * - 0x0612
     - ignored frames
     - RO
     - other address, type, protocol or port
   * - 0x0613
     - IPv4 header errors
     - RO
     -
   * - 0x0614
     - UDP errors
     - RO
     - UDP length or checksum
   * - 0x0615
     - commands dropped, ring full
     - RO
     -
   * - 0x0616
     - commands accepted
     - RO
     - committed slots, ARP requests included
   * - 0x0617
     - responses
     - RO
     - command responses, counted as the packer takes their last word
   * - 0x0618
     - refused commands
     - RO
     - responses with status 0x03 or 0x04
   * - 0x0619
     - ARP replies
     - RO
     -
   * - 0x061A
     - responses resent
     - RO
     - responses sent again from the resend table

The counters at 0x0610 to 0x0616 count in the rx domain, in an 8 x 32
memory (``pg_ram_1r1w``) that adds one counter's pending events to its
stored value per rx cycle, in turn. The register block reads them by
request, as it reads the head receiver counters (see the registers and head
receiver pages). It sets ``counter_select`` and steps the two-bit Gray tag
``counter_request`` a core cycle later, and ``pg_rx`` answers at the next
fold of that counter, 2 to 8 rx cycles after the tag leaves its
synchronizer, with the count on ``counter_value``, the counter number it
served on ``counter_served`` and the tag on ``counter_answer``. The
answer's tag crosses to the core through a two-flop ``pg_sync`` in
``pg_gate``, and the value and counter number are held until the next
request. A read of an rx counter is answered 6 to 10 core cycles after the
request, and 34 cycles after it when ``rgmii_rxc`` has stopped or rx is in
reset, with that counter's own last answer, which the register block keeps
in a block RAM, or zero when it has none (see the registers page). The
counters are cleared by an rx reset. The request and answer logic is
``pg_counter_answer``, shared with the head receivers. An rx reset returns
the answer tag to 0 and the counter number to 7, which no request asks for,
and leaves the value as it was, so the register block never takes the reset
state as an answer. The decoder's counters at
0x0617 to 0x061A step in the cycle in which the packer takes the last word
of a response or ARP reply, and they are cleared by a core reset. A READ
that covers 0x0617 is counted after its own words have been read.

Ports
-----

.. list-table:: ``pg_rx`` (rx domain)
   :header-rows: 1

   * - Port
     - Dir
     - Content
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 125 MHz receive clock and its domain reset
   * - ``gmii_rxd[7:0]``, ``gmii_rx_dv``, ``gmii_rx_er``
     - in
     - SDR byte stream from ``fpga/io``
   * - ``mac_local[47:0]``, ``ip_local[31:0]``, ``command_port[15:0]``
     - in
     - core-domain register fields, synchronized inside
   * - ``ring_wr_en``, ``ring_wr_addr[10:0]``, ``ring_wr_data[31:0]``
     - out
     - slot writes into the ring RAM
   * - ``ring_write_free``, ``ring_write_slot[1:0]``
     - in
     - a slot is free, and which one the next frame is written into
   * - ``ring_commit``
     - out
     - one rx cycle, commits the slot of a frame that passed
   * - ``counter_request[1:0]``, ``counter_select[2:0]``
     - in
     - core-domain request tag (Gray-coded) and counter number, 0 for
       0x0610, synchronized inside
   * - ``counter_answer[1:0]``, ``counter_value[31:0]``
     - out
     - tag and count of the last request answered, held until the next
       request. The tag is 0 after an rx reset, the count is kept through it
   * - ``counter_served[2:0]``
     - out
     - counter number of the request answered last, 6 for a select above
       6, set with the answer's tag and held until the next answer, 7 after
       an rx reset

.. list-table:: ``pg_cmd_ring``
   :header-rows: 1

   * - Port
     - Dir
     - Content
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - receive clock and its domain reset
   * - ``ring_wr_en``, ``ring_wr_addr[10:0]``, ``ring_wr_data[31:0]``
     - in
     - slot writes from ``pg_rx``
   * - ``ring_write_free``, ``ring_write_slot[1:0]``
     - out
     - to ``pg_rx``
   * - ``ring_commit``
     - in
     - from ``pg_rx``
   * - ``core_clk``, ``core_rst_n``
     - in
     - core clock and reset
   * - ``available``, ``take``, ``done``, ``read_slot[1:0]``
     - out, in, in, out
     - a committed slot waits, the decoder takes it, the decoder frees it,
       and the slot taken last (registered, cleared by a core reset alone)
   * - ``rd_en``, ``rd_addr[10:0]``, ``rd_data[31:0]``
     - in, in, out
     - slot reads, data one core cycle after ``rd_en``

.. list-table:: ``pg_cmd_decoder`` (core domain)
   :header-rows: 1

   * - Port
     - Dir
     - Content
   * - ``core_clk``, ``core_rst_n``
     - in
     - core clock and the decoder's copy of the core reset
   * - ``board_rst_n``
     - in
     - board reset on ``core_clk``, clears the resend table only
   * - ``tx_core_rst_n``, ``rx_core_rst_n``
     - in
     - the tx and rx resets through a ``pg_reset_sync`` on ``core_clk``
   * - ``tx_reset_busy``
     - in
     - a tx request waits for the wire or tx is held in reset, from the
       clock and reset block
   * - ``available``, ``take``, ``done``, ``read_slot[1:0]``, ``rd_en``,
       ``rd_addr[10:0]``, ``rd_data[31:0]``
     - in, out, out, in, out, out, in
     - ring read side, as on ``pg_cmd_ring``. ``take`` is combinational
       from ``available``, ``rd_en`` and ``rd_addr`` are registered
   * - ``bus_valid``, ``bus_write``, ``bus_addr[15:0]``, ``bus_wdata[31:0]``
     - out
     - register bus request, as on the registers page, registered
   * - ``bus_ready``, ``bus_rvalid``, ``bus_rdata[31:0]``
     - in
     - register bus answer
   * - ``resp_valid``, ``resp_data[31:0]``, ``resp_last``
     - out
     - the packer's response port (packer page), registered
   * - ``resp_raw``, ``resp_mac[47:0]``, ``resp_ip[31:0]``,
       ``resp_src_port[15:0]``, ``resp_dst_port[15:0]``
     - out
     - held from the command's check to its last word
   * - ``resp_ready``, ``resp_busy``
     - in
     - from the packer
   * - ``head_lost[3:0]``
     - in
     - ends the wait of a COMMIT to a head that goes lost
   * - ``mac_local[47:0]``, ``ip_local[31:0]``, ``command_port[15:0]``
     - in
     - ARP reply fields and the response's source port
   * - ``responses[31:0]``, ``refused[31:0]``, ``arp_replies[31:0]``,
       ``resent[31:0]``
     - out
     - the core counters 0x0617 to 0x061A

.. list-table:: ``pg_reg_arbiter`` (core domain)
   :header-rows: 1

   * - Port
     - Dir
     - Content
   * - ``core_clk``, ``core_rst_n``
     - in
     - core clock and reset
   * - ``decoder_valid``, ``decoder_write``, ``decoder_addr[15:0]``,
       ``decoder_wdata[31:0]``, ``decoder_ready``, ``decoder_rvalid``,
       ``decoder_rdata[31:0]``
     - in, in, in, in, out, out, out
     - the decoder's bus
   * - ``debug_*``
     - as ``decoder_*``
     - the debug register port of ``pg_gate``
   * - ``reg_valid``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``,
       ``reg_ready``, ``reg_rvalid``, ``reg_rdata[31:0]``
     - out, out, out, out, in, in, in
     - the register block's bus

.. list-table:: ``pg_mdio`` (core domain, parameter ``DIVIDE`` = 22)
   :header-rows: 1

   * - Port
     - Dir
     - Content
   * - ``core_clk``, ``core_rst_n``
     - in
     - core clock and reset
   * - ``start``
     - in
     - one cycle, from a write of MDIO_CONTROL
   * - ``read``, ``phy_address[4:0]``, ``register_address[4:0]``,
       ``write_data[15:0]``
     - in
     - MDIO_CONTROL fields, held by the register block
   * - ``busy``, ``read_data[15:0]``
     - out
     - MDIO_STATUS
   * - ``mdc``, ``mdio_out``, ``mdio_oe``
     - out
     - registered, to the pin and its buffer in ``pg_top``
   * - ``mdio_in``
     - in
     - from the pin's buffer, synchronized inside

Rates
-----

A command of 1,472 payload bytes takes 12.3 us on the wire. The decoder
needs three core cycles per register word (five per trace capture
read-window word), so a 364-word READ of ordinary registers takes
1,111 core cycles (22.2 us) from its take to its last word, and the
response path sends it in 12.3 us. A READ of the 32 head counter addresses
(0x0400 to 0x041F), 24 of them receiver counters, takes at most 24 x 10 =
240 cycles (4.8 us) more than 32 ordinary words, and 24 x 32 = 768 cycles
(15.4 us) more when every head's clock has stopped, so even then it is done
within the 22.2 us of the longest READ. Responses share the wire with the point
datagrams, which take about 46% of it.

Checks
------

``make unit-rx`` runs ``tb_rx`` on ``pg_rx``. Beside its frame cases it
compares the filter's position decode with the position in every cycle,
and the judgments with a single register stage computed from the latched
fields at every frame end with a good FCS. ``make plant-rx`` sets the UDP
flag early in one frame (plant 7) and holds the UDP length compare at
equal (plant 8), and each check must fail on its plant.

``make lint-rx`` lints ``pg_rx``, ``pg_cmd_ring``, ``pg_cmd_decoder``,
``pg_reg_arbiter`` and ``pg_mdio`` alone with ``verilator --lint-only
-Wall`` and elaborates each with yosys ``read_slang``, and it fails on any
warning. ``make lint-gate`` lints ``pg_gate`` with every unit, so a port
left open or a width mismatch in the wiring fails it. It failed as it
should on a copy of ``pg_gate`` with ``mdio_in`` left unconnected. The
top-level testbench's command path tests (see the verification guide)
drive the decoder, the arbiter and the MDIO master from the pins.
