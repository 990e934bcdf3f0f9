Per-head interferer count
=========================

Every lane counts, for each rotation of its own head, how many of its
returns the schedule check explained with a shot of head 0, 1, 2 and 3. When
the back stage reaches the next ROTATION or LOST token of the head, the lane
hands a 12-byte count record to the packer through its point port, after the
last point of that rotation. The packer writes the record as the last item
of the open point datagram and closes the datagram at once. The records
travel on the existing point ring, and everything but one ring choice in tx
stays in the core domain, so the change adds no pin, clock or crossing.

This page began as the plan of the change for its design review, and the
design is now built as it describes, with the review's fixes (IC-1 to
IC-20). The lane, packer, registers, trace capture and model pages give the
built details, and the figures of the built image are in Built image below.
The sizes derived on this page before it was built are kept as derived.

Counting
--------

The rules below use the terms of the gate algorithm page. A return of lane L
(head h = L / 2) counts for head g when all three of these hold:

* it passes the code match,
* its shot has at most 32 interferers, so there was no window overflow,
* its intervals match the code of at least one interferer of head g in the
  shot's interferer set.

The interferers of the lane's own head are only the neighbor shots (channel
c - 1 and c + 1 of the same bin), so the count for g = h is the neighbor
crosstalk, and the other three counts are the interference from the other
heads. A return counts at most once for each head, however many shots of
that head match it. A return that shots of several heads explain counts once
for each of them, so the four counts of a record can add up to more than the
returns that the lane rejected as interference. Every counted return is
rejected, with the cause neighbor if its own head's count took it and
other head otherwise, so the cause priority of the gate is unchanged.

.. list-table:: What each outcome of a return adds to
   :header-rows: 1

   * - Outcome (lane counter)
     - Counts
     - Flag
   * - accepted (2), below threshold (7)
     - none
     -
   * - code mismatch (3)
     - none, even if an interferer's code matches, because the gate never
       compares such a return with the interferer set
     -
   * - neighbor (4)
     - head h, and every other head with a matching shot
     -
   * - other head (5)
     - every other head with a matching shot
     -
   * - window overflow (6)
     - none
     - OVERFLOW
   * - return of a visit dropped because the history port was not ready (11)
     - none
     - GAP
   * - filled visit (13)
     - none, it has no returns
     - GAP

A return is counted when the lane counts it in counter 1, that is when the
back stage decides it. The counts therefore cover exactly the returns that
lane counters 2 to 7 cover, and a dropped visit's returns are in neither.

**Front stage.** Today the front stage decides an explained return at the
first row that matches. To find every head, it must compare every row of a
return that passes its own code in a shot without overflow, and it gathers a
four-bit mask ``explain_heads``, bit g set when a shot of head g matched. A
code mismatch and a window overflow are still decided in the first cycle.
The lane page's stage times already assume every row for every return (a
shot with four returns takes about 50 cycles at the default windows and the
specification's rates, and 78 at the link rate), so the worst case does not change. Only shots whose
returns were explained early get slower, up to that same bound, and ``make
rates-lane`` must measure the input queue peaks of the lane page again.

**Stage queue entry.** The result entry carries the mask in place of the
two-bit explaining head, so it grows from 70 to 72 bits and still fits the
two EBR of the stage queue (two 36-bit halves). Trace capture's verdict then
takes its explaining head from the mask: the own head for cause 5, and for
cause 6 the lowest-numbered other head whose bit is set. The front stage
holds one explaining channel. Once a neighbor shot matches, its channel is
held and never replaced, because a cause 5 verdict must name a channel next
to the return's own on the lane's own head. Until then the held channel is
that of the first matching shot of the lowest-numbered other head seen so
far, and a row that matches a shot of a lower-numbered head replaces it. The
trace capture page leaves the choice among several explaining shots free,
so its checks still hold, and the verdict port keeps its 56 bits.

Closing a rotation
------------------

The back stage opens a rotation when it takes a ROTATION entry from the
stage queue, and keeps the rotation number, the COUNT_ENABLE bit and the
rejoin flag that the entry carries. When the front stage takes a ROTATION
token, it compares the position after the lane's last SHOT with the end of
the rotation (bin B - 1 of the lane's last channel). If the lane has not
reached it, the front stage marks the ROTATION entry incomplete, and the
back stage sets GAP on the record that the entry closes. It closes the open
rotation when it takes the next ROTATION or LOST entry. The stage queue is
in token order, so every result of the rotation has been taken before the
close, and the record covers exactly the returns of the shots between the
two tokens in the lane's own stream. A lane with no open rotation (after a
reset, and while its head is lost) closes nothing.

