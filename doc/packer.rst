Point packer and transmit path
==============================

The packer collects the points of the eight lanes into point datagrams in
the core domain and hands each complete datagram to the tx domain, where it
leaves as an Ethernet frame on the SDR byte interface towards the RGMII
cells. Response datagrams from the command decoder take the same way. Three
modules do the work:

- ``pg_packer`` (core domain, with the tx side of the handoff) assembles
  datagrams in a dual-clock buffer and hands them over through two slot
  rings, one for point datagrams and one for responses.
- ``pg_udp_tx`` (tx domain) takes a slot, finishes the IPv4 and UDP headers
  and streams the frame bytes.
- ``pg_mac_tx`` (tx domain) adds the preamble, the padding, the FCS and the
  inter-frame gap.

The frame format is the one on the data formats page. Lengths and checksums
are computed over the buffered datagram before its frame starts, as the IP
and UDP wrappers do in "Protocol Wrappers for Layered Network Packet
Processing in Reconfigurable Hardware", Sections 3.3 and 3.4.

Datagram assembly
-----------------

Each lane hands its point to a register of its own in the packer, which
takes a point whenever it is empty, so ``point_ready`` is formed from that
register's flag alone (and is low while the core or the fill logic is in
reset). The packer takes one point every three core cycles from these
registers, chosen round robin among the lanes that hold one, and writes it
as three 32-bit words into the open datagram. A lane can hand over a point
every second cycle, far above the two points a shot that it makes. The points of one lane therefore keep the
lane's order, and the order between lanes is free. The first point of a
datagram opens it and gives it the next sequence number.

As each payload word is written, its two 16-bit halves are added to a
running sum. A datagram is closed when it holds 122 items, when the flush
timer expires, or right after a count record (see below). Closing writes the
sequence number, the point count, the stale-head mask (``head_stale`` as it
is in that cycle) and the record byte into the payload header, folds the sum
to 16 bits and writes the descriptor word. The slot is then committed to the
ring. A close takes five core cycles, and a full datagram takes 373 core
cycles from its first point to its commit.

Count records
~~~~~~~~~~~~~

A lane hands over the count record of a rotation through its point port,
with ``point_record`` set, after the last point of that rotation. The packer
keeps the flag with the item in the lane's register, takes the record by the
same round robin and writes its 96 bits as three words in the place of a
point. It takes nothing more into that datagram and closes it as soon as the
record's last word is written. A record is therefore always the last item. A
record taken while no datagram is open opens one with the next sequence
number and closes it with a point count of 0.

A datagram still holds at most 122 items, points and record together. The
slot layout and the close at 122 items do not change, and a record closes a
datagram of at most 121 points. The payload sum and the descriptor's length
count the record like a point, and a datagram of n points and k records (k
is 0 or 1) has a UDP length of 16 + 12 (n + k). A record-only datagram has
a UDP length of 28 and a frame of 66 bytes with the FCS, which needs no
padding. The header fields below change. With byte 7 zero a datagram is
exactly as in release 1.0.

.. list-table:: Point datagram header, changed fields
   :header-rows: 1

   * - Bytes
     - Field
   * - 4 to 5
     - point count, 0 to 122, without the record
   * - 7
     - [7] the last item is a count record, [6:3] zero, [2:0] the lane of
       that record. Zero when the datagram holds no record.

A datagram that a record closes has bit 30 of its descriptor set, and the
packer keeps a record flag for each point slot, which the counters read
when tx releases the slot. Such a datagram never counts as flushed, even if
the flush timer runs out while the record is written.

Every slot is 512 words of 32 bits, laid out as below.

