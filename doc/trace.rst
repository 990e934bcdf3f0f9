Trace capture
=============

Trace capture (``pg_trace``) records what happens to returns as they pass
the gate, so that you can follow one pixel, one lane or one head from the
link to the wire. It runs in the core domain and watches the lanes'
verdicts, the distributor's tokens, the head links and the packer there,
and the SRAM wrapper's events come over through an event FIFO. It filters
the events and writes the ones that pass into a buffer of 4,096 entries,
each stamped with the core cycle count. A trigger on an event or on a
register write freezes the buffer around the moment you are interested in,
and you read it out with TRACE_READ commands.

The gate never waits for trace capture. No source port has a ready signal,
and an event that finds no room is lost, counted and marked on the next
entry of its source, so you can always see where a capture is incomplete.

Operation
---------

A capture goes through four states, shown in TRACE_STATUS.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - What the unit does
   * - idle
     - 0
     - records nothing. This is the state after a core reset
   * - armed
     - 1
     - writes every event that passes the filters into the buffer as a
       ring, overwriting the oldest entry once 4,096 are written, and
       checks each entry against the trigger
   * - triggered
     - 2
     - writes TRACE_POST more entries after the trigger entry
   * - done
     - 3
     - records nothing. The buffer holds the capture and can be read

You set the filters, the trigger and the two depths, then write 1 to bit 0
of TRACE_CONTROL to arm. Arming discards the previous capture, clears
TRACE_LOST and TRACE_WRITTEN and steps the capture number. The capture ends
by itself TRACE_POST entries after the trigger entry, or when you write 1 to
bit 1 of TRACE_CONTROL (stop). You then read TRACE_STATUS and
TRACE_ENTRIES, and read the entries with TRACE_READ.

A typical session to follow one pixel through the gate:

1. Write its head, channel and bin into both TRACE_PIXEL_FIRST and
   TRACE_PIXEL_LAST, and leave TRACE_CLASSES and TRACE_SELECT at their reset
   values.
2. Write TRACE_PRE and TRACE_POST, and arm.
3. Trigger with a write of 1 to bit 2 of TRACE_CONTROL, or let an event
   match trigger it, for example a schedule reject of that pixel.
4. Poll TRACE_STATUS until the state is done, then read the entries.

One pixel gives about 11 entries per rotation (its SHOT token, up to four
RETURN tokens and four verdicts, one SRAM read and one write), so the
buffer covers about 370 rotations, 37 s at 10 rotations a second.

Events and their sources
------------------------

Each event belongs to one of eight types, which are also the classes of the
class filter. The source column names the signal that each event comes
from. The ports marked new are the ones listed under Ports that source
units add.

.. list-table::
   :header-rows: 1

   * - Type
     - Class
     - Event
     - Source signal
   * - 1
     - verdict, accepted
     - a lane accepted a return (its point was sent, or dropped by the
       two-point limit)
     - ``trace_valid``, ``trace_verdict`` of ``pg_lane`` (new)
   * - 2
     - verdict, rejected
     - a lane rejected a return, with the check that rejected it, or
       dropped it with its visit
     - the same
   * - 3
     - token
     - the distributor handed a token to a lane, or broadcast a SHOT that
       its lane refused
     - ``obs_token_valid``, ``obs_token`` of ``pg_bridge``
   * - 4
     - head link
     - a head was flagged lost or rejoined, or its receiver counted a CRC,
       framing or sequence error, an orphan RETURN or a repaired ROTATION
     - ``head_lost`` of ``pg_bridge``, and the synchronized error steps of
       counters 1 to 5 (``head_counters_sync`` of ``pg_bridge``)
   * - 5
     - SRAM access
     - the SRAM wrapper loaded a pixel read or write of a lane into its
       controller
     - ``trace_valid``, ``trace_event`` of ``pg_sram_wrapper`` (new, SRAM
       domain), through the event FIFO
   * - 6
     - control
     - the history clear started or ended, or a DOMAIN_RESET write
       requested domain resets
     - the clear events as for type 5, the reset requests from
       ``domain_reset_req`` of ``pg_regs``
   * - 7
     - datagram
     - tx released a point datagram after its last FCS byte
     - ``datagrams_sent``, ``points_sent``, ``datagrams_flushed`` and
       ``records_sent`` of ``pg_packer``
   * - 8
     - mark
     - a trigger write to TRACE_CONTROL
     - the unit's own register

