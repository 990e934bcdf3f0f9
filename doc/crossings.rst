Clock crossings
===============

Every signal that leaves one clock domain for another goes through one of
three structures: a FIFO with Gray-coded pointers (``pg_async_fifo``), a
buffer ring whose slot count crosses in Gray code (``pg_packer_ring``), or a
two-flop synchronizer (``pg_sync``) on a toggle, a level or a quasi-static
field. Resets cross through ``pg_reset_sync``. No crossing relies on two PLL
outputs being in phase.

Crossing list
-------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Kind
     - Count
   * - Head word FIFO (98 bits, 512 words)
     - head h, core
     - Gray-pointer FIFO
     - 4
   * - Clock-alive toggle
     - head h, core
     - two-flop on a toggle
     - 4
   * - Error window flag
     - head h, core
     - two-flop on a level
     - 4
   * - Head counter request (2-bit tag, 3-bit select)
     - core, head h
     - two-flop on a Gray-coded tag, the select changed a core cycle before
       the tag
     - 4
   * - Head counter answer (2-bit tag, 32-bit value, 3-bit counter number)
     - head h, core
     - two-flop on the returned tag, the value and counter number held from
       the tag's change until the next request and sampled after the tag has
       crossed
     - 4
   * - Head error steps (5 x 2 bits)
     - head h, core
     - two-flop on two-bit Gray counts
     - 4
   * - Head loss count (2 bits)
     - core, head h
     - two-flop on a Gray-coded count of ``head_lost`` changes
     - 4
   * - Bridge ready
     - core, head h
     - two-flop on a level
     - 4
   * - Bins per rotation and loss limit
     - core, head h
     - two-flop, then taken only when two successive samples agree
       (``pg_sync_agreed``)
     - 4
   * - History request queue (167 bits, 16 entries): request, hazard mark
       and lane of the one request stream
     - core, sram
     - Gray-pointer FIFO
     - 1
   * - History read-data queue (147 bits, 16 entries): gathered pixel and
       lane
     - sram, core
     - Gray-pointer FIFO
     - 1
   * - History clear done
     - sram, core
     - two-flop on a level
     - 1
   * - Point datagram ring
     - core, tx
     - buffer ring, Gray-coded slot counts both ways
     - 1
   * - Response datagram ring (tied off until the command path lands)
     - core, tx
     - buffer ring, Gray-coded slot counts both ways
     - 1
   * - Command ring (2,048 x 32 bits, 4 slots)
     - rx, core
     - buffer ring, Gray-coded slot counts both ways
     - 1
   * - Command ring readiness (rx side out of reset, core side free of a
       held slot)
     - rx, core and core, rx
     - two-flop on a level
     - 2
   * - Receive counter request (2-bit tag, 3-bit select)
     - core, rx
     - two-flop on a Gray-coded tag, the select changed a core cycle before
       the tag
     - 1
   * - Receive counter answer (2-bit tag, 32-bit value, 3-bit counter number)
     - rx, core
     - two-flop on the returned tag, the value and counter number held from
       the tag's change until the next request and sampled after the tag has
       crossed
     - 1
   * - Local MAC, IPv4 address and command port (96 bits)
     - core, rx
     - two-flop, then taken only when two successive samples agree
       (``pg_sync_agreed``, one per register)
     - 1
   * - Addresses and ports for the frame headers (192 bits)
     - core, tx
     - two-flop, then taken only when two successive samples agree
       (``pg_sync_agreed``, one per register), and held from one slot
       take to the next
     - 1
   * - MAC hold before a commanded tx reset (``tx_hold``)
     - core, tx
     - two-flop on a level
     - 1
   * - MAC active (``tx_active``)
     - tx, core
     - two-flop on a level, registered on ``tx_clk`` first
     - 1
   * - Domain resets
     - core, every domain
     - asynchronous assertion, release through ``pg_reset_sync``
     - 8
   * - tx and rx resets for the command decoder
     - tx, core and rx, core
     - asynchronous assertion, release through ``pg_reset_sync``
     - 2
   * - SRAM event FIFO to trace capture (24 bits, 16 words)
     - sram, core
     - Gray-pointer FIFO, LUT RAM
     - 1
   * - Handshake resets of the queues and rings
     - each side, the other side
     - asynchronous assertion, release through ``pg_reset_sync``
     - 10 (4 head word FIFOs, 2 history queues, 2 datagram rings, the command
       ring, the SRAM event FIFO)

Bound
-----