A filled or dropped visit sets GAP only when its rotation equals the open
rotation, and a visit of any other rotation is ignored by the record. This
matters at a rotation's end. When the last SHOT of rotation r is lost, the
lane fills its position only at its next SHOT, which comes after the
ROTATION token, so the fill reaches the counts after r + 1 has opened.
The incomplete mark has already set GAP on r, and without the compare the
late fill would set GAP on r + 1 as well, which the model does not. A drop
that reaches the counts late is treated the same way. The back stage
therefore hands the visit's rotation to the counts with the pulse of
counter 11 or 13.

Every ROTATION and LOST token of head h reaches both of its lanes, because
the distributor hands one over only when both lanes have a free entry. For
every rotation r of head h, lanes 2h and 2h + 1 therefore each send one
record, and you get the head's four counts for r by adding the two records
that carry rotation r (the lanes own disjoint channels). With four heads,
"every rotation" therefore means every rotation of each head on its own,
10 a second, so 80 records a second arrive from the eight lanes. The heads'
rotations drift against each other, and a record counts the other heads'
shots whatever rotation those heads were in.

.. list-table:: Closing in special cases
   :header-rows: 1

   * - Case
     - Effect on the records
   * - next ROTATION token, normal or repaired by the head receiver
     - closes rotation r with its record, and opens r + 1
   * - LOST token
     - closes the open rotation early with the LOST flag. Nothing is open
       until the rejoin
   * - rejoin ROTATION
     - opens the first rotation of the epoch, whose record has the FIRST
       flag. The LOST token has already closed the earlier rotation
   * - core reset
     - the open counts, a record in the lane's point register and the open
       datagram are lost, so the cut rotation has no record. Committed
       datagrams and their records still leave. Every head is lost after
       the reset, so each lane's next record is a FIRST record
   * - tx reset
     - records in the open and committed datagrams are lost with them. The
       sequence number continues, so you see the gap
   * - SRAM reset
     - the history port goes down for the 7.9 ms clear, visits are dropped
       and their returns are not counted. The records still leave, with
       GAP set
   * - head reset or loss
     - that head's lanes send a LOST record, then a FIRST record after the
       rejoin. The other lanes' records carry no LOST or FIRST flag, but
       their counts for the lost head fall, because its SHOTs are not
       broadcast while it is lost
   * - rx reset
     - no effect
   * - a second close right behind the first (a LOST token just after a
       ROTATION token)
     - waits in the stage queue until the first record is in the point
       register. A rotation without shots sends a record of zero counts
   * - lane stall (history port back-pressure, halo wait, point port full)
     - the close waits in token order, so the record comes later but is
       never lost or moved past a point. A back-stage stall longer than the
       schedule store covers (222 us at the specification's rate) makes the
       lane count overruns, and a shot whose window has left the store is
       scanned without its interferers, so the counts can fall below the
       model's
   * - history stall that fills the head's word FIFO (a ROTATION token
       waiting for lane room longer than about 80 us)
     - the head receiver drops whole shots and keeps the FIFO's last 16
       entries for ROTATION words (head receiver page, Word FIFO room).
       Every rotation still closes at its own ROTATION token, with GAP for
       the dropped shots. A stall that outlasts the 16 entries sends the
       receiver back to its search, so the lanes close the open rotation
       with a LOST record and send a FIRST record after the rejoin. The
       rotations in between have no record
   * - SHOT released late on the watermark
     - the ROTATION token waits behind that SHOT in the input queue, so the
       close follows its returns. Its interferer set is fixed by the release
       rule and does not depend on the delay
   * - SHOT refused for a full lane queue or lost on the link
     - its returns never reach the lane and are not counted. The filled visit
       sets GAP on the record of the rotation that holds its position while
       that rotation is open
   * - last SHOT of a rotation refused or lost
     - the lane fills its position only at its next SHOT, after the
       ROTATION token. The incomplete mark of that token sets GAP on the
       short rotation's record. The late fill carries rotation r while
       r + 1 is open, so it sets no GAP on r + 1
   * - COUNT_ENABLE cleared for the head
     - a rotation sends its record only if the set in force at its opening
       ROTATION has the bit set. A commit at rotation r changes the records
       from rotation r on
   * - end of a stream
     - the last rotation closes only at the head's next ROTATION or LOST
       token, so a scene must end with one to report its last rotation

Record format
-------------

A record is 96 bits, sent like a point with bit 95 first.