Head link events come from signals that already cross into the core. A
loss is a rising edge of ``head_lost`` and a rejoin a falling edge. An error
event is a step of one of the head receiver's two-bit Gray counts of its
error counters (``error_steps``) as it arrives through its synchronizer.
Every step of a Gray count changes exactly one bit, so the unit watches
bit 0 and the parity of bits 31 to 1 of each count, and a change of either
is one step. The receiver publishes at most
one step per head cycle, so at most two steps fall between two core samples,
and they change one term each. Each head event carries the number of steps
it stands for (1 to 7), and the events of one kind therefore add up to the
counter's change exactly, unless a step is lost or the receiver's framing
backlog saturates (see the head receiver page).

Datagram events are found the same way, from a change of bit 0 of
``datagrams_sent``. All four packer counters step in the same cycle, so the
point count is the change of the low 7 bits of ``points_sent``, the
datagram was closed by the flush timer when bit 0 of ``datagrams_flushed``
changed too, and it ended with a count record when bit 0 of
``records_sent`` changed. The point count leaves the record out, so a
datagram that holds only a record has a count of 0.

Stamps
------

The unit keeps its own 32-bit count of core cycles. It is cleared by the
core reset and released in the same cycle as the distributor's stamp
counter, because both take the core reset through their own
``pg_reset_buffer``, so the two counts are equal in every cycle. An entry's
stamp is therefore in the same time base as the arrival stamp of every
token and point.

.. list-table:: Stamp of an entry
   :header-rows: 1

   * - Type
     - Stamp
   * - 3 (token)
     - the token's own arrival stamp (``obs_token`` bits 127 to 96), six
       cycles before the token is at the port
   * - 5, and 6 from the SRAM wrapper
     - the core cycle in which the event leaves the event FIFO, a few core
       cycles after the SRAM wrapper's pulse
   * - 4 (head link)
     - the core cycle in which the event is picked into its slot, three cycles
       after the change is at the port unless other head events wait before
       it, and two cycles or more after a later step that joined its count
   * - all others
     - the core cycle in which the event is at the port (for the mark, the
       cycle after the bus accepts the trigger write)

Entries are in the order in which the unit writes them. Because of the
token and SRAM delays, stamps of different types can be out of order by up
to about 16 cycles, and you must sort by stamp if you need the exact order.
Entries of one source are in the order of that source.

Filters
-------

An event is recorded only if it passes every filter that applies to it. The
mark of a trigger write passes every filter.

.. list-table::
   :header-rows: 1

   * - Type
     - Class bit
     - Head mask
     - Lane mask
     - Pixel range
   * - 1, 2 (verdict)
     - yes
     - head of the lane
     - lane
     - head, channel, bin
   * - 3 (SHOT, RETURN token)
     - yes
     - head
     - lane 2 x head + channel bit 4
     - head, channel, bin
   * - 3 (ROTATION, LOST token)
     - yes
     - head
     -
     -
   * - 4 (head link)
     - yes
     - head
     -
     -
   * - 5 (SRAM access)
     - yes
     - lane / 2
     - lane
     - pixel index
   * - 6, 7
     - yes
     -
     -
     -
   * - 8 (mark)
     -
     -
     -
     -

TRACE_CLASSES holds one enable bit per type (bit t for type t). TRACE_SELECT
holds the lane mask in bits 7 to 0 and the head mask in bits 11 to 8. The
pixel range runs from TRACE_PIXEL_FIRST to TRACE_PIXEL_LAST, both included,
each given as head (bits 17 and 16), channel (bits 15 to 11) and bin (bits
10 to 0). Because a bin is below 1,800 and the pixel stride is 1,800, this
order is the order of the pixel index, so a verdict or token passes when
``{head, channel, bin}`` lies in the range, and an SRAM access passes when
its pixel index lies between the indices of the two bounds. The unit
converts a bound into its index when the bound is written. A bound written
at edge W applies to verdicts and tokens from the cycle after W, and its
index applies to SRAM events one cycle later, from the second cycle after
W. These are the cycles in which the filters decide, a cycle after the
event is at the unit's input (see Capture path), so a token at the input in
the cycle that ends at W, and an SRAM event that leaves the event FIFO in
the cycle after W, already see the new bound. A range
with FIRST above LAST passes no event with a pixel.