.. list-table:: Slot layout
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - descriptor: [31] raw Ethernet payload (responses), [30] a count
       record closed the datagram (point datagrams), [26:16] payload length
       in bytes, [15:0] one's complement sum of the payload
   * - 1
     - responses only: [31:16] source port, [15:0] destination port
   * - 2
     - responses only: destination IPv4 address
   * - 3, 4
     - responses only: destination MAC, bits 47:16 in word 3 and bits 15:0
       in word 4 [31:16]
   * - 5 on
     - UDP payload, big-endian. A point datagram has its 8-byte header in
       words 5 and 6 and its points from word 7.

Flush timer
-----------

The timer counts the microsecond phase of a ``pg_clock_divider`` (DIVIDE 50)
from the cycle in which the datagram's first point was taken. The datagram
is closed once the count reaches FLUSH_US, which is between FLUSH_US - 1 and
FLUSH_US microseconds after its oldest point was taken, plus at most
10 core cycles to finish the point in hand and close. FLUSH_US is read in
the core domain every cycle, so a new value applies to the open datagram at
once. With FLUSH_US at 0 every datagram is closed right after its first
point and carries that point alone.

Response datagrams
------------------

The command decoder hands a response to the packer as 32-bit payload words
on ``resp_data``, with ``resp_last`` on the last word. The destination
(``resp_mac``, ``resp_ip``, ``resp_src_port``, ``resp_dst_port``) and
``resp_raw`` are taken with the first word. A response is taken only when a
response slot is free, and it is committed after its last word. A response
can hold up to 368 words (1,472 bytes). Words past that are taken and
dropped, so you must keep every response within the limit.

With ``resp_raw`` set, the words are sent as the Ethernet payload with type
0x0806 and no IPv4 or UDP header, which is how an ARP reply leaves. The
destination IPv4 address and ports are then ignored.

``resp_busy`` is high from a response's first word until its datagram is
committed. A committed datagram survives a core reset, so if the response
to a reset command is to be sent, you must wait for ``resp_busy`` to fall
before you raise the core reset.

Transmit
--------

``pg_udp_tx`` takes the oldest slot of a ring when the previous frame has
handed over its last byte. When both rings hold a slot it alternates between
them, except after a point frame whose descriptor has bit 30 set. It then
takes the point ring again if that ring holds a slot, and the response ring
only if it does not. Without this rule every datagram that a record closed
would wait behind a response frame while the response ring is kept full,
and the records of eight lanes that meet would hold the lane ports longer
than their input queues cover (see Latency). ``pg_udp_tx`` keeps bit 30 of
the descriptor in a register from the frame's prefix until the next slot's
descriptor is read, so the choice at the frame's last byte sees it. The
ring registers its available flag, so a new slot is seen one tx
cycle after its written count has crossed. ``pg_udp_tx`` reads the
descriptor and, for a response, the destination into registers, then starts
the frame while it sums the IPv4 header and the UDP checksum one 16-bit term
a cycle. The UDP sum covers the pseudo-header, the UDP header and the
payload sum from the descriptor. Eight terms sum to less than 2^19, so one
end-around fold leaves at most 0x10006 and a second leaves at most 0xFFFF.
Both checksums are then stored in registers. A computed UDP checksum of zero
is sent as 0xFFFF. The checksums are stored 14 cycles before the header word
that holds the IPv4 checksum is fetched, and the testbench checks on every
frame that no checksum word is fetched while its sum is running.

Every header word is built from registers. A one-hot select steps through
the words at each word fetch, and the selected word passes two register
stages, which fit in the two cycles of the buffer read. The fetch strobe is
flagged one byte ahead, and the MAC's ``byte_ready`` is the register of its
DATA step, because the MAC keeps its steps one-hot. A header word is
therefore one or two LUT levels from flops. The word register shifts one
byte a cycle and ``byte_data`` is its top byte, so the MAC takes every byte
from a flop.

Point datagrams go from the local MAC, IPv4 address and point source port to
the host MAC, IPv4 address and point destination port. Responses go from the
local MAC and IPv4 address to their own destination. The IPv4 identification
counts every IPv4 frame from zero after a tx reset, and the header carries
DF, TTL 64 and protocol 17.