.. list-table:: Count record
   :header-rows: 1

   * - Bits
     - Field
   * - 95:72
     - rotation number of the closed rotation, from its opening ROTATION
       token
   * - 71
     - LOST, closed by a LOST token
   * - 70
     - FIRST, the first rotation of an epoch
   * - 69
     - GAP, a position of the rotation was filled or dropped, or the
       rotation closed before the lane reached its last position
   * - 68
     - OVERFLOW, a return of the rotation was rejected for window overflow
   * - 67:51
     - returns explained by a shot of head 0
   * - 50:34
     - head 1
   * - 33:17
     - head 2
   * - 16:0
     - head 3

Each count saturates at 131,071. The lane is given by the datagram header.

Point datagram with a record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A record is written into the open point datagram as one item in the place of
a point, and the datagram is closed right after it, so a record is always
the last item. A datagram holds at most 122 items as before, so its length
limit and the slot layout do not change. Two header fields change:

.. list-table:: Point datagram header, changed fields
   :header-rows: 1

   * - Bytes
     - Field
   * - 4 to 5
     - point count, 0 to 122. The record is not counted
   * - 7
     - [7] the last item is a count record, [2:0] the lane of that record,
       [6:3] zero

A record taken while no datagram is open opens one with the next sequence
number and closes it at once, with a point count of 0. Its UDP payload is
20 bytes and its frame 66 bytes with the FCS, so it needs no padding. A
datagram of n points and k records (k is 0 or 1) has a UDP length of
16 + 12 (n + k). With byte 7 zero the datagram is exactly as in release 1.0.

Path to the packer
------------------

The lane keeps its counts in a small module beside the back stage
(``pg_lane_interferers``), fed from the back stage's registered verdict
outputs: ``trace_valid`` with the cause, a registered copy of the result's
``explain_heads``, and the pulses of counters 11 and 13 with the rotation
of the visit that they count (``gap_valid``, ``gap_rotation``). The back stage
takes the close entry as it takes a ROTATION or LOST entry today and then
enters a new state, BACK_CLOSE. It stays there until its point register is
free, then loads the record into the point register with ``point_record``
set, and the counts clear in the same cycle. No result is taken in
BACK_CLOSE. The close needs no wait for the last verdict, because that
verdict is at least three cycles before the close cycle (the back stage
passes BACK_FINISH and BACK_IDLE after its last result), and the lane
pipeline model passes without such a wait. A LOST entry steps ``progress_tx_epoch``
as it is taken, before BACK_CLOSE, so the other lane of the head is released
at once. That lane can still wait at the first position of the new epoch
while this one sits in BACK_CLOSE, which is a new stall of the back stage
but no deadlock, because the packer depends only on tx. The counts of a
rotation that no token closes stay in the lane. The counts take the core
reset as a synchronous clear together with the clear at a close, so that
synthesis can use the flip-flops' own reset input for both. A core reset
lasts many cycles (128 for DOMAIN_RESET), so they are cleared long before it
ends.

The lane's point port gains one bit, ``point_record``, and the packer's
register for each lane keeps it. The packer takes a record by the same round
robin and writes it as three words like a point. Its item count takes the
record too, so the payload length (8 + 12 items) and the close at 122 items
stay as they are. The count word and ``slot_points`` both get the items
less the record, because ``slot_points`` feeds counter 0x0601 and trace
capture's datagram event, which count points only. A record-only datagram
therefore commits 0 points, and a datagram of 121 points closed by its
record commits 121. The packer closes the datagram right after the record,
writes byte 7 from the record bit and the lane number, and sets bit 30 of
the slot's descriptor (zero today) and the slot's record flag.

``pg_udp_tx`` reads the descriptor of every slot that it takes. After a
point frame whose descriptor has bit 30 set, it takes the point ring again
if that ring holds a slot, instead of giving the response ring its turn.
Without this rule every datagram that a record closes would wait behind a
response frame while the response ring is kept full, and records that
meet would hold the lanes' point ports longer than their input queues
cover (see below). The bit travels inside the slot, so it needs no crossing
of its own.

Order against points
~~~~~~~~~~~~~~~~~~~~

A lane hands over its points and records in token order through one
register, and the packer keeps each lane's order, so every point of lane L
from rotation r leaves in the datagram of the record of r or in an earlier
one, and no point of lane L from rotation r + 1 leaves before it. Points of
other lanes, the other lane of the same head included, can fall on either
side, because the order between lanes stays free. A host that has seen the
records of both lanes of head h for rotation r has seen every point of that
rotation, unless a reset lost a datagram, which the sequence number shows.