An event is considered only if the capture is armed or triggered in the
cycle in which it is at the unit's port (for an SRAM event, the cycle in
which it leaves the event FIFO). Arming at the edge that accepts the write
therefore takes events from the next cycle on. Filters may be written while
a capture runs. A change applies to events at the ports from the cycle after
the one in which the write is accepted, and an event in that cycle itself
can see either setting.

Trigger
-------

The trigger fires on the first entry written in the armed state that
matches or is the mark of a trigger write. That entry is the trigger entry,
and its trigger bit is set. No later entry of the capture triggers.

An entry matches when TRACE_TRIGGER bit 0 is set and every bit that is set
in the mask equals the match value, over entry bits 63 to 0:

.. code-block:: text

   ((entry[63:0] ^ {TRACE_MATCH_HI, TRACE_MATCH_LO}) & {TRACE_MASK_HI, TRACE_MASK_LO} & ~(3 << 58)) == 0

The two mark bits (59 and 58) never take part. The stamp is not compared.
The trigger sees only entries that are written, so the event that you
trigger on must pass the filters. For example, to trigger on a neighbor
reject of channel 7 of head 1, you set the mask to the type field and the
cause field and the head and channel of the payload, and the match value to
type 2, cause 5, head 1 and channel 7.

A trigger write in the armed state makes a mark entry, which the unit
writes with the other entries and which triggers the capture. A trigger
write in any other state does nothing and writes no mark.

Depths
------

TRACE_PRE and TRACE_POST (0 to 4,095 each) are taken when the trigger entry
is written. A write of either applies to a trigger entry written from the
cycle after the write is accepted, and both depths change together. After
the trigger entry the unit writes TRACE_POST more entries and then stops.
It keeps

.. code-block:: text

   pre  = min(TRACE_PRE, entries written before the trigger entry since the arm, 4095 - TRACE_POST)
   kept = pre + 1 + entries written after the trigger entry

so a capture never overwrites an entry that it keeps. With TRACE_PRE at
2,048 and TRACE_POST at 2,047 (the reset values) the capture uses the whole
buffer.

Arming while a capture runs discards it and starts a new one. A stop while
the capture is idle or done does nothing. A stop ends a running capture at
the edge that accepts the write. An event still waiting in a slot is then
discarded, not counted as lost, so the events at the ports in the last 16
cycles before a stop may be missing, and head link events that wait behind
others can be older. A stop before any trigger keeps the last
min(written, 4,096) entries and sets TRACE_TRIGGER_INDEX to 0xFFFFFFFF.

Entries are numbered from 0, the oldest kept entry. The trigger entry is
number ``pre`` (TRACE_TRIGGER_INDEX).

Entry format
------------

An entry is 96 bits, read out as three 32-bit words. Word 0 is bits 95 to
64, word 1 bits 63 to 32 and word 2 bits 31 to 0. An entry number at or
beyond TRACE_ENTRIES reads as zero, which is type 0.

.. list-table:: Entry
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 95:64
     - stamp
     - core cycle count (see Stamps)
   * - 63:60
     - type
     - 1 to 8, as in the event table
   * - 59
     - loss
     - at least one event of this entry's source passed the filters and was
       lost since that source's previous entry
   * - 58
     - trigger
     - this is the trigger entry
   * - 57:0
     - payload
     - by type, below. Bits not listed are zero

The sources for the loss bit are the eight lanes, the tokens, the head
links, the SRAM event FIFO, the reset requests, the datagrams and the
marks, each with its own slot.

.. list-table:: Verdict payload (types 1 and 2)
   :header-rows: 1

   * - Bits
     - Field
   * - 57:56
     - head
   * - 55:51
     - channel
   * - 50:40
     - bin
   * - 39:38
     - return index
   * - 37:35
     - cause, below
   * - 34:30
     - vote score, for causes 0 to 2, otherwise zero
   * - 29:28
     - explaining head, for causes 5 and 6, otherwise zero
   * - 27:23
     - explaining channel, for causes 5 and 6, otherwise zero
   * - 22:0
     - bits 22 to 0 of the RETURN token's arrival stamp

Bits 57 to 40 are ``{head, channel, bin}``, the pixel range order. The
arrival stamp bits let you match a verdict with its RETURN token entry and
with its point, since 2^23 core cycles (168 ms) is longer than a rotation.