``pg_mac_tx`` sends seven 0x55 bytes and the 0xD5 delimiter, the frame,
zero padding up to 60 bytes, the FCS and then at least 12 idle bytes. When
datagrams wait, frames follow each other with exactly 12 idle bytes.
``gmii_tx_er`` is never asserted.

Order at tx
-----------

Point datagrams leave in sequence order and responses in the order in which
their last words were taken. Between a point datagram and a response the
order is free. Each is sent whole and exactly once, because a slot is taken
once for each commit and the ring counts only move forward.

Buffer sizes
------------

A point datagram needs 373 slot words (the descriptor, four unused words,
the 2-word header and 366 point words), and a full response needs the same.
The slot is rounded up to 512 words, so that the slot number forms the top
address bits, which makes each slot one EBR at 512 x 36.

The point ring has four slots. In the worst case tx holds two of them at a
frame boundary (the frame finishing its FCS and the next one being read),
one more waits behind a response, and the packer fills the fourth. A full
frame takes 12.3 us on the wire, so two frames (a response and a point
datagram) take 24.6 us, while at the specification's rate a datagram takes
26.5 us to fill, so three slots never run short at that rate. The fourth slot absorbs lane bursts, during which a slot
fills in 7.5 us, and keeps the slot count a power of two for the gray-coded
count. The response ring has two slots, one on the wire and one filling.
The decoder holds any further response until a slot is free.

.. list-table:: Buffers
   :header-rows: 1

   * - Buffer
     - Size
     - EBR
   * - Point slots
     - 4 x 512 x 32 bits
     - 4
   * - Response slots
     - 2 x 512 x 32 bits
     - 2

The unit uses 6 EBR against the specification's estimate of 8.

Throughput
----------

A full datagram occupies 1,538 byte times on the wire (8 of preamble,
1,514 of frame, 4 of FCS and 12 of gap), which is 12.304 us at 1 Gb/s. The
wire can therefore carry 81,274 full datagrams or 9.92 M points a second.
The specification's 4.608 M points a second fill 37,770 datagrams a second,
464.7 Mb/s or 46.5% of the port. The packer takes up to 122 points per 373
core cycles, 16.4 M points a second. If responses keep their ring full, the
alternation still gives point datagrams every other frame, 4.96 M points a
second, which is above the specification's rate.

A count record adds its own 12 bytes and at most one frame, because it
closes a datagram that would otherwise have gone on filling. A frame's
overhead is 74 bytes (preamble 8, Ethernet header 14, IPv4 20, UDP 8,
payload header 8, FCS 4 and gap 12), so a record adds at most 86 bytes on
the wire. At 1,800 bins a rotation the eight lanes send 80 records a second,
55 kb/s at most, and the port load becomes 464.8 Mb/s. While the response
ring is kept full, tx alternates only after point frames without a record,
so points and records keep their share and the responses get the rest.

Latency
-------

An accepted point must be on the wire within 1 ms of its return's arrival,
and the path before the packer takes up to 98 us of that (rates and budgets
page). The packer's share, from the cycle in which a lane offers the point
to the end of its frame, is bounded as below.

.. list-table:: Packer share of the point latency
   :header-rows: 1

   * - Step
     - Bound
   * - Wait at the lane port while every point slot is full, until tx frees
       one (a response and a point frame)
     - 24.6 us
   * - Open datagram, until the flush timer closes it
     - FLUSH_US + 0.2 us
   * - Frames ahead in the rings (three point datagrams and four responses)
     - 86.1 us
   * - The datagram's own frame
     - 12.3 us
   * - Total
     - FLUSH_US + 123.2 us

At the default FLUSH_US of 250 the packer's share is 373.2 us. The rates
and budgets page adds the path before the packer and gives the largest
FLUSH_US for which the 1 ms limit holds.
At the specification's rate no slot wait occurs, because the wire drains
the ring twice as fast as the lanes fill it.