Flush and latency
~~~~~~~~~~~~~~~~~

The flush rule does not change, and a record does not wait for the flush
timer. A record closes its datagram early, which shortens the wait of the
points before it but can make a later point wait for more free slots. The
packer page bounds its share of the point latency by FLUSH_US + 123.2 us,
with one wait of 24.6 us for a free slot (a response and a point frame).
With records, the port wait is taken from the cycle in which a lane offers
a point until the packer writes that point into a datagram. The lane hands
over nothing else in that time, so its back stage is held for all of it.

**Items ahead of the point.** While the point waits at the port, the lane's
register in the packer holds the item ahead of it. The round robin takes
each other lane at most once before it comes back to that register, and at
most once more before it takes the waiting point. At most 15 items are
therefore taken ahead of the point, 14 from the other seven lanes and one
from its own. Each record among them closes a datagram and so puts one more
datagram ahead of the point.

**Closes in one wait.** At B = 1,800 no lane reaches two ROTATION tokens in
one wait, because a lane passes at most the 32 bins that its input queue
holds (one token a shot) and about two bins of 55.6 us in real time. A lane
closes twice only when its head is flagged lost right after a ROTATION
token, because the LOST token then follows with no SHOT between. With one
head lost in this way the point meets ten closes, two by each lane of that
head and one by each of the other six lanes, its own included. With more
heads lost at once, or at fewer bins a rotation, the closes are bounded
only by the 15 items.

**Order of frees.** A point behind c closes needs c + 1 free slots. tx always
frees the oldest slot, and the slowest order starts with the four point
slots full of datagrams without a record while the response ring is kept
full:

* frees 1 to 4 each take a response frame and a point frame, 4 x 24.6 =
  98.4 us,
* free 5 takes a response frame (12.3 us) and then the first record frame,
  because the frame before it had no record,
* frees 6 to c + 1 take one record frame each, because tx takes the point
  ring again after a record frame.

Frees 5 to c + 1 send the first c - 3 datagrams that records closed. The
last three of the c datagrams hold at least their own records, so the first
c - 3 hold at most 12 of the 15 items, and c - 3 of those are records. A
record frame of n points takes 86 + 12n byte times, which is 0.688 us and
0.096 us a point.

.. list-table:: Port wait
   :header-rows: 1

   * - Closes ahead of the point
     - Record frames sent
     - Points in them
     - Wait
   * - 8, one for each lane
     - 5
     - 7
     - 98.4 + 12.3 + 4.1 = 114.8 us
   * - 10, one head lost after its ROTATION token
     - 7
     - 5
     - 98.4 + 12.3 + 5.3 = 116.0 us
   * - 15, the item bound
     - 12
     - 0
     - 98.4 + 12.3 + 8.3 = 119.0 us

The lane port is therefore held at most 119.0 us at any B, against the input
queue's headroom of (512 - 76 - 64) x 17.4 = 6,473 core cycles (129.5 us at
the lane load), which is what is left of its 512 entries after the burst
backlog and the release wait of the lane page. No SHOT is refused for the
wait. Without the ring choice in tx, frees 5 to 11 of the ten closes would
each take a response frame too, 98.4 + 7 x 12.3 + 5.3 = 189.8 us, which the
queue does not cover. The bound needs FLUSH_US of 2 or more, because an
open datagram takes the waiting point within 15 picks of three cycles,
before the timer can close it. At 0 and 1 the timer can close a datagram
after every item, and the wait is not bounded here.

.. list-table:: Packer share of the point latency with records
   :header-rows: 1

   * - Step
     - Bound
   * - packer page's share without its slot wait
     - FLUSH_US + 98.6 us
   * - wait at the lane port until the point is taken
     - 119.0 us
   * - total
     - FLUSH_US + 217.6 us

With the 98 us before the packer (rates and budgets page), the whole path
takes at most 565.6 us at the default FLUSH_US of 250, and the 1 ms limit
holds for any FLUSH_US up to 684, against 778 without records. The
register keeps its range, so the limit of 684 goes on the rates and budgets
page with the change.

A record leaves within 98 us (path before the packer) + 119.0 us (port
wait) + 86.1 us (frames ahead in the rings) + 12.3 us (its own frame) =
315.4 us of the arrival of the ROTATION or LOST word that closes it.

Added wire rate
~~~~~~~~~~~~~~~