.. list-table:: Verdict causes
   :header-rows: 1

   * - Cause
     - Type
     - Meaning
     - Lane counter
   * - 0
     - 1
     - accepted, point sent
     - 8
   * - 1
     - 1
     - accepted, point dropped by the two-point limit
     - 9
   * - 2
     - 2
     - passed both checks, vote score below the threshold
     - 7
   * - 3
     - 2
     - code mismatch
     - 3
   * - 4
     - 2
     - window overflow
     - 6
   * - 5
     - 2
     - explained by a neighbor channel of the same head
     - 4
   * - 6
     - 2
     - explained by another head
     - 5
   * - 7
     - 2
     - visit dropped because the history port was not ready
     - 11 (per visit)

For cause 5 the explaining head and channel are those of a neighbor shot
(channel c - 1 or c + 1) whose code matches, and for cause 6 those of
another head's shot in the window whose code matches. For cause 6 the lane
reports the lowest-numbered other head whose shot matches, which it takes
from its mask of explaining heads. Which of that head's matching shots gives
the channel is not specified, so a check may only require that the reported
shot is one that explains the return.

.. list-table:: Token payload (type 3)
   :header-rows: 1

   * - Bits
     - Field
   * - 57:56
     - kind: 0 ROTATION, 1 SHOT, 2 RETURN, 3 LOST
   * - 55:54
     - head
   * - 53
     - rejoin flag
   * - 52
     - repaired flag
   * - 51
     - refused (a SHOT that its lane refused for a full queue)
   * - 50:27
     - ROTATION: rotation number
   * - 50:46, 45:35, 34:32, 31:0
     - SHOT: channel, bin, return count, shot number
   * - 50:46, 45:35, 34:33, 32:17, 16:9
     - RETURN: channel, bin, return index, range, intensity

A LOST token has no fields beyond bit 51.

.. list-table:: Head link payload (type 4)
   :header-rows: 1

   * - Bits
     - Field
   * - 57:56
     - head
   * - 55:53
     - kind: 0 loss, 1 rejoin, 2 CRC error, 3 framing error, 4 sequence
       error, 5 orphan RETURN, 6 repaired ROTATION
   * - 52:50
     - number of steps that the entry stands for, 1 to 7

.. list-table:: SRAM access payload (type 5)
   :header-rows: 1

   * - Bits
     - Field
   * - 57:55
     - lane
   * - 54
     - 1 for a write, 0 for a read
   * - 53:36
     - pixel index

.. list-table:: Control payload (type 6)
   :header-rows: 1

   * - Bits
     - Field
   * - 57:56
     - kind: 0 history clear started, 1 history clear done, 2 domain reset
       request
   * - 55:48
     - requested domains, as the DOMAIN_RESET mask (kind 2 only)

.. list-table:: Datagram payload (type 7)
   :header-rows: 1

   * - Bits
     - Field
   * - 57
     - closed by the flush timer
   * - 56:50
     - point count, 0 to 122, without the count record
   * - 49
     - the last item is a count record
   * - 31:0
     - ``datagrams_sent`` after this datagram

The mark (type 8) has no payload.

Capture path
------------

Each source has one slot, a register that holds one filtered event with its
stamp. There are 14 slots: the eight lanes, the tokens, the head links, the
SRAM event FIFO, the reset requests, the datagrams and the marks. Every
source is registered once at the unit's input, because the lanes and the
distributor are spread across the device, and the filters then decide on
the registered event. An event that passes while its slot is still full,
and is not being emptied in that cycle, is lost. The unit counts it in
TRACE_LOST and sets the loss bit of the next entry that its source writes.

A merge takes one full slot a cycle, in round robin, into an entry register,
and the entry is written into the buffer in the next cycle, when the trigger
is checked. A slot that waits is therefore emptied within 14 cycles, and an
event alone in the slots is written three cycles after it is at its port
(for a mark, three cycles after its stamp).

Note that a source with an event at its port in every cycle keeps its slot
full, and each cycle in which the merge takes another slot then costs that
source one event. The mark of a trigger write during a burst of tokens is
the usual case. The mark reaches its slot in the same cycle as a token that
was at the port in the cycle of the write, and after a token the round
robin takes the mark first, so a token at the port in the cycle after the
write is lost and marked on the next token entry. A capture of tokens alone
therefore loses at most one token to each trigger write, and none to a
trigger by a match.

