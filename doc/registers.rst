Registers
=========

The register bus runs in the core domain with 16-bit word addresses and
32-bit data. The command decoder and the testbench's debug register port
share it through the register bus arbiter (see the receive path page). A
bus cycle is a request with ``reg_valid``, accepted when
``reg_ready`` is high, and answered by one ``reg_rvalid`` pulse (with
``reg_rdata`` for a read) one or more cycles later. Only one request is
outstanding. Latency is counted in core clock edges from the edge that
accepts a request to the edge that samples ``reg_rvalid`` high. An ordinary
register is answered two cycles after its request is accepted, and a lane
counter three cycles after, except offset 10, which is answered like an
ordinary register. A trace capture register or read-window word is answered
four cycles after the bus accepts the request, because the unit accepts it
one cycle later. The bus is ready again in the cycle after the answer. A
head receiver counter (see Counters) is answered 8 to 12 cycles after its
request is accepted, a receive path counter (0x0610 to 0x0616) 6 to 10
cycles after, and either 34 cycles after it when the clock of its domain has
stopped or the domain is in reset. A counter read that meets a stale answer
takes longer (see Counters).

Reading an unused address returns zero. A write-only register reads zero.
Writing a read-only register does nothing. The register block keeps a copy
of every setting that a write changes in a block RAM and answers a read of
the setting from there. A setting not written since the last core reset
reads its reset value.

Global
------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x50470001
     -
   * - 0x0001
     - BINS
     - RW
     - 1800
     - bins per rotation B, 1 to 1,800; write only while every head is lost
   * - 0x0002
     - HEAD_STATUS
     - RO
     -
     - [3:0] head live, [7:4] head stale, [8] history clear done
   * - 0x0003
     - LOSS_LIMIT
     - RW
     - 1
     - loss error limit, bad words of the last 32 (0 to 31). A write can
       be made at any time. Every head judges its window against the new
       limit from 80 ns after the write, which is less than one word.
   * - 0x0004
     - FLUSH_US
     - RW
     - 250
     - flush a partly filled datagram when its oldest point is this many us
       old, any 32-bit value, and a value above 65,535 acts as 65,535. The
       1 ms point latency holds for 2 to 684 (Rates and budgets, Point
       latency)
   * - 0x0005
     - DOMAIN_RESET
     - WO
     -
     - write a mask to reset those domains alone: [0] core, [1] sram, [2] tx,
       [3] rx, [7:4] head 0 to 3
   * - 0x0007
     - COUNTER_READ_STATUS
     - RO
     - 0
     - outcome of the last head receiver or receive path counter read:
       [0] given up, [1] given up with no stored answer, so it read zero
   * - 0x0010
     - MAC_LOCAL_HI
     - RW
     - 0x0000_0200
     - local MAC bits 47:32, a write keeps bits 15:0
   * - 0x0011
     - MAC_LOCAL_LO
     - RW
     - 0x0000_0001
     - local MAC bits 31:0
   * - 0x0012
     - MAC_HOST_HI
     - RW
     - 0x0000_0200
     - host MAC bits 47:32, a write keeps bits 15:0
   * - 0x0013
     - MAC_HOST_LO
     - RW
     - 0x0000_0002
     - host MAC bits 31:0
   * - 0x0014
     - IP_LOCAL
     - RW
     - 0xC0A8_0A02
     - local IPv4 address
   * - 0x0015
     - IP_HOST
     - RW
     - 0xC0A8_0A01
     - host IPv4 address
   * - 0x0016
     - UDP_PORTS
     - RW
     - 0x1F90_1F91
     - [31:16] point source port, [15:0] point destination port
   * - 0x0017
     - CMD_PORT
     - RW
     - 0x0000_1F92
     - command port, a write keeps bits 15:0

MDIO_CONTROL (0x0018), MDIO_STATUS (0x0019) and the receive path's
counters (0x0610 to 0x061A) are given on the receive path page.

The point source port defaults to 8080 and the destination to 8081, and
commands go to port 8082.

Per head parameters
-------------------