A record adds its own 12 bytes and at most one frame, because it closes a
datagram that would otherwise have gone on filling. A frame's overhead is
74 bytes: preamble 8, Ethernet header 14, IPv4 20, UDP 8, payload header 8,
FCS 4 and gap 12. A head at B bins per rotation and 18,000 bins a second
makes 18,000 / B rotations a second, so the eight lanes send 144,000 / B
records a second.

.. list-table::
   :header-rows: 1

   * - Bins per rotation
     - Records a second
     - Added, at most
     - Port load
   * - 1,800
     - 80
     - 80 x 86 bytes x 8 = 55 kb/s
     - 464.8 Mb/s, at most 37,850 datagrams a second
   * - 8 (short scenes)
     - 18,000
     - 12.4 Mb/s
     - 477.1 Mb/s
   * - 1
     - 144,000
     - 99.1 Mb/s
     - 563.8 Mb/s

The points alone load the port with 464.7 Mb/s (packer page). Even at one
bin per rotation the load stays at 56% of the port, and the packer closes a
datagram in 5 core cycles, far below the 347 cycles between records at that
rate. While the response ring is kept full, tx alternates only after point
frames without a record, so points and records keep their share at any B and
the responses get the rest of the port. A response that arrives as the first
of ten record frames starts (one head lost right after its ROTATION token)
waits for those ten frames and for one more point frame, which tx takes
after the last record frame, so at B = 1,800 it waits at most 11 x 12.3 =
135.3 us. Each further head lost in the same way adds two record frames
(24.6 us). Below 1,800 bins no bound on the response wait is derived.

Registers
---------

.. list-table:: Per head parameter added to the block at 0x0100 + 16h
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x5
     - COUNT_ENABLE
     - RW
     - 1
     - [0] send the count records of this head's two lanes

COUNT_ENABLE is a pending parameter like W_BEFORE and takes effect with the
commit handshake at the head's next ROTATION token. It resets to 1 because
the requirements ask for a report with every rotation, and a host that
reads only the datagrams of release 1.0 clears it. The distributor writes
it into bit 28 of the ROTATION token's word, which the lane input queue
already keeps (word bits 90 to 17), and the front stage passes it with the
rotation number and the incomplete mark in the stage queue's ROTATION
entry, whose 70-bit payload uses 14 bits today.

.. list-table:: Packer counter added (core domain, cleared by a core reset)
   :header-rows: 1

   * - Address
     - Counter
     - Counted when
   * - 0x0603
     - count records sent
     - tx releases the slot of a datagram that holds a record

Counter 0x0602 (datagrams flushed by the timer) counts only datagrams
without a record. The packer keeps a flushed flag per slot, set today for
fewer than 122 points, and that flag must also be clear for a datagram that
its record closed.

Sizes
-----

**Count width.** A rotation has at most B = 1,800 bins, and a lane takes 16
shots a bin with at most four returns each, so a lane decides at most
16 x 1,800 x 4 = 115,200 returns in a rotation. At the specification's rate
this is the same figure, 9.216 M returns/s / 8 lanes x 0.1 s. It lies
between 2^16 = 65,536 and 2^17 = 131,072, so a count takes 17 bits. The
bound follows from the firing order that the head receiver enforces and
not from the rate, so a fast head cannot exceed it. Saturation at 131,071
is reached only by a stream outside the receiver's rules.

**Storage per lane.** Flip-flops only: four counts of 17 bits, four flags,
the open rotation's number (24 bits), its COUNT_ENABLE bit and the open
flag, 98 in all. The front stage adds the mask (4) and the held
explaining head and channel (7), and the back stage the registered mask (4).
Nothing goes to LUT RAM or block RAM.

**Packer.** No buffer is added. A record takes a point's place in the open
slot, so a datagram still needs at most 373 slot words. The packer adds a
record bit to each lane's register (8 flip-flops), a record flag per point
slot (4), and the counter 0x0603 (32). ``pg_udp_tx`` keeps the descriptor's
bit 30 of the frame in hand (1).

.. list-table:: Estimate against a tenth of the units
   :header-rows: 1

   * - Part
     - LUT4 equivalents
     - Basis
   * - counts, flags and record load into the point register
     - 205 per lane
     - sketch synthesized alone (133 LUT4, 36 CCU2C), below
   * - front stage mask, lowest head, held channel, rotation end compare
       and decision change
     - about 25 per lane
     - count of the added terms, not synthesized
   * - back stage BACK_CLOSE state, registered mask, trace head
     - about 15 per lane
     - count of the added terms, not synthesized
   * - eight lanes
     - about 1,960
     - 7.6% of 25,721, against the limit of 2,572
   * - packer close rule, count word, header byte 7, descriptor bit 30,
       slot flags, counter 0x0603, tx ring choice
     - about 70
     - 2.0% of 3,417, against the limit of 341, not synthesized
   * - block RAM
     - 0
     - the stage queue entry of 72 bits stays at 2 EBR a lane