Latency with count records
~~~~~~~~~~~~~~~~~~~~~~~~~~

A record closes its datagram early, which shortens the wait of the points
before it but can make a later point wait for more free slots. A point that
waits at its lane port while records close datagrams ahead of it needs one
more free slot for each of them. Because tx takes the point ring again
after every record frame, no response frame comes between those record
frames once the first of them has started. The port wait with records is derived on the per-head
interferer count page (Path to the packer, Flush and latency), and the
rates and budgets page gives the FLUSH_US limit that follows from it.

.. list-table:: Packer share of the point latency with records
   :header-rows: 1

   * - Step
     - Bound
   * - Share above without its slot wait
     - FLUSH_US + 98.6 us
   * - Wait at the lane port until the packer takes the point
     - 119.0 us
   * - Total
     - FLUSH_US + 217.6 us

The wait holds for FLUSH_US of 2 or more, because an open datagram then
takes the waiting point before the timer can close it. With FLUSH_US at 0
or 1 the timer can close a datagram after every item, and the wait is not
bounded. A response that arrives as the first of ten record frames (one
head lost right after its ROTATION token) waits at most 11 x 12.3 =
135.3 us, and each further head lost in the same way adds 24.6 us.

Resets
------

The core and tx domains have separate resets. A tx reset holds the core
side of both rings in reset through a reset synchronizer, which asserts at
once and releases two core cycles after tx. A core reset leaves the rings as
they are, because they hold only whole datagrams and the response to a core
reset command is among them. While the logic behind a port is in reset the
port takes no transfer, and ``point_ready`` and ``resp_ready`` are low.

The fill logic takes a core reset two cycles late, on a clock edge, because
the slot counts that live on through the reset sample its commit. The ports
close at once on ``core_rst_n``, so nothing is taken in those two cycles,
but a datagram that was already closing can still be committed.

.. list-table:: Datagrams in flight at a reset of one domain
   :header-rows: 1

   * - Reset
     - Effect
   * - core
     - The open point datagram (at most 122 points), the point in hand and a
       response not yet committed are lost. Every committed datagram of
       either kind is sent whole, and a frame on the wire is finished. The
       sequence number restarts at 0 and the counters are cleared.
   * - tx
     - The open point datagram, every committed datagram of either kind and
       a response in mid-transfer are lost. The rest of that response's
       words are taken and dropped, up to ``resp_last``. The sequence number
       continues, so the host sees a gap for every lost point datagram. The
       identification restarts at 0.

A count record is lost or kept exactly as a point in the same place would
be. A record in the open datagram is lost with it, and a record that waits in
the packer's register for its lane is lost at a core reset but kept through
a tx reset. It is then taken into the first datagram that opens after the
reset, and it closes that datagram as usual.

No datagram is sent twice after either reset. A frame on the wire at a tx
reset ends at once, without a valid FCS, so the host's MAC discards it and
never delivers the datagram cut short. A tx reset by DOMAIN_RESET keeps the
frame whole, because the reset sequencer raises ``tx_hold``, waits for
``tx_active`` to fall and only then asserts the tx reset (see the clocks and
resets page). ``tx_hold`` stops the MAC from starting a frame, and
``tx_active`` stays high until the last FCS byte has left ``gmii_txd``. A tx
reset from the reset pin or a loss of lock still cuts the frame.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Register
     - Domain of use
     - When to write
   * - FLUSH_US
     - core
     - at any time
   * - MAC_LOCAL, MAC_HOST, IP_LOCAL, IP_HOST, UDP_PORTS
     - tx, through one ``pg_sync_agreed`` per register and a hold from
       one slot take to the next
     - at any time. A write is in the header of every datagram or
       response whose slot is taken more than 48 ns after it, and every
       header carries either the old or the new values