The routed delay of every path from one domain to another must not exceed
the period of the faster of the two clocks. This keeps the skew between the
bits of a Gray-coded pointer or count below one receiving period, so at most
one bit is in flight when the far side samples, and it bounds the latency of
every synchronizer. Quasi-static fields and reset releases only need the
looser bound of their settling time, but they are held to the same figure.
The head and receive counter requests and answers carry bundled data. The select settles
within the bound, shorter than the core cycle between its change and the
tag's, and the held value and counter number settle within the bound,
shorter than the two core cycles that the returned tag spends in its
synchronizer. The counter number is set when the far side takes the
request, before the value, so it is settled as well. The register block
reads neither while the tag has not crossed. A reset of the far side sets
the counter number to 7, which no request asks for, and does not touch the
value, so a reset that asserts as the register block samples can make it
drop the answer but never take a cleared value. A read that is given up
returns the counter's last answer from the core's own block RAM instead of
the value bus, because a far clock that restarts in that cycle could
change the bus as it is sampled.

The loss limit can be written while a head runs, and a head receiver can
still check its words against BINS while the core holds it lost (after it
has rejoined but before the core takes the rejoin word, and for the few head
cycles in which a loss reaches it). A two-flop synchronizer alone would then
hand on a value with some bits old and some new. A limit written from 1 to 2
can read as 0 for a head cycle, which raises the error window flag of a head
with one bad word and flags a healthy head lost. Both fields therefore pass
``pg_sync_agreed``, which takes the synchronized value only when two
successive head samples agree. With every path held to 13.33 ns, one head
period, the bits of one write reach the first flops within one head period,
so at most one head edge takes a mix, and a flop that goes metastable there
is resolved by the second flop. The register bus takes a write at most once
in three core cycles (60 ns, 4.5 head periods). A core reset returns both
fields to their reset values, and the bus then takes no write for at least
as long. The samples on either side of a mixed one therefore hold settled
values, and the mixed sample never agrees with either. A write is in force
at the error window flag at most 80 ns (6 head cycles) after the core edge
that writes it, half a word time.

The host can also write the local MAC, IPv4 address and command port while
commands arrive, and the header addresses and ports while datagrams are
sent. Both pass ``pg_sync_agreed`` for the same reason, with one cell per
register, because a write changes one register and a compare of 32 bits or
fewer keeps rx and tx above 167 MHz. The argument is the same at 125 MHz.
Every path of the rx and core pair and of the core and tx pair is held to
8.00 ns, one rx or tx period, so at most one rx or tx edge takes a mix of
one write. The register bus takes a write at most once in three core cycles
(60 ns, 7.5 periods), so the mixed sample never agrees with its neighbors.
A write reaches the receive filter's compare at most 48 ns (6 rx cycles)
after the core edge that writes it, and a frame is judged against the old
or the new value as a whole. On the tx side the agreed value is held in
``pg_packer`` from the cycle after each slot take until the next one,
because ``pg_udp_tx`` reads the local addresses at several points of a
frame. A write is in the header of every datagram or response whose slot tx
takes more than 48 ns (6 tx cycles) after the core edge that writes it.

``scripts/crossing_check.py`` judges crossings by the pair of clock domains
in the routed report, not by cell names. The agreement register lies
wholly in the destination domain, so it adds no pair and the paths into the
synchronizer's first flops are bounded as before.

.. list-table:: Bound per pair of domains
   :header-rows: 1

   * - Pair
     - Bound
   * - head h and core
     - 13.33 ns
   * - core and sram
     - 7.50 ns
   * - core and tx
     - 8.00 ns
   * - rx and core
     - 8.00 ns

``scripts/crossing_check.py`` reads the nextpnr report of a routed image. It
fails if a pair in this table is missing from the report, if the report has
a cross-domain pair that this table does not list, or if the worst path of a
pair exceeds its bound. nextpnr reports the worst path of each pair of
domains, so this bounds every path of the pair.

Gray-pointer FIFO
-----------------

``pg_async_fifo`` holds up to 2^\ ``DEPTH_LOG2`` words between a write
clock and a read clock. Each side keeps a binary pointer and its Gray code,
and the Gray pointer crosses to the other side through a two-flop
``pg_sync``. Below 64 words the storage is LUT RAM with an asynchronous read,
and from 64 words up it is block RAM with a registered read.