LUT4 equivalents count as ``make utilization`` does (LUT4 + 2 x CCU2C + 4 x
DPR16X4). The bases of 25,721 LUT4 equivalents and 15,602 flip-flops for the
eight lanes, and of 3,417 for the packer, UDP and MAC, are the README's
utilization table, from ``make utilization`` on the synthesized image of
1cd319a. The lane page's synthesis of lane 2 alone gives 3,248 LUT4, 392
CCU2C and 105 DPR16X4, which is 4,452 in the same measure and 35,616 for
eight lanes, and on that base the lanes' estimate is 5.5%. The two bases
differed by more than a quarter because the lane page's figure was taken at
163c194, before the back stage's area cuts. Lane 2 alone takes 3,252 today,
about 26,050 for eight lanes. The built figures (Built image, below) use
the image and the lane alone measured the same way before and after. The bridge's parameter sets
gain a bit per head in the pending and the in-force copy, and the register
block one read address and one setting, a few tens of LUT4 outside the lanes
and the packer. The lanes gain about 114 flip-flops each with
``point_record`` (912, 5.8% of 15,602).

Clocks and crossings
--------------------

Every new piece but one is in the core domain: the front stage's mask, the
counts, the record load, the packer's close rule and counter, COUNT_ENABLE in
the register block and the bridge. The ring choice after a record frame is
in ``pg_udp_tx`` in the tx domain. A record reaches tx in a point datagram
through the point ring, whose slot contents and Gray-coded counts already
cross. Descriptor bit 30 is read by ``pg_udp_tx`` from the slot like the
rest of the descriptor, after the written count has crossed. Counter 0x0603
counts on the release that the ring's sent count already brings back to the
core. No crossing is added, and the crossing list and the 14 domain pairs
of the crossing check stay as they are.

Bit-exact model
---------------

The model must produce every record exactly, so the testbench can compare
it like the points.

* The parameter set gets ``count_enable``, committed like the other fields.
* For every return that passes the code match in a shot without overflow,
  the model compares the return with every interferer of the set and keeps
  the mask of heads whose shots match. ``decisions(lane)`` reports the mask.
  The cause stays that of the gate algorithm page.
* Each lane keeps the counts, the flags and the open rotation, closes at its
  ROTATION and LOST tokens in lane order, and appends the record to
  ``records(lane)``, a queue like ``points(lane)``. A record gives the
  rotation, the flags, the four counts, the lane and the number of points
  that the lane had sent before it, which fixes its place among the lane's
  points.
* The GAP flag is set by the filled and dropped visits of the rotation's
  positions while it is open, including those that ``drop_shot`` makes, and
  by a ROTATION token that the lane takes before it reaches the rotation's
  last position. A fill of rotation r made after r has closed sets nothing.
* The model keeps every close, and marks those of rotations that
  COUNT_ENABLE keeps from being sent.
* ``pg_rates --records`` prints every record and each lane's totals per
  explaining head. It fails when a lane's count for its own head, added up
  over all its closes, the unsent ones included, and its open rotation,
  differs from its counter 4.