.. list-table:: Counters (core domain, cleared by a core reset)
   :header-rows: 1

   * - Address
     - Counter
     - Counted when
   * - 0x0600
     - point datagrams sent
     - tx releases the slot after the last FCS byte
   * - 0x0601
     - points sent
     - the same, by the datagram's point count, which leaves out the record
   * - 0x0602
     - datagrams flushed by the timer
     - the same, for a datagram that the flush timer closed (fewer than 122
       items and no record)
   * - 0x0603
     - count records sent
     - the same, for a datagram that holds a record

A slot released within about three core cycles before a tx reset is not
counted, because the reset clears the core side before the release reaches
it.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Synchronization and bound
   * - written count of each ring
     - core
     - tx
     - gray count, ``pg_sync``. It changes at most once in six core cycles,
       so its bits must arrive within one tx period (8 ns) of each other.
   * - sent count of each ring
     - tx
     - core
     - gray count, ``pg_sync``. It changes at most once a frame (672 ns), so
       its bits must arrive within one core period (20 ns) of each other.
   * - slot contents
     - core
     - tx
     - dual-clock EBR. A slot is written before its commit and read only
       after the written count has crossed, and it is rewritten only after
       the sent count has come back. Descriptor bit 30 travels in the slot,
       so the ring choice after a record frame needs no crossing of its own.
   * - MAC_LOCAL, MAC_HOST, IP_LOCAL, IP_HOST, UDP_PORTS
     - core
     - tx
     - ``pg_sync_agreed``, then held from the cycle after a slot take until
       the next take
   * - ``tx_rst_n``
     - tx
     - core
     - ``pg_reset_sync``, asynchronous assertion

On the four seeds of run 8 in runs/ooc_packer.md the longest routed
crossing path is 0.95 ns for a written count and 0.94 ns for a sent count.

Ports
-----

.. list-table:: ``pg_packer``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Domain
     - Content
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core
     -
   * - ``tx_clk``, ``tx_rst_n``
     - in
     - 1
     - tx
     -
   * - ``point_valid``, ``point_ready``
     - in, out
     - 8, 8
     - core
     - one per lane
   * - ``point``
     - in
     - 8 x ``point_t``
     - core
     - lane L in element L
   * - ``point_record``
     - in
     - 8
     - core
     - one per lane, the item on ``point`` is a count record (taken with
       ``point``)
   * - ``head_stale``
     - in
     - 4
     - core
     - stale-head mask, taken when a datagram closes
   * - ``resp_valid``, ``resp_ready``, ``resp_data``, ``resp_last``
     - in, out, in, in
     - 1, 1, 32, 1
     - core
     - response payload words
   * - ``resp_raw``, ``resp_mac``, ``resp_ip``, ``resp_src_port``, ``resp_dst_port``
     - in
     - 1, 48, 32, 16, 16
     - core
     - taken with the first word
   * - ``resp_busy``
     - out
     - 1
     - core
     - a response is being taken or is not yet committed
   * - ``flush_us``
     - in
     - 16
     - core
     - FLUSH_US
   * - ``mac_local``, ``mac_host``, ``ip_local``, ``ip_host``, ``udp_ports``
     - in
     - 48, 48, 32, 32, 32
     - core
     - registers, written at any time
   * - ``datagrams_sent``, ``points_sent``, ``datagrams_flushed``, ``records_sent``
     - out
     - 32 each
     - core
     - counters 0x0600 to 0x0603
   * - ``slot_available``, ``slot_take``, ``slot_done``
     - out, in, in
     - 2 each
     - tx
     - bit 0 point ring, bit 1 response ring
   * - ``buf_rd_en``, ``buf_rd_ring``, ``buf_rd_word``
     - in
     - 1, 1, 9
     - tx
     - read of the last taken slot of a ring
   * - ``buf_rd_data``
     - out
     - 32
     - tx
     - two cycles after ``buf_rd_en``
   * - ``tx_mac_local``, ``tx_mac_host``, ``tx_ip_local``, ``tx_ip_host``, ``tx_udp_ports``
     - out
     - 48, 48, 32, 32, 32
     - tx
     - register fields, changed only in the cycle after a slot take