.. list-table:: Parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``WIDTH``
     - 8
     - word width in bits
   * - ``DEPTH_LOG2``
     - 4
     - log2 of the depth. Block storage from 6 up.
   * - ``REGISTERED_READ``
     - 0
     - 1 reads LUT storage through registered address copies (see below).
       Elaboration stops with an error if it is set with ``DEPTH_LOG2`` of 6
       or more.
   * - ``READ_GROUP_WIDTH``
     - 4
     - bits per column group in the registered read, the last group taking
       what is left. Used only when ``REGISTERED_READ`` is 1.
   * - ``OUTPUT_REGISTER``
     - 0
     - 1 moves the block storage's oldest word from the block RAM's output
       into a register of flops before ``rd_data`` (see below).
       Elaboration stops with an error if it is set with ``DEPTH_LOG2``
       below 6.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Domain
     - Content
   * - ``wr_clk``, ``wr_rst_n``
     - in
     - write
     - write clock and its reset, asserted low
   * - ``wr_valid``, ``wr_ready``, ``wr_data[WIDTH-1:0]``
     - in, out, in
     - write
     - a word is written at each edge with ``wr_valid`` and ``wr_ready`` high
   * - ``wr_count[DEPTH_LOG2:0]``
     - out
     - write
     - words written less the words read, as the write side has seen them
   * - ``rd_clk``, ``rd_rst_n``
     - in
     - read
     - read clock and its reset, asserted low
   * - ``rd_valid``, ``rd_ready``, ``rd_data[WIDTH-1:0]``
     - out, in, out
     - read
     - a word is read at each edge with ``rd_valid`` and ``rd_ready`` high

Write side
~~~~~~~~~~

``wr_ready`` is a register. It is high only while the FIFO has room for one
more word after the write of the current cycle, judged against the read
pointer as it arrives through its synchronizer, so after a read frees a slot
it can stay low for a few write cycles, but it is never high while the FIFO
holds 2^\ ``DEPTH_LOG2`` words. ``wr_count`` is never below the number of
words held and never above the depth. A read reaches it through the same
synchronizer.

Read side
~~~~~~~~~

By default the read side is first-word fall-through. ``rd_valid`` is high
whenever the FIFO holds a word whose write pointer has crossed, and
``rd_data`` then shows the oldest word. After a read the next word, if there
is one, is shown in the following cycle, so you can read at every edge. A
word written at a write edge is normally seen in ``rd_valid`` after the
second or third read edge that follows it. ``rd_valid`` and ``rd_data`` never
depend on ``rd_ready`` in the same cycle.

Block storage keeps the oldest word in an output register, fetched ahead of
the reader, and releases its slot at the fetch. ``rd_valid`` is high while
that register holds a word, and ``rd_data`` is the register. That register
is the block RAM's own read register, whose output comes late in the cycle
(4.3 ns on the LFE5U-85F in nextpnr's timing). With ``OUTPUT_REGISTER`` set,
the word moves from there into a register of flops a read cycle later, and
``rd_valid`` and ``rd_data`` come from that register. The next word is
fetched while the flops hold a word, so you can still read at every edge,
and a word is seen one read edge later than without it. The bridge's head
word FIFOs use it.

Registered read
~~~~~~~~~~~~~~~

With ``REGISTERED_READ`` set, the LUT storage is split into column groups of
``READ_GROUP_WIDTH`` bits, each with its own memory and its own copy of the
read address. Every copy is a register without reset, loaded at every read
edge from the read pointer, so it holds the pointer one cycle late. The only
wires from the read pointer then end at flops, and each copy can be placed
beside its own cells. For 167 bits in groups of 8, as in the request queue
of the SRAM wrapper, synthesis gives 42 LUT RAM cells (``DPR16X4``) as
without the copies, and 84 flops more.

The ports behave as in the default read, with one difference. ``rd_valid``
is low in the cycle after every read, whatever the FIFO holds, because the
copies still address the word just read. This is the bubble, and it limits
the read side to one word in every two read cycles. With ``rd_ready`` held
high and words waiting, ``rd_valid`` is high in every second cycle. A read
side that has not read at the previous edge sees a new word exactly as
early as in the default read, so the latency from the write edge is
unchanged. ``rd_data`` is the oldest word whenever ``rd_valid`` is high. In
the bubble it still shows the word just read, and at other times when
``rd_valid`` is low it is undefined, so you must not sample it then.

A slot is released to the write side one read edge after its read, when
the copies have moved off it, so no write can reach the word shown in the
bubble, whatever the ratio of the two clocks. ``wr_ready`` and ``wr_count``
are therefore those of a default read that reads every word one read cycle
later, and the write side sees a freed slot one read period later than in
the default read. This costs one register of ``DEPTH_LOG2`` + 1 bits in the
read domain. Released at the read edge instead, the slot could be written
again inside the bubble whenever three write periods are shorter than one
read period (two edges of the pointer synchronizer and one of the registered
``wr_ready``).

Reset
~~~~~

Either reset clears both sides. Both resets are combined and asserted
asynchronously into a ``pg_reset_sync`` on each side, so the pointers of
both sides are cleared together and the words held are lost. After the
release each side waits until it has seen the other side out of reset
through a two-flop synchronizer, and ``wr_ready`` and ``rd_valid`` stay low
until then. A write or a read can take place in the first cycle in which
``wr_ready`` or ``rd_valid`` is high. In the registered read, ``rd_valid`` is
also held low for the first read cycle after the read side's release, so
the copies have taken the cleared pointer before a word is shown. The
copies themselves take no reset.