The token slot holds the token's own 32-bit stamp. Every other slot holds
only the low 5 bits of its stamp, and the write rebuilds the upper bits from
the unit's count, one lower when the low bits are above the count's. This
is exact because such an entry is written at most 16 cycles after its stamp.

The head link slot is fed from a pending count per head and kind (28 in
all, 3 bits each). A detected step adds to its count, and when the slot is
empty the counts are taken in round robin, each as one event with the count
as its number. The counts are ordered by head and then by kind, and the
choice is the next waiting kind of the last head taken, else the first
waiting kind of the next head with a waiting count. The choice is made a
cycle ahead, so a take is followed by one cycle without a take. A step
detected while its count is the one chosen joins it and is taken in the
next cycle, two cycles after it was at the port. A step that
would take a count past 7 is lost, counted in TRACE_LOST and marked on the
next head link entry.

Rates
-----

The buffer takes one entry per core cycle, 50 M entries a second. At the
specification's rates the sources make about 25.4 M events a second: 11.5 M
tokens, 9.2 M verdicts, 4.6 M SRAM accesses and 37,770 datagrams. With every
class enabled the buffer fills in about 160 us, and in a half-bin burst the
lanes and the tokens together can exceed one event a cycle, so some events
are lost and marked. With a filter on one pixel, one lane or one class the
load is far below the merge's rate.

A lane can decide a return in every cycle, and the merge reaches each slot
within 14 cycles, so while every slot is busy a lane that decides more than
one return in 14 cycles loses verdicts.

SRAM event FIFO
---------------

SRAM events cross from the SRAM domain in a ``pg_async_fifo`` of 16 words
of 24 bits (the 23-bit event and a loss flag) in LUT RAM. The SRAM wrapper
makes at most one event every four SRAM cycles (30 ns), because it loads at
most one pixel every four cycles and the clear events are 7.86 ms apart.
The core side reads a word in every cycle in which the FIFO shows one
(20 ns), filters it and drops it into the SRAM slot or counts it as lost, so
the FIFO holds at most the words written during one pointer crossing and
never fills in operation.

The SRAM side has one hold register in front of the FIFO. It keeps an event
while the FIFO is not ready, which happens only while either side is in
reset or completing its reset handshake. The clear start after an SRAM reset
comes in the first cycles after the release, while the handshake may still
run, and the hold register keeps it. An event that comes while the hold
register is full is lost, and the next word written carries the loss flag.
The core side counts a flagged word as one lost event and sets the loss bit
of the SRAM source, so in that case TRACE_LOST can be below the true count.
This case needs two SRAM events within a reset handshake and does not occur
in operation.

The FIFO is the crossing "SRAM event FIFO to trace capture" of the clock
crossings page. Its pointers cross in Gray code through two-flop
synchronizers and are held to the core and SRAM bound of 7.50 ns.

Read-out
--------

The host reads a capture with TRACE_READ (opcode 0x05). The command's
address is the number of the first entry and its length the number of
entries, 1 to 121. The command decoder runs it on the register bus:

1. It checks the length (1 to 121, otherwise status 0x03) and that address
   plus length is at most 4,096 (otherwise 0x04), and answers a failed check
   with 0xFFFFFFFF in bytes 12 to 15.
2. It reads TRACE_STATUS. If the capture is armed or triggered it answers
   0x02 (busy) with no data.
3. For each entry it reads words 0, 1 and 2 from the read window, at
   0x4000 + 4 x entry + word, and appends them to the response.
4. It answers 0x00. The response's length field is the number of data
   words (3 per entry), and bytes 12 to 15 hold the TRACE_STATUS that it
   read in step 2.

The response to 121 entries has 363 data words, 1,468 payload bytes, which
fits one datagram. A whole buffer takes 34 commands. The capture number in
the status lets you check that no new capture was armed between them.

The read window is also an ordinary register range, so READ commands and
the debug register port can read it too. Word 3 of each entry reads as
zero, and the whole window reads as zero while a capture is armed or
triggered. The unit answers every read and write with ``reg_rvalid`` two
cycles after the cycle in which it accepts the request, and it takes no
request while one is being answered.