The testbench splits every datagram by lane, points by their head and
channel and the record by header byte 7, and compares each lane's sequence
of points and records with the model's, in order. A datagram is still
checked against its own contents, with the record counted in the UDP length
and not in the point count.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Check
   * - model unit tests
     - hand-built streams: a return explained by two other heads counts for
       both, a neighbor and another head, 32 and 33 interferers (OVERFLOW),
       a filled and a dropped visit (GAP), the last SHOT of a rotation lost
       (GAP on that rotation only), LOST and FIRST, a commit of
       COUNT_ENABLE at a rotation and of a lost head
   * - ``make unit-interferers`` (new, seconds)
     - ``pg_lane_interferers`` alone against a reference count, events in
       every cycle and in bursts, closes next to events, 131,100 events to
       one count for saturation, gap pulses of the closed rotation after a
       close, resets in mid-traffic and an event in the first cycle after
       each reset. Planted faults (a mask bit to the wrong head, a lost
       event next to a close, no saturation, an ungated gap pulse) must
       fail
   * - ``make unit-lane``
     - the runs without a port outage and those with ``--exact-drops`` (13,
       20, 21) compare each lane's records and their place among its points
       with the model, GAP included. Run 12, whose drops the model does not
       know, compares the records of rotations without a drop on that lane,
       and for a rotation with a drop checks GAP and that each count is at
       most the model's. Further runs force a refusal on a rotation's last
       position in lanes 0 and 1, and a planted ungated gap pulse in the
       lane must fail
   * - ``make unit-packer``
     - a records scenario: records from random lanes, byte 7, the point
       count and UDP length, a record with no open datagram, counters 0x0601
       to 0x0603 against the points and records on the wire, the tx ring
       choice after a record frame with the response ring kept full, a
       ROTATION and LOST pair on one head with six other records and the
       longest port and response waits against this page, and a core and a
       tx reset aimed at a
       datagram that ends with a record. A planted record that is not the
       last item, and a planted alternation after a record frame (checked
       by the slot order at tx), must fail
   * - top-level ``ic_interference``, ``ic_crosstalk``, ``ic_overflow``
     - records equal the model's on the short interference, crosstalk and
       overflow scenes, each ended with a ROTATION word
   * - top-level scene with the last SHOT word of a rotation dropped
     - GAP on the short rotation's records only, and every record equal to
       the model's
   * - top-level ``ic_loss``
     - the short outage scene: the LOST and FIRST records of head 1, and
       every record equal to the model's, including the other heads' lower
       counts for head 1 during the outage
   * - top-level ``ic_enable``
     - COUNT_ENABLE cleared and set again by commit in mid-traffic, records
       stop and restart at the reported rotations, and a commit of a lost
       head
   * - top-level ``ic_resets``
     - each of the eight domains reset alone in mid-traffic with records in
       flight, with the outcomes of the special cases table. In the first
       cycle after each reset COUNT_ENABLE and 0x0603 are read through the
       testbench's debug port, because an rx or core reset clears the
       command ring, and again by command as soon as one can arrive. A
       record that waits at a lane port through a tx reset must be taken in
       the first cycle in which the packer is ready again
   * - top-level ``ic_stall``
     - history requests held for 150 us, less than the 222 us that the
       schedule store covers, with no overrun counted and records late but
       equal to the model's. Then held for 300 us as in ``stall_recovery``,
       where overruns occur: records in order with their flags, each count
       at most the model's, and equal to it in rotations without an overrun.
       The 300 us stall runs once more at the windows of ``ic_overflow``. In
       a rotation with an overrun there, each count is at most the model's
       count without the overflow rule, and OVERFLOW is not compared, because
       a store that has lost part of a window of 33 interferers finds 32 and
       counts the return that the model rejects for overflow

Every check is to be seen failing once on a planted fault before it counts.
The planted fault table of ``scripts/mutants.py`` gains rows drawn over the
new lines, and its existing rows follow their lines where the change moves
them.
The existing tests that compare datagrams need the record rules, because
COUNT_ENABLE is set after reset. ``make tb-full`` must print the records a
second, the added bytes and each head's totals against ``pg_rates``. Its
five scenes have two rotations, so each lane reports its first rotation,
and the second only if the scene ends with a ROTATION word.

Pages that change with it
-------------------------

.. list-table::
   :header-rows: 1

   * - Page
     - Change
   * - data formats
     - the count record, header byte 7, the point count from 0, descriptor
       bit 30 in the slot layout, COUNT_ENABLE in bit 28 of the parameter
       fields of a ROTATION token
   * - gate algorithm
     - the counting rules and the mask, the cause priority unchanged
   * - gate lane, units and boundaries
     - the front stage's full row scan, the 72-bit result entry,
       ``pg_lane_interferers``, BACK_CLOSE, the ``point_record`` port
   * - point packer
     - the close after a record, ``slot_points`` without the record,
       counters 0x0601 to 0x0603, the ring choice in ``pg_udp_tx``, the
       latency table with the port wait of 119.0 us
   * - registers
     - COUNT_ENABLE and counter 0x0603
   * - interface
     - the order of a lane's points and records at the port
   * - rates and budgets
     - the port load, the point latency with records and the FLUSH_US limit
       of 684
   * - trace capture
     - the explaining head of cause 6 taken from the mask and the held
       channel. The datagram event's point count runs from 0 to 122, its
       flushed bit means closed by the flush timer, and it gains a record
       bit from the slot's record flag in one of the free payload bits
       49:32
   * - protocol models
     - the lane pipeline model waits any number of cycles after it takes a
       ROTATION or LOST entry (BACK_CLOSE), or the page lists that stall as
       left out
   * - model, verification
     - ``records(lane)``, the mask, ``pg_rates --records``, the new tests,
       and the trace check that a datagram entry is marked flushed exactly
       when the flush timer closed it, in place of fewer than 122 points