.. list-table:: ``pg_udp_tx`` (tx domain)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Content
   * - ``tx_clk``, ``tx_rst_n``
     - in
     - 1
     -
   * - ``slot_available``, ``slot_take``, ``slot_done``, ``buf_rd_en``, ``buf_rd_ring``, ``buf_rd_word``, ``buf_rd_data``
     - in, out, out, out, out, out, in
     - 2, 2, 2, 1, 1, 9, 32
     - to and from ``pg_packer``
   * - ``mac_local``, ``mac_host``, ``ip_local``, ``ip_host``, ``udp_ports``
     - in
     - 48, 48, 32, 32, 32
     - the ``tx_`` register outputs of ``pg_packer``
   * - ``frame_valid``, ``frame_start``
     - out, in
     - 1, 1
     - a frame is ready, and the MAC starts it
   * - ``byte_data``, ``byte_last``, ``byte_ready``
     - out, out, in
     - 8, 1, 1
     - frame bytes from the destination MAC on, taken one a cycle
   * - ``frame_done``
     - in
     - 1
     - the last FCS byte is on ``gmii_txd``

.. list-table:: ``pg_mac_tx`` (tx domain)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Content
   * - ``tx_clk``, ``tx_rst_n``
     - in
     - 1
     -
   * - ``tx_hold``
     - in
     - 1
     - start no new frame (0 when left unconnected). ``pg_gate`` takes it
       from the reset sequencer.
   * - ``tx_active``
     - out
     - 1
     - a frame is in the MAC or its output register
   * - ``frame_valid``, ``frame_start``, ``byte_data``, ``byte_last``, ``byte_ready``, ``frame_done``
     - as on ``pg_udp_tx``
     -
     -
   * - ``gmii_txd``, ``gmii_tx_en``, ``gmii_tx_er``
     - out
     - 8, 1, 1
     - registered SDR byte stream, split to DDR in ``fpga/io``

Verification
------------

The unit testbench (``tests/unit/packer/tb_packer.sv``) drives the eight
lanes and the response port and checks every frame against its own contents:
preamble, FCS, minimum length, padding, gap, IPv4 header and checksum,
identification, UDP length and checksum, sequence, count, stale mask, and
every point exactly once in its lane's order. It also checks the flush age
of every partly filled datagram, the latency of every point, the counters,
and that no port takes a transfer in reset. In every tx cycle it checks the
word fetch strobe against the byte position and the MAC's steps for a
one-hot state. Resets are aimed at a frame on the wire, a response in
mid-transfer and a datagram between close and commit, and every port offers
a transfer during the reset, so one waits in the first cycle after it. A
point lost at a reset must have been accepted within FLUSH_US + 150 us
before it, and a lost response must have been cut by a tx reset or by a core
reset before its commit.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make lint-packer``
     - ``verilator --lint-only -Wall`` on each of the three modules
   * - ``make unit-packer``
     - the scenarios basic, rate, burst, slow, immediate, core_reset,
       tx_reset and both
   * - ``make plant-packer``
     - four faults planted in the testbench's copy of the wire (a flipped
       byte, two points of one lane swapped, one point offered twice, a
       dropped frame), each of which must fail the run
   * - ``make coverage-packer``
     - every scenario with line coverage, failing on any line of
       ``rtl/packer`` never run
   * - ``make ooc-packer``
     - the three modules timed together, core at 67 MHz and tx at 167 MHz

The figures from these runs, with the commit that made them, are in
runs/ooc_packer.md (run 8). Line coverage is a weak measure here, because
any one scenario runs every line, the MAC's steps are written as equations
of one line each, and Verilator counts no lines in the buffer RAM.