Head h has its block at 0x0100 + 16h. Writes go to pending copies, which the
gate uses only after a commit.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x0
     - W_BEFORE
     - RW
     - 100
     - window before the SHOT stamp, core cycles, 0 to 511
   * - 0x1
     - W_AFTER
     - RW
     - 100
     - window after the SHOT stamp, core cycles, 0 to 511
   * - 0x2
     - CODE_TOL
     - RW
     - 4
     - code tolerance, 0 to 255
   * - 0x3
     - RANGE_TOL
     - RW
     - 8
     - range tolerance, 0 to 255
   * - 0x4
     - THRESHOLD
     - RW
     - 2
     - vote threshold, 0 to 16
   * - 0x5
     - COUNT_ENABLE
     - RW
     - 1
     - [0] send the count records of this head's two lanes, 0 or 1
   * - 0x8
     - COMMIT
     - WO
     -
     - write 1 to commit the pending set
   * - 0x9
     - COMMIT_STATUS
     - RO
     - 0
     - [0] armed, [1] set by a commit of a lost head, kept while a later
       commit of a live head is armed, and cleared when that commit applies
   * - 0xA
     - APPLIED_ROTATION
     - RO
     - 0xFFFFFFFF
     - rotation at which the last commit took effect, 0xFFFFFFFF for a lost head

Seeds
-----

The pending seed of (head h, channel c) is at 0x0200 + 32h + c (RW). All
seeds reset to zero.

Commit handshake
----------------

A write of 1 to COMMIT of a live head arms it. At the head's next ROTATION
token the distributor copies the pending parameters and seeds of that head
into the set in force, writes the rotation into APPLIED_ROTATION and clears
armed. A write of 1 to COMMIT of a lost head copies at once, sets bit 1 of
COMMIT_STATUS and writes 0xFFFFFFFF into APPLIED_ROTATION. A commit while
armed is ignored and reported busy by the command decoder. Pending registers
can be written while armed, and a write that lands before the ROTATION token
is part of the set.

COUNT_ENABLE is committed like the other parameters. The distributor writes
the whole set into bits 67 to 28 of the ROTATION token's word, and
COUNT_ENABLE is bit 28. A rotation sends its count records only if the set
in force at its opening ROTATION token has the bit set. A commit that
applies at rotation r therefore changes the records from rotation r on. The register
resets to 1, and you must clear it to get the point datagrams of release
1.0 (header byte 7 always zero).

Domain reset
------------

A write to DOMAIN_RESET raises ``domain_reset_req`` for the masked domains
for one core cycle, in the cycle that its answer leaves the register block,
so the answer is out before the reset asserts. The clock and reset block
holds each requested domain in reset for 128 core cycles (2.56 us) with
flops that only the board reset clears, and then releases it through its
own reset synchronizer, so a core reset that clears the register block still
completes.

Every masked domain but tx enters reset on the next core cycle. A tx reset
waits for the wire instead. The MAC starts no new frame, and the reset
asserts once the frame on the wire has ended, 10 core cycles after the
request at the earliest and 1,026 core cycles (20.52 us) at the latest. The
longest frame takes 12.21 us, so a tx reset by DOMAIN_RESET never cuts a
frame. A write while tx is already in reset restarts its hold at once.

The clock and reset block shows the command decoder its tx state on
``tx_reset_busy``, which is high while a tx request waits for the wire and
while tx is held in reset. It is raised in the core cycle after every tx
request and falls only when the hold that covers the last request ends, so
the decoder of a RESET with tx answers after its own tx reset and never
after an earlier one. No reset that DOMAIN_RESET asks for clears the
decoder's resend table (see the receive path page).

Counters
--------

Counters are 32 bits, read-only and wrap. They are cleared by a reset of
their own domain, so after such a reset a counter's current value is its
count since the reset.

Head receiver and receive path counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register block reads a head receiver counter by request. It sets the
counter number, asks the head's receiver in the next cycle, and the receiver
copies that count into its answer register at its next fold of the counter
(see the head receiver page). The value read is therefore exact at an
instant between the request and the answer. The receiver returns the
counter number that it served with the answer, changed in the same cycle as
the answer's tag and value, and the register block
takes an answer only when both its tag and its counter number match the
request. Every answer taken is also written to a 64-word block RAM in the
register block, one word per counter (31 of them used), and sets that
word's stored flag. The receive path counters (0x0610 to 0x0616) are read
the same way from ``pg_rx``, and both receivers answer through the same
module, ``pg_counter_answer``.

A counter read ends in one of three ways, and COUNTER_READ_STATUS gives the
outcome of the last one:

.. list-table::
   :header-rows: 1

   * - Outcome
     - Value returned
     - Cycles after acceptance
     - COUNTER_READ_STATUS
   * - answered
     - the count at the fold that answered
     - 8 to 12 (head), 6 to 10 (rx), longer after a stale answer (below)
     - 0
   * - given up, counter answered since the last core reset
     - that counter's own last answer, from the block RAM
     - 34
     - 1
   * - given up, counter not answered since the last core reset
     - zero
     - 34
     - 3

A receiver that does not answer within 31 cycles, because its clock has
stopped or never ran or its domain is in reset, is given up. The register
block never samples the receiver's value bus then, because its tag has not
crossed. A stopped head therefore reads the counts that it had when it
stopped, each counter its own. The stored flags are cleared by a core
reset and the block RAM is not, so its contents never reach the bus before
the counter's first answer after the reset. Note that this matters in the
ASIC form, where the memory is undefined until it is written.

An answer whose tag matches the request but whose counter number does not
is stale. The register block drops it and asks again in the same cycle
under the next tag, with the counter number unchanged. The receiver is
usually idle once it has answered, so it takes the new request and answers
it as it answers any other, 7 to 11 cycles after the edge at which the
register block saw the stale answer for a head receiver and 5 to 9 cycles
after it for the receive path. A receiver that answered a request left over
from before a core reset has often taken the request that the reset left on
its lines (tag 0) by then, and answers that one first, at its next fold.
This adds up to 2 cycles for a head receiver and 3 for the receive path,
because that fold comes at most 7 head cycles (47 ns) or 8 rx cycles
(64 ns) after the take, while the new tag reaches the receiver at least
33 ns or 36 ns after the stale answer left it. A read that asks again is
therefore answered 7 to 13 cycles after the stale answer for a head
receiver and 5 to 12 for the receive path. The 31-cycle limit still counts
from the read's acceptance, so a read that asks again returns either a
value that a fold produced after the second request or, at 34 cycles, the
give-up value above. A receiver gives a stale answer in two cases:

* A core reset clears the request tags and the answer synchronizers, but
  not a request that a receiver has taken and not yet answered. A receiver
  whose clock stops with a request pending and restarts after a core reset
  can answer that request under the tag that the first request after the
  reset reuses, with the old counter number. If the old request was for the
  same counter, the answer is taken, and its value is current because the
  receiver copies the count when it answers.
* A reset of the receiver's own domain (a head or rx) returns its answer
  tag to 0 and its counter number to 7, which no request asks for, and
  leaves its value register as it was. A read whose tag is 0 therefore
  never takes the reset state as an answer, whatever counter it asks for.

A domain reset holds the receiver for 128 core cycles, longer than the
31-cycle limit, so a read that meets a head or rx reset gives up, and the
read returns a value that a fold produced before the reset or zero. The
first read accepted after the receiver has left reset returns the count
since the reset. It may wait for the receiver to answer a request left
over from the reset first, and is still answered within 34 cycles.

Other counters
~~~~~~~~~~~~~~

The loss count (offset 5) is kept in the core and is read like an ordinary
register.

Each lane keeps its counters in a counter bank, which adds one counter's
pending events to its stored count per core cycle, in turn. A lane counter
lags its events by at most 16 core cycles, so a read includes every event
that occurred 16 or more core cycles before the register block accepted it.
Offset 10 is the distributor's own count, which does not lag.

.. list-table::
   :header-rows: 1

   * - Address
     - Counter
   * - 0x0400 + 8h + 0
     - head h good words
   * - 0x0400 + 8h + 1
     - head h CRC errors
   * - 0x0400 + 8h + 2
     - head h framing errors
   * - 0x0400 + 8h + 3
     - head h sequence errors
   * - 0x0400 + 8h + 4
     - head h orphan RETURN words
   * - 0x0400 + 8h + 5
     - head h losses
   * - 0x0400 + 8h + 6
     - head h repaired ROTATION words
   * - 0x0500 + 16L + 0
     - lane L shots
   * - 0x0500 + 16L + 1
     - lane L returns
   * - 0x0500 + 16L + 2
     - lane L accepted returns
   * - 0x0500 + 16L + 3
     - lane L code mismatches
   * - 0x0500 + 16L + 4
     - lane L explained by a neighbor
   * - 0x0500 + 16L + 5
     - lane L explained by another head
   * - 0x0500 + 16L + 6
     - lane L window overflows
   * - 0x0500 + 16L + 7
     - lane L vote below threshold
   * - 0x0500 + 16L + 8
     - lane L points
   * - 0x0500 + 16L + 9
     - lane L points dropped by the two-point limit
   * - 0x0500 + 16L + 10
     - lane L shots dropped, queue full
   * - 0x0500 + 16L + 11
     - lane L shots dropped, history port not ready
   * - 0x0500 + 16L + 12
     - lane L schedule overruns
   * - 0x0500 + 16L + 13
     - lane L filled visits
   * - 0x0600
     - point datagrams sent
   * - 0x0601
     - points sent
   * - 0x0602
     - datagrams flushed by the timer
   * - 0x0603
     - count records sent