Timing closure and floorplan
----------------------------

The lane's back stage sets the core clock's margin. Three of its paths must
not get longer:

* the line buffer read into the four range compares, which are registered,
* the registered compares, the candidate choice and the open pixel's update
  enable, which includes the stall term ``wants_point && point_valid &&
  !point_ready``,
* the take (``head_resolved`` and ``released``) into the stage queue pop and
  the block RAM's read enable.

None of them gains a term. The counts are fed from flops and sit outside the
back stage, ``point_valid`` and ``point_ready`` keep their meaning, and the
record enters the point register in BACK_CLOSE, where no result is taken.
The new paths are short: a verdict flop through one LUT into the 17-bit
carry chain of a count (9 CCU2C), and the counts through one LUT of the
record load into the point register. In the front stage the mask and the
lowest-head compare sit after the registered row compares, beside the
present cause logic. The lane alone must still meet 67 MHz in ``make ooc
UNIT=lane``, and the image must meet every clock on the release seeds. In tx
the ring choice gains one term from a flop that holds bit 30. The packer,
UDP and MAC timed alone reach 192.05 MHz in tx today, against 167.

The receive clock is the third to watch, although no new logic runs on it.
At afe7ae7 seed 4 misses rgmii_rxc at 122.16 MHz on a receive filter path
from a position register through eight LUTs to a filter register with an
enable (1.84 ns of logic, 6.35 ns of wire), and the release's seed 1 meets
it by 0.9%. Its cells are held in a box beside the RGMII pins (x = 104 to
125, y = 50 to 65, ``scripts/rx_region.py``), which lies above the back
stages of lanes 4 and 5 and beside the packer, both of which grow. Two
steps therefore come before the change lands:

* the receive filter's paths of six to eight LUTs are cut by registers,
  with the filter's behaviour kept cycle for cycle at its outputs, until
  every release seed meets rgmii_rxc with at least 5% margin (131.25 MHz),
* the new lane and packer logic is kept out of the box. The region
  constrains only the ``gate.rx.`` cells and keeps no other cell out, so the
  placement of every seed is read after the change, and a new cell placed
  in the box must be moved out by a region of its own.

``make pnr-seeds`` runs on the four release seeds before and after the
change, and each seed's rgmii_rxc figure and worst paths from
``scripts/endpoints.py`` go into runs/.

``scripts/ebr_plan.py`` does not change. Each lane's back stage group holds
five block RAM sites, three for the line buffer and two for the stage queue,
and the groups of lanes 0 and 1 (and of 6 and 7) sit side by side in row 22.
The 72-bit entry keeps the stage queue at two EBR. One more bit would take a
third EBR in every lane (eight more, 157 in all), and the groups in row 22
would have to be redrawn. The new logic has no block RAM, so it is placed
with the back stage it is wired to, and the packer's group does not change.
The pins, the I/O standards and the clocks stay as in release 1.0.

Built image
-----------

The figures below come from the run records named in each row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Run
   * - growth of the eight lanes (``make utilization``, LUT4 equivalents)
     - 25,535 to 27,717, +8.5%, block RAM unchanged
     - area record of the interferer count, 9462a67 against 599cced
   * - growth of the packer, UDP and MAC
     - 2,744 to 2,915, +6.2%
     - the same
   * - lane 2 alone (``make area-alone``)
     - 3,252 to 3,536, +8.7%
     - the same
   * - release routes, four seeds
     - every clock met, hold 0, crossing check on each, core_clk at least
       55.08 MHz, rgmii_rxc at least 148.81 MHz
     - release routes with the interferer count, 599cced

What was run for this plan
--------------------------

The stage queue (``pg_lane_fifo`` with the FPGA form of ``pg_ram_1r1w``, 32
entries) was synthesized alone with ``synth_ecp5 -nowidelut`` at 70, 72 and
73 bits. It took 2, 2 and 3 DP16KD, with 8 LUT4 and 9 CCU2C each time. A
sketch of the counts, the flags, the open rotation and the record load into a
96-bit point register was synthesized alone in the same way. It took 133
LUT4, 36 CCU2C and 193 flip-flops, 96 of them the existing point register.
Its counts clear through the flip-flops' synchronous reset. The same sketch
with an asynchronous reset took 106 LUT4 for the counts alone instead of 33.
The sketch is not part of the design and is not kept. The front stage and
packer changes were not synthesized, nothing was placed or timed, and no
test was run.