Responses leave on the same port as the points, and the transmit path
alternates between the point ring and the response ring whenever both hold
a datagram (see Point packer, Transmit). A read-out therefore uses only the
frames that the points leave free. The alternation is not a strict
priority, and a point datagram can wait for one response frame, but it
gives the points at least every other frame, 4.96 M points a second against
the 4.608 M that the specification's rate needs, so the point ring does not
fill during a read-out. The packer's latency bound already counts the
responses ahead of a point, so the 1 ms limit holds during a read-out. A
read-window word takes the decoder five core cycles (its latency on the
registers page and one cycle to the next request), so it reads 363 words in
about 36 us and alone needs about 1.2 ms for a whole buffer.
Each response then waits for its turn on the wire, so at the full point
rate a whole buffer takes longer. The verification page gives the time
measured with three commands in flight.

Registers
---------

The registers are at 0x0700 to 0x0713 and the read window at 0x4000 to
0x7FFF, listed on the registers page. Writes of a value outside a
register's range are ignored.

The unit keeps a copy of TRACE_PIXEL_FIRST, TRACE_PIXEL_LAST, TRACE_PRE,
TRACE_POST and the four match and mask registers in a block RAM of 32
words, written with every accepted write of a value in range, and answers
a read of these registers from the copy. A flag per register, cleared by
the core reset, selects the reset value until the first write, so the
answer is the register's value as for the others, with the same timing.

Ports
-----

.. list-table:: ``pg_trace``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Domain
     - Content
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - core
     - 50 MHz and the unit's copy of the core reset
   * - ``sram_clk``, ``sram_rst_n``
     - in
     - 1, 1
     - sram
     - SRAM clock and the unit's copy of the SRAM reset, for the write side
       of the event FIFO
   * - ``verdict_valid``, ``verdict``
     - in
     - 8, 8 x 56
     - core
     - ``trace_valid`` and ``trace_verdict`` of lane L in bit or element L
       (``verdict_t`` of ``pg_trace_pkg``)
   * - ``obs_token_valid``, ``obs_token``
     - in
     - 1, 136
     - core
     - from ``pg_bridge`` (``lane_token_t``)
   * - ``head_lost``
     - in
     - 4
     - core
     - from ``pg_bridge``
   * - ``head_counters``
     - in
     - 4 x 6 x 32
     - core
     - synchronized error steps of the head receivers, bits 1 and 0 of
       counters 1 to 5. Counter 0 and the other bits are zero and not used
   * - ``sram_event_valid``, ``sram_event``
     - in
     - 1, 23
     - sram
     - ``trace_valid`` and ``trace_event`` of ``pg_sram_wrapper``
       (``sram_event_t`` of ``pg_trace_pkg``)
   * - ``domain_reset_req``
     - in
     - 8
     - core
     - from ``pg_regs``
   * - ``datagrams_sent``, ``points_sent``, ``datagrams_flushed``, ``records_sent``
     - in
     - 32 each
     - core
     - packer counters 0x0600 to 0x0603
   * - ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - core
     - register bus request for 0x0700 to 0x07FF or 0x4000 to 0x7FFF
   * - ``reg_ready``, ``reg_rvalid``, ``reg_rdata``
     - out
     - 1, 1, 32
     - core
     - register bus answer, as on the registers page

Ports that source units add
---------------------------

A lane adds one verdict port. ``trace_valid`` is a one-cycle pulse from a
flop in the cycle in which the back stage counts the return in counter 1
(returns), and for a dropped visit in each cycle in which it discards one of
the visit's results. ``trace_verdict`` is valid with it.

.. list-table:: ``pg_lane`` verdict port
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Content
   * - ``trace_valid``
     - out
     - 1
     - one verdict
   * - ``trace_verdict``
     - out
     - 56
     - verdict, below

.. list-table:: ``trace_verdict``
   :header-rows: 1

   * - Bits
     - Field
   * - 55:51
     - channel, 0 to 31
   * - 50:40
     - bin
   * - 39:38
     - return index
   * - 37:35
     - cause, as in the verdict causes table
   * - 34:30
     - vote score (causes 0 to 2)
   * - 29:28
     - explaining head (causes 5 and 6)
   * - 27:23
     - explaining channel (causes 5 and 6)
   * - 22:0
     - bits 22 to 0 of the RETURN token's stamp

These are bits 55 to 0 of the verdict payload, which the unit completes
with the head of the lane. The front stage knows the explaining interferer
only in the cycle in which it decides, so it carries the explaining channel
and the mask of explaining heads to the back stage in the result entry.