Trace capture
-------------

The trace capture registers are at 0x0700 to 0x0713 and its read window at
0x4000 to 0x7FFF. The trace capture page describes their use. A write of a
value outside a register's range is ignored, and the unit's counters wrap
like every counter. Bits outside a register's fields are dropped:
TRACE_CLASSES keeps bits 7:1, TRACE_SELECT bits 11:0 and TRACE_TRIGGER
bit 0. A TRACE_PIXEL_FIRST or TRACE_PIXEL_LAST write with a bin of 1,800 or
more, or with a bit above 17 set, is ignored. A core reset returns every
field to its reset value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0700
     - TRACE_CONTROL
     - WO
     -
     - write 1 to a bit to act: [0] arm, [1] stop, [2] trigger. With
       several bits set only the lowest acts
   * - 0x0701
     - TRACE_STATUS
     - RO
     - 0
     - [1:0] state (0 idle, 1 armed, 2 triggered, 3 done), [2] a trigger
       entry exists, [3] an event was lost in this capture, [4] the capture
       was ended by a stop write, [15:8] capture number, stepped by every
       arm
   * - 0x0702
     - TRACE_ENTRIES
     - RO
     - 0
     - entries kept, 0 to 4,096. While a capture runs it gives the entries
       that a stop would keep
   * - 0x0703
     - TRACE_TRIGGER_INDEX
     - RO
     - 0xFFFFFFFF
     - entry number of the trigger entry, 0xFFFFFFFF without one
   * - 0x0704
     - TRACE_LOST
     - RO
     - 0
     - events lost since the arm
   * - 0x0705
     - TRACE_WRITTEN
     - RO
     - 0
     - entries written since the arm, overwritten ones included
   * - 0x0708
     - TRACE_CLASSES
     - RW
     - 0x0000_00FE
     - [7:1] enable of event types 1 to 7. Marks (type 8) are always
       recorded
   * - 0x0709
     - TRACE_SELECT
     - RW
     - 0x0000_0FFF
     - [7:0] lane mask, [11:8] head mask
   * - 0x070A
     - TRACE_PIXEL_FIRST
     - RW
     - 0x0000_0000
     - first pixel of the range: [17:16] head, [15:11] channel, [10:0] bin,
       bin 0 to 1,799
   * - 0x070B
     - TRACE_PIXEL_LAST
     - RW
     - 0x0003_FF07
     - last pixel of the range, as TRACE_PIXEL_FIRST. The reset value is
       head 3, channel 31, bin 1,799
   * - 0x070C
     - TRACE_PRE
     - RW
     - 2048
     - pre-trigger depth, 0 to 4,095 entries
   * - 0x070D
     - TRACE_POST
     - RW
     - 2047
     - post-trigger count, 0 to 4,095 entries
   * - 0x070E
     - TRACE_TRIGGER
     - RW
     - 0
     - [0] trigger on an event match
   * - 0x0710
     - TRACE_MATCH_HI
     - RW
     - 0
     - match value of entry bits 63 to 32
   * - 0x0711
     - TRACE_MATCH_LO
     - RW
     - 0
     - match value of entry bits 31 to 0
   * - 0x0712
     - TRACE_MASK_HI
     - RW
     - 0
     - compare mask of entry bits 63 to 32
   * - 0x0713
     - TRACE_MASK_LO
     - RW
     - 0
     - compare mask of entry bits 31 to 0
   * - 0x4000 + 4e + w
     - trace window
     - RO
     -
     - word w of entry e (0 to 4,095): w = 0 bits 95:64, 1 bits 63:32,
       2 bits 31:0, 3 zero. Zero for e at or beyond TRACE_ENTRIES and while
       a capture is armed or triggered