The SRAM wrapper adds one event port in the SRAM domain. ``trace_valid`` is
a one-cycle pulse from a flop, at most once in four SRAM cycles.

.. list-table:: ``pg_sram_wrapper`` event port (SRAM domain)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Content
   * - ``trace_valid``
     - out
     - 1
     - one event
   * - ``trace_event``
     - out
     - 23
     - [22:21] kind (0 read, 1 write, 2 clear start, 3 clear done),
       [20:18] lane, [17:0] pixel index. Lane and pixel are zero for the
       clear events

A read or write event is made in the cycle in which the arbiter loads the
lane's request into the controller. The clear start is made in the first
cycle of every clear, after power-up and after each SRAM reset, and the
clear done in the cycle in which the clear done flag rises. Note that the
first load after a clear can follow the clear done by two SRAM cycles,
closer than the four cycles above. The hold register takes both, because
the FIFO is ready by then.

The register block adds one master port towards the unit and passes every
request whose address is 0x0700 to 0x07FF or 0x4000 to 0x7FFF to it,
returning the unit's answer in place of its own.

.. list-table:: ``pg_regs`` trace port
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Content
   * - ``trace_reg_valid``, ``trace_reg_write``, ``trace_reg_addr``, ``trace_reg_wdata``
     - out
     - 1, 1, 16, 32
     - request, held until ``trace_reg_ready``
   * - ``trace_reg_ready``, ``trace_reg_rvalid``, ``trace_reg_rdata``
     - in
     - 1, 1, 32
     - answer of ``pg_trace``

The command decoder replaces its TRACE_READ answer of status 0x03 with the
steps under Read-out. The other signals that the unit takes
(``obs_token``, ``head_lost``, the synchronized head counters,
``domain_reset_req`` and the packer counters) exist already and only need
wiring in ``pg_gate``.

Resets
------

.. list-table:: What a reset of one domain alone does
   :header-rows: 1

   * - Reset
     - Effect on trace capture
   * - core
     - The capture returns to idle, the capture number to 0 and every
       register to its reset value. TRACE_ENTRIES reads 0, so the window
       reads as zero. Both sides of the event FIFO are cleared. The bus
       port is not ready in reset and in the cycle after it. A
       DOMAIN_RESET write with the core bit set is therefore never
       recorded.
   * - sram
     - Both sides of the event FIFO are cleared and the events in it and in
       the hold register are lost without a count. The capture goes on.
       The DOMAIN_RESET write that caused the reset is recorded as a
       control event, and the clear start that follows the release is
       recorded too.
   * - tx, rx, head h
     - None on the unit. Datagrams lost in a tx reset make no datagram
       event, and a head reset shows as the head's loss and rejoin.

Sizes
-----

The entry width follows from the widest payloads. A verdict needs 58 bits
(pixel 18, index 2, cause 3, score 5, explaining head and channel 7, stamp
bits 23) and a SHOT token 58 (kind, head and flags 7, channel and bin 16,
return count 3, shot number 32). With the stamp, type and two marks this
is 96 bits. The buffer of 4,096 entries of 96 bits is a ``pg_ram_1r1w`` of
393,216 bits. Synthesis maps it onto 22 EBR at 2,048 x 9, two deep and
eleven wide (99 bits for 96), because the 9-bit mode uses the ninth bit
that the 4-bit mode leaves out. The register copy takes one more EBR, so
the unit uses 23. The event FIFO and the slots are LUT RAM and flops.

You time the unit alone with ``make ooc-trace`` (``SEED=n`` for another
seed), which places it at 67 MHz, a third above the core clock, and the
SRAM side of the event FIFO at 178 MHz. The run record of trace capture's
out-of-context timing keeps every run with its figures. The last (run 8)
reached 84.46 MHz on seed 1 and 87.94 MHz on seed 2 with 2,577 LUT4, 347
carry cells, 2,538 flip-flops and 23 EBR.

Synthesized alone as the image flow does it, the unit takes 3,202 logic
cell positions (2,540 LUT4, 313 carry cells and the event FIFO's 6 LUT RAM
cells), against the specification's estimate of 2,500 LUTs and 24 EBR, so
the estimate is not met. The remainder is held by logic that the
behaviour on this page fixes:

.. list-table:: Positions of ``pg_trace`` alone
   :header-rows: 1

   * - Part
     - Positions
     - Why it stays
   * - the eight lane sources
     - 851
     - Each lane can give a verdict in every cycle, and the loss rule needs
       every lane's filter decision in that cycle. The 16 pixel range
       comparisons alone take 320, as carry chains, and the rest is the
       eight slots' share of the merge
   * - the head link path
     - 694
     - the parity of the 20 Gray counts and the 28 saturating pending counts
       with their loss count, which keep every step exact
   * - the rest
     - 1,657
     - the token, SRAM, reset, datagram and mark sources, the merge, the
       stamp rebuild, the trigger match, the capture counts, the register
       bus and the event FIFO

These figures come from an earlier version of the unit. Synthesized the
same way, it took 3,292 positions (2,630 LUT4) just before the pre-trigger
limit was moved to the edge of the depth write (design review row DR-53),
and 3,315 (2,653 LUT4 and 4 more flip-flops) after it.

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make lint-trace``
     - ``verilator --lint-only -Wall`` on ``pg_trace`` with its event FIFO,
       and a parse with ``read_slang``. It is part of ``make lint``
   * - ``make ooc-trace``
     - the unit alone, core at 67 MHz and SRAM at 178 MHz
   * - ``make unit-trace``
     - the unit's testbench (``tests/unit/trace``), eleven tests written
       from this page against the unit alone, with its listed failures
   * - ``make plant-trace``
     - the testbench's planted faults, each of which its check must catch
   * - ``make unit-regs``
     - the register block's trace port, with a behavioral unit behind it:
       every address of 0x0700 to 0x07FF and 0x4000 to 0x7FFF that it tries
       reaches the port and its answer returns, and the addresses around
       the two ranges do not
   * - ``make tb-ci``
     - ``trace_pixel_trigger`` and ``trace_depth`` of the top-level
       testbench
   * - ``make tb-all``
     - those two, and ``trace_depth_full``, ``trace_loss``,
       ``trace_readout`` and ``trace_reset``

``pg_gate`` places the unit with every source above, and TRACE_READ runs as
described under Read-out. ``make unit-lane`` checks the lane verdict port
against the lane's counters and points (lane page), and ``make unit-rx``
checks TRACE_READ in the command decoder against a behavioral register
bus.

The top-level tests run the unit in the whole design. They write the
registers and read every capture with TRACE_READ commands through the
receive path while scenes play, as you would. The testbench samples every
source at the unit's ports and matches each entry with the event that it
records, so these tests check the sources, the filters, the stamps, the
loss marks and the read-out together.

.. list-table::
   :header-rows: 1

   * - Test
     - What it shows at the top level
   * - ``trace_pixel_trigger``
     - a capture of one pixel, its lane and its head, triggered by the
       pixel's first rejected return, holds exactly the pixel's tokens, SRAM
       accesses and verdicts, and the head's ROTATION and LOST tokens, rejoin
       and loss. The verdicts equal the model's decisions, and each visit is
       stamped in the order SHOT token, SRAM read, verdicts, SRAM write
   * - ``trace_depth``, ``trace_depth_full``
     - the pre-trigger depth limited by TRACE_PRE, by the entries written
       since the arm and by 4,095 minus TRACE_POST, TRACE_POST entries after
       the trigger, a trigger by a write and by a token match, a second arm,
       a stop before any trigger with and without a wrap of the buffer, stops
       and trigger writes that do nothing, writes out of range, a busy
       TRACE_READ and a zero window while armed, and TRACE_STATUS,
       TRACE_ENTRIES, TRACE_TRIGGER_INDEX and TRACE_WRITTEN throughout
   * - ``trace_loss``
     - every class at the full rate loses events, and each event missing
       from the capture is marked on the next entry of its source and
       counted in TRACE_LOST, while every point still matches the model
       within 1 ms
   * - ``trace_readout``
     - a whole buffer read by 34 TRACE_READ commands while points flow at
       the full rate. Every entry matches its event, five of them also read
       by READ give the same words, and no point waits more than one
       response frame longer than outside the read-out
   * - ``trace_reset``
     - a capture goes on through an SRAM reset in mid-traffic and records
       the reset request, the clear start and the clear done, and each
       return of a visit dropped during the clear as a verdict of cause 7.
       A core reset during a capture returns the unit to idle, capture
       number 0 and its reset values, with a zero window

The verification page gives the figures of these tests and what they leave
out.
