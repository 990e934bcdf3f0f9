Gate lane
=========

A lane (``pg_lane``) gates the returns of 16 channels of one head. Tokens
from the distributor enter an input queue. The front stage releases each
SHOT on the watermark, fills skipped positions, collects the shot's
interferers from the schedule store and code-matches every RETURN. Its
results pass through a stage queue to the back stage, which reads the
pixel ahead of time, cleans it, votes each passing return against the pixel
and its line buffer neighbors, updates the pixel, writes it back once and
sends at most two points. For each rotation of its head the lane also
counts the returns that a shot of head 0, 1, 2 or 3 explained, and sends
the counts as a 96-bit record through its point port when the rotation
closes. The rules that the lane implements are those of the gate algorithm
page and of the per-head interferer count page, and this page describes how
the lane carries them out and what you can see at its ports.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Module
     - Storage
   * - input queue
     - ``pg_lane_queue``
     - 512 x 108 bits, ``pg_ram_1r1w``, three words of output buffer in a
       four-word LUT RAM
   * - schedule store
     - ``pg_lane_schedule``
     - 512 entries of 66 bits in a 1,024-word ``pg_ram_1r1w``, 32
       interferer codes with their head and channel in two banks
   * - front stage
     - ``pg_lane_front``
     - parameters, epoch, expected position, open shot and return
   * - stage queue
     - ``pg_lane_fifo``
     - 32 x 72 bits, ``pg_ram_1r1w``, the head in the RAM's read register
   * - history port
     - ``pg_lane_history``
     - four visit slots with pixel index, their read data in
       ``pg_ram_1r1w`` (4 x 132 bits, in LUT RAM), one write
   * - back stage
     - ``pg_lane_back``
     - open pixel, line buffer 36 x 104 bits
       (``pg_ram_1r1w``), positions of two halo entries
   * - interferer counts
     - ``pg_lane_interferers``
     - four 17-bit counts, four flags and the open rotation, in flip-flops

The input queue keeps only the token bits that a lane uses: the kind, the
stamp and word bits 90 to 17. Word bit 91 is the channel's top bit, which
the lane number fixes, except in a ROTATION token, where it is rotation bit
23. A ROTATION token needs no stamp, so its rejoin flag and rotation bit 23
are kept in the stamp field.

The stage queue keeps its entries in block RAM, and its head entry is the
RAM's read register. An entry pushed in one cycle is written at the next edge
and read one cycle later, so the back stage sees it two cycles after the push.
A pop reads the next entry in the same cycle, so the back stage can still take
one entry a cycle. The queue reads only entries written at an earlier edge,
because the RAM returns the old word when the address it reads is written in
the same cycle.

Ports
-----

.. list-table:: ``pg_lane``, parameter ``LANE`` (0 to 7)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Content
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - core clock, reset (active low)
   * - ``tok_valid``, ``tok``
     - in
     - 1, 136
     - token (``lane_token_t``)
   * - ``tok_free``
     - out
     - 9
     - free input queue entries, at most 511
   * - ``sched_valid``, ``sched``, ``sched_flush``
     - in
     - 1, 66, 1
     - schedule broadcast (``sched_entry_t``)
   * - ``watermark``
     - in
     - 32
     - delivered-stamp watermark
   * - ``bin_count``
     - in
     - 11
     - bins per rotation
   * - ``hist_req_valid``, ``hist_req_ready``, ``hist_req``
     - out, in, out
     - 1, 1, 163
     - history request (``hist_req_t``)
   * - ``hist_rdata_valid``, ``hist_rdata``
     - in
     - 1, 144
     - read data in request order
   * - ``hist_port_ready``
     - in
     - 1
     - history port usable
   * - ``point_valid``, ``point_ready``, ``point``
     - out, in, out
     - 1, 1, 96
     - point (``point_t``), or a count record while ``point_record`` is set
   * - ``point_record``
     - out
     - 1
     - ``point`` holds a count record, valid with ``point_valid``
   * - ``halo_tx_valid``, ``halo_tx_rotation``, ``halo_tx_bin``, ``halo_tx_pixel``
     - out
     - 1, 24, 11, 144
     - pixel written for the lane's edge channel
   * - ``halo_rx_valid``, ``halo_rx_rotation``, ``halo_rx_bin``, ``halo_rx_pixel``
     - in
     - 1, 24, 11, 144
     - the same from the other lane of the head
   * - ``progress_tx_epoch``, ``progress_tx_rotation``, ``progress_tx_bin``, ``progress_tx_channel``, ``progress_tx_valid``
     - out
     - 8, 24, 11, 5, 1
     - last position that the back stage completed
   * - ``progress_rx_epoch``, ``progress_rx_rotation``, ``progress_rx_bin``, ``progress_rx_channel``, ``progress_rx_valid``
     - in
     - 8, 24, 11, 5, 1
     - the same from the other lane
   * - ``counter_address``
     - in
     - 4
     - counter k to read
   * - ``counter_data``
     - out
     - 32
     - count of counter ``counter_address``, one cycle later
   * - ``trace_valid``, ``trace_verdict``
     - out
     - 1, 56
     - one verdict for trace capture, from a flop (trace capture page)

``tok_free`` is registered and counts the queue after the previous cycle's
push. It leaves out that cycle's read, so it can be one low for a cycle but
never exceeds the true free space. A token that
arrives while the queue is full is dropped and, if it is a SHOT, counted in
counter 10. The distributor's admission rule keeps that count at zero,
and the register at offset 10 shows the distributor's own count.

Points and count records leave through the one point register in token
order. Every point of a rotation is therefore handed over before the
record that closes it, and no point of the next rotation before that
record.

Front stage
-----------

The front stage takes tokens in order. A ROTATION token sets W_before,
W_after and the code tolerance, the current rotation and, with the rejoin
flag, the epoch's first rotation. A LOST token ends the epoch, after which
the stage drops SHOT and RETURN tokens until the next rejoin. Both are
passed on to the back stage. The ROTATION entry carries the range tolerance
and the threshold, the rotation number, the rejoin flag, COUNT_ENABLE
(bit 28 of the token's word) and the incomplete mark. The LOST entry
carries nothing.

The incomplete mark tells the back stage that the rotation closed before
the lane reached its last position. The stage clears a flag at every
ROTATION token and sets it when a SHOT visit moves the expected position
past bin B - 1 of the lane's last channel. A ROTATION token that finds the
flag clear is marked incomplete. A SHOT at the last position that was
refused or lost is filled only at the lane's next SHOT, after the token, so
its rotation is marked.

A SHOT with stamp T waits until the signed 32-bit difference
``watermark - (T + W_after)`` is at least zero. If its position lies after
the expected position of the epoch, the stage first sends one filled visit
for each position between, starting no earlier than 32 positions (two bins
of the same channel) before the SHOT. It then sends the visit, starts the
schedule scan and moves the expected position to the position after the
SHOT. The visit allocates a history slot, so at most four visits are in the
back stage. A visit whose position is not the one after the previous
visit's is sent only when the history unit has no slot in use and the back
stage holds no visit. A write-back still pending then leaves first, because
the history unit offers a pending write ahead of any read. That is the first fill after
skipped positions, a SHOT behind the expected position, and the first visit
of an epoch. When the gap is longer than 32 positions, the first fill also
carries a skip mark, and the back stage reports the position before it as
completed when it takes the fill, before the fill's halo wait. A SHOT that the distributor refused
for a full queue never reaches the lane, so its position is filled in the
same way at the lane's next SHOT of the epoch.

The scan reads one store entry a cycle through a two-stage pipeline. It runs
forward from a hint, the newest entry at or below the previous shot's upper
window edge, to the first entry above ``T + W_after``, and then backward
from the hint to the first entry below ``T - W_before``. Any entry that is
still in the store serves as a hint, because the entries are in stamp order,
so the hint only saves reads: without it a scan would first step back over
every entry that arrived since the shot's window closed. Stamps compare as
signed 24-bit differences. Neighbor interferers fill the buffer from slot 0
up and other heads' interferers from slot 31 down, and a 33rd interferer
ends the scan with a window overflow.

A scan without a hint normally starts at the newest entry, which suits a
lane that has been idle, for example after a rejoin. When the last scan
found every stored entry newer than its window, the lane has fallen behind
the store, and the next scan without a hint starts forward from the oldest
entry instead. While the lane's shots stay older than the store, each scan
then ends after a few cycles with a schedule overrun, and the first scan
whose window reaches into the store finds a hint again. Started at the
newest entry, each such scan would read the whole store (about 520 cycles,
10.4 us), more than the 173.6 cycles in which a lane receives a shot on
average, so a lane that had once fallen behind would not catch up while
its head runs.

A scan that runs out of stored entries before it passes the lower window
edge counts a schedule overrun. After the store age rule emptied the store,
the overrun is counted only if the newest entry before the flush lies in the
window. After the store has wrapped, it is counted whenever the oldest
stored entry is still inside the window, because the lane does not keep the
stamp of the entry that was overwritten, so this count can exceed the
model's.

Each RETURN whose channel and bin are those of the open SHOT is matched,
up to the SHOT's return count. The own code is checked in the first cycle.
One row of two interferers is compared each cycle, neighbor rows first,
and the decision on a row is taken in the cycle after its compare, while the
next row is compared. A code mismatch or a window overflow is decided on
the first row. Every other return is decided after its last row, so that
every interferer is compared with it: the cause is neighbor if a neighbor
matched, other head if only other heads' shots matched, and pass if none
did. The order of priority is therefore code mismatch, window overflow,
neighbor and other head, as the gate algorithm page gives it. When a shot
has fewer RETURN tokens than its count, the stage closes it with an end
entry as soon as the next token is not one of its returns.

The result of a neighbor or other-head reject carries ``explain_heads``, a
mask with bit g set when a shot of head g matched, and one explaining
channel for trace capture. The mask and the channel are zero for every
other cause. The first neighbor that matches is held and never replaced,
because a neighbor reject must name a channel next to the return's. Until a
neighbor matches, the stage holds the first matching shot of the
lowest-numbered other head, and a row that matches a shot of a lower-numbered
head replaces it (bank 0 first when both shots of a row match the same
head). The back stage names the own head for a neighbor reject and the
lowest other head of the mask for an other-head reject, so the pair is
always one of the explaining shots.

Back stage
----------

The history port issues the read of each visit as soon as its slot is
allocated, writes first, and accepts read data into the slot in request
order. The slots' read data is kept in a macro with a registered read, and
the oldest slot's data is read into the read register in the cycle after it
arrives, so the
slot resolves for the back stage two cycles after its data arrives. The next
slot is read in the cycle after the take. The SRAM wrapper takes one lane's
request per core cycle, round robin, into its one request stream, so ``hist_req_ready`` can stay low
while the other lanes are served (seven cycles at most while the stream has
room), and the read data of all lanes comes back through one queue, which
never waits for a lane. The back stage takes the visits in order. A visit of the edge
channel (15 in an even lane, 16 in an odd lane), filled or not, also waits
until the other lane has completed a position at or past (other edge
channel, predecessor), compared in the order epoch, rotation, bin, channel.
At the first bin of an epoch the predecessor lies before the epoch, and the
visit waits until the other lane reports the same epoch or a later one, that
is until it has taken the rejoin. A release at once would let the new halo
pixel push out of the other lane's two halo entries the pixel of the old
epoch that it still needs. The release is registered, which is safe because
the other lane's position only moves forward.

The line buffer slot of a visit is the parity of ``rotation x B + bin``,
computed as ``(rotation[0] & B[0]) ^ bin[0]``, so consecutive visits of a
channel alternate. An entry counts as the neighbor only if its rotation and
bin are exactly the predecessor's and its valid bit is set. The lane empties
its own entries after a reset and at a rejoin, writing one entry invalid a
cycle, so the back stage takes its next entry 32 cycles later. A halo entry
carries the epoch that the other lane reports with it and counts only in the
same epoch.

Each passing return takes seven cycles: four score cycles of four sources
each, a fifth that compares the open pixel, a sixth that compares the sum
with the threshold, sends the point and updates the open pixel, and the
cycle that takes the return from the stage queue. Each score cycle
compares one word of the line buffer, read in the cycle before. The first
scores the pixel's own candidates of the previous rotation, and the other
three score the entries of channels c - 1, c and c + 1 at the slot of the
predecessor's parity, with the halo pixel in place of the channel beyond the
lane's edge. The fifth cycle applies the same four range compares to the
open pixel and registers them, and the sixth chooses the candidate to
update from them and writes it as the return ends. The compares are
registered because the line buffer's read, the compares, the choice and the
open pixel's update enable did not fit in one core cycle in the routed
image. After the last return the pixel goes to the
history port and the line buffer, a halo pixel is sent for the edge channel,
and the progress moves on.

.. list-table:: Line buffer words
   :header-rows: 1

   * - Word
     - Content
     - Written
   * - 2c + s
     - channel c at slot s: valid bit, rotation, bin, and the valid bit and
       range of each candidate
     - as a visit completes, and invalid after a reset and at a rejoin
   * - 32
     - the cleaned candidates of the previous rotation (own sources)
     - in the cycle after the take
   * - 33
     - the open pixel
     - while results are taken and scored
   * - 34 + s
     - the halo pixel of slot s, whose position and epoch are registers
     - as it arrives from the other lane

The entries that a visit scores cannot change before it completes, because
the lane writes its own entries only as a visit completes and the other
lane's next edge visit waits for this one. The lane pipeline model of the
protocol models page reads the neighbors again for a return that comes any
number of cycles after the take, and checks that they are still those of the
predecessor and that no read meets a write of its word. A halo pixel is written in the
cycle in which it arrives, and a write of the lane's own in that cycle waits
a cycle. The open pixel is written in at least four cycles before it is
read, and the other lane sends at most one halo pixel in six cycles, so its
word is always current. A read never meets a write of the same word, and
the back stage holds the read if it would, because synthesis otherwise
builds a write bypass around the RAM.

``progress_tx_epoch`` counts the rejoin ROTATION and LOST tokens that the
back stage has taken, so the two lanes of a head count alike.
``progress_tx_valid`` falls at each count and rises with the first completed
position of the new epoch. A lane treats every wait of its own epoch as
released while the other lane reports a later epoch, which is how a LOST
token completes an epoch. ``halo_tx_valid`` is a one-cycle pulse in the
cycle in which the progress ports first show the visit. The receiving lane
registers both links as they arrive and stores the halo entry and the
progress in the same clock edge a cycle later, so it sees the other lane as
it was a cycle before. That is safe because the other lane's position and
epoch only move forward. The register is there for timing, because the two
lanes of a head are placed apart and the unregistered link ran through up
to 8 ns of wire into the halo and line buffer decisions.

Interferer counts
-----------------

The back stage opens a rotation when it takes a ROTATION entry, and closes
it at the next ROTATION or LOST entry of the stage queue. The stage queue is
in token order, so a record covers exactly the returns of the lane's shots
between the two tokens. ``pg_lane_interferers`` keeps the open rotation's
counts beside the back stage and takes its events from the back stage's
flops: the returns counter pulse (counter 1) as the verdict, its cause from
the pulses of counters 3 to 6, the registered ``explain_heads`` of the
result, and the pulses of counters 11 and 13 with the rotation of their
visit.

A ROTATION or LOST entry is taken from BACK_IDLE as before, with its effect
on the parameters and the epoch, so a LOST entry steps
``progress_tx_epoch`` at once and the other lane of the head is released
before the close. The back stage then enters BACK_CLOSE, after emptying the
line buffer (BACK_CLEAR) if the entry is a rejoin. BACK_CLOSE takes no
entry. Its first cycle in which no record is due or ``point_valid`` is low
is the close cycle, in which ``close_valid`` is high, and the stage returns
to BACK_IDLE at the edge that ends it. A record is due when a rotation is
open and the COUNT_ENABLE of its opening ROTATION entry was set. At that
edge the record enters the point register, so ``point_valid`` and
``point_record`` are high from the next cycle until the packer takes it.
The counts and flags clear at the same edge, and a ROTATION entry opens
its rotation with ``open_valid`` in the close cycle. A close without a
record leaves BACK_CLOSE after one cycle, and a LOST entry or a ROTATION
entry with no rotation open sends nothing.

The close never needs to wait for a verdict. The last verdict of a rotation
is at least three cycles before the close cycle, because the back stage
passes BACK_FINISH and BACK_IDLE after its last result, and the counts take
a verdict at the edge that ends its cycle.

GAP is set by a filled visit (counter 13) or a dropped visit (counter 11)
only when the visit's rotation equals the open rotation's number. The fill
of the last positions of rotation r is sent at the lane's next SHOT, after
the ROTATION token that closed r, so its pulse reaches the counts while
r + 1 is open and is ignored there. The incomplete mark of the closing
ROTATION entry sets GAP on the closed rotation instead.

.. list-table:: ``pg_lane_interferers`` (core domain)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Content
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - core clock, reset (active low)
   * - ``open_valid``
     - in
     - 1
     - a ROTATION entry opens a rotation in this cycle
   * - ``open_rotation``
     - in
     - 24
     - rotation number of the opened rotation
   * - ``open_first``
     - in
     - 1
     - the ROTATION entry is a rejoin (FIRST)
   * - ``open_enable``
     - in
     - 1
     - COUNT_ENABLE in force at the opening ROTATION token
   * - ``close_valid``
     - in
     - 1
     - the open rotation's record is taken in this cycle
   * - ``close_lost``
     - in
     - 1
     - with ``close_valid``, closed by a LOST entry (LOST)
   * - ``close_incomplete``
     - in
     - 1
     - with ``close_valid``, the closing ROTATION entry is marked incomplete
       (GAP)
   * - ``verdict_valid``
     - in
     - 1
     - one return decided in this cycle
   * - ``verdict_cause``
     - in
     - 3
     - its ``cause_e``. CAUSE_NEIGHBOR and CAUSE_OTHER count, and
       CAUSE_OVERFLOW sets OVERFLOW
   * - ``verdict_heads``
     - in
     - 4
     - bit g set when a shot of head g matched
   * - ``gap_valid``
     - in
     - 1
     - a visit was filled or dropped
   * - ``gap_rotation``
     - in
     - 24
     - that visit's rotation
   * - ``record``
     - out
     - 96
     - the open rotation's record as it closes in this cycle
   * - ``record_send``
     - out
     - 1
     - a rotation is open and its ``open_enable`` was set
   * - ``rotation_open``
     - out
     - 1
     - a rotation is open

Every input is taken at the edge that ends its cycle, so ``record`` shows a
verdict or a GAP pulse from the next cycle on. In a cycle with
``close_valid``, ``record`` shows the counts and flags so far with LOST
from ``close_lost`` and GAP also from ``close_incomplete``, which count
only in such a cycle. At the end of a cycle with ``open_valid`` or
``close_valid`` the counts and flags clear and a verdict or GAP pulse of
that cycle is lost. ``rotation_open`` then follows ``open_valid``, and an
open takes the rotation number, FIRST and COUNT_ENABLE. ``open_valid`` and
``close_valid`` may be high together, and ``record`` then shows the old
rotation. A close with no rotation open changes nothing but the clear.
Verdicts and GAP pulses while no rotation is open are ignored. Each count
stops at 131,071, because its adder's carry out holds it.

``rotation_open`` and ``record_send`` clear asynchronously with the core
reset. The counts and flags clear through the flip-flops' synchronous reset
at every edge while the reset is asserted and at the first edge after it,
from a flop that holds the reset. An asynchronous reset of the counts took
about three times their LUTs.

.. list-table:: Count record (``point`` while ``point_record``, bit 95 sent first)
   :header-rows: 1

   * - Bits
     - Field
   * - 95:72
     - rotation number of the closed rotation, from its opening ROTATION
       token
   * - 71
     - LOST, closed by a LOST entry
   * - 70
     - FIRST, the rotation opened at a rejoin
   * - 69
     - GAP, a visit of the rotation was filled or dropped, or the closing
       ROTATION entry is marked incomplete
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

A return counts once for each head in its mask, so a neighbor reject
counts for the own head and for every other head whose shot also matched,
and the four counts can add up to more than counters 4 and 5 together.
Below saturation, the own head's counts of all closes of a lane, sent or
not, and of its open rotation add up to counter 4.

History port rules
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - What the lane does
   * - ``hist_port_ready`` low
     - ``hist_req_valid`` stays low, a pending write is discarded, every visit
       whose read is outstanding or not yet sent is dropped, and
       ``hist_rdata_valid`` is ignored
   * - read accepted before the port fell
     - its data must never arrive, so the wrapper must clear both sides
   * - visit whose data arrived before the port fell
     - processed normally, its write is discarded if the port is not ready
       when it is due
   * - dropped visit
     - counted in ``counter 11``, its results discarded, its position
       reported as completed, no write, no halo pixel, no line buffer change
   * - port ready again
     - the next visit that reaches the port is read normally

The reads run up to four visits ahead of the write-backs, so a read can pass
an earlier write of another pixel. Visits that take consecutive positions
visit a pixel once a rotation, at least 16 lane positions apart, so no read
passes a write of its own pixel. A visit that breaks the sequence waits
until every earlier visit has handed over its write, which the port then
sends ahead of the visit's read, so the rule holds across skips, SHOTs
placed behind the expected position and rejoins.

Sizes
-----

The lane load of the specification is one shot per 86.8 cycles with four
returns, while the lane takes its half of a bin. A head's link can deliver
one word per 8 cycles, so a lane can receive its 16 shots of a bin (80
tokens) in 640 cycles and then nothing for the other half.

The front stage needs about ``n + 9`` cycles for a scan that reads ``n``
entries, and ``2 + r`` cycles for a return whose decision needs ``r`` rows.
Every return that passes its own code in a shot without overflow needs all
its rows, and the figures below assume that for every return.
A row holds two interferers, so a return takes one row for the two
neighbors and one row for every two other heads' interferers. At the
specification's rates the store receives one entry per 21.7 cycles, so a
default window of 201 cycles holds about 9 entries (2 neighbors and 7 shots
of other heads, 5 rows) and a shot with four returns takes about
3 + 1 + 18 + 4 x 7 = 50 cycles. When every head sends four-return shots at
the link rate the store receives one entry per 10 cycles, the window holds
about 21 entries (2 neighbors and 16 shots of other heads, 9 rows) and a shot
takes about 3 + 1 + 30 + 4 x 11 = 78 cycles. The back stage takes 34 cycles
for a shot with four passing returns and 6 for a filled visit, and 32 cycles
once at a rejoin. Both stay below the 86.8 cycles of the lane load. In a
burst a lane receives a shot every 40 cycles, so the front stage falls behind
by about 38 cycles a shot, 610 cycles (76 tokens) over 16 shots, which it
recovers in the other half of the bin (750 cycles). Four compares a row would
take 62 cycles a shot at the link rate, but they cost about 300 logic cell
positions more in the front stage and the interferer banks of every lane.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Size
     - Need
   * - input queue
     - 512
     - release wait W_after / 8 (13 tokens, 64 at W_after = 511) plus the
       burst backlog of about 76 tokens. The size is one EBR depth and
       covers a back-stage stall of 512 x 17.4 = 8,900 cycles at the lane
       load
   * - schedule store
     - 512
     - a scan needs the entries back to T - W_before while it runs up to
       W_after plus the front stage's lag after T. At one entry per 10
       cycles 512 entries cover 5,120 cycles, so the lag may reach 4,098
       cycles at the largest windows. At the specification's one entry
       per 21.7 cycles they cover 11,110 cycles (222 us). A longer
       back-stage stall can therefore overrun the store before it fills
       the input queue, and the lane then counts an overrun for each shot
       whose window has left the store while it catches up
   * - interferers
     - 32
     - the window overflow limit
   * - history slots
     - 4
     - the outstanding read limit. Each slot holds its read data, so data
       is always accepted
   * - stage queue
     - 32 + 1
     - four visits with four results and an end entry each (24), plus
       ROTATION and LOST entries. The head entry waits in the RAM's read
       register and leaves the RAM's count as it is read. An entry is 72
       bits, the most that two EBR of 36 bits hold
   * - line buffer
     - 2 x 17 channels + 2
     - the last two visits, because channel c - 1 has already been visited
       at bin b when (c, b) is processed, and the other lane can be one
       bin ahead on the halo channel. The four extra words hold the open
       visit's own sources and open pixel and the two halo pixels

Latency and throughput, as measured
-----------------------------------

The lane harness (``make unit-lane`` and ``make rates-lane``) runs eight
lanes against the gate model. The full-size run gates one rotation of four
heads at 1,800 bins with four returns a shot (230,400 shots, 921,600
returns), once with the generator's word timing and once with every half
bin stamped as a link-rate burst.

.. list-table::
   :header-rows: 1

   * - Run
     - Input queue peak
     - Longest point latency
     - Result
   * - ``rates-lane``, generator timing
     - 9 tokens
     - 201 cycles
     - points, writes and counters equal the model's
   * - ``rates-lane``, half-bin bursts
     - 41 tokens
     - 493 cycles (9.9 us)
     - points, writes and counters equal the model's
   * - ``unit-lane``, the 18 short runs without a held lane
     - 60 tokens
     - 959 cycles
     - equal the model's, except where a run takes a history port down
   * - ``unit-lane``, slow rejoin (run 17)
     - 40 tokens
     - 4,428 cycles
     - equal the model's

The point latency counts from the RETURN's stamp to the cycle in which the
point leaves, and includes the release wait of W_after. The short runs reach
the larger figures under their random back-pressure (a point port ready in
30% of cycles) and a watermark lag of up to 200 cycles. The slow rejoin run
holds one lane's history requests for 4,292 cycles, which sets its latency.
Every figure in the table is from commit b76c330, with two interferer
compares a row. At commit 4f19db4, with four compares a row, the four rows
read 9, 36, 59 and 40 tokens and 199, 381, 850 and 4,428 cycles. At commit
546bade, with four compares a row and the back stage's sources in the line
buffer, the two ``rates-lane`` rows read 9 and 36 tokens and 199 and 382
cycles. At commit 0d5a93e, where every passing return is compared with all
its rows for the interferer count, they read 9 and 41 tokens and 202 and
495 cycles.

Timing and size
---------------

You time one lane alone with ``make ooc-lane``, which places it at 67 MHz, a
third above the core clock. The run record of the lane's out-of-context
timing keeps every run. The last one (run 9) reached 106.0 MHz on seed 1 and
101.7 MHz on seed 2 with no hold violation, using 3,109 LUT4, 955 carry cells,
154 LUTRAM blocks, 3,004 flip-flops and 5 EBR (three for the input queue,
two for the schedule store).
The line buffer, the stage queue, the interferer codes and the history slots
map to LUTRAM. These figures use the ASIC form of ``pg_ram_1r1w``. They
were taken before the verdict port for trace capture, which widens each
result entry of the stage queue and each interferer code by seven bits
(the explaining head and channel), and the lane has not been timed alone
since.

With the FPGA form of ``pg_ram_1r1w``, the stage queue is placed in block
RAM, because a LUT RAM cell takes six logic cell positions (four RAM LUTs
and two write LUTs), and the whole image is short of logic cells, not of
EBR. Each lane then takes two EBR more. The history slots were placed in
block RAM too (``BLOCK_RAM`` on their macro, four EBR a lane), but their
144-bit read data then drew every back stage to the block RAM rows, and the
image with the command path reached about 20,000 overused wires in
router2 on all four seeds (``runs/image_route_6994586.md``). They are kept
in LUT RAM behind the same registered read. You can count one lane's cells after
synthesis alone (``synth_ecp5 -nowidelut -noccu2`` on ``pg_lane`` with the
design's sources), which gives the figures below. Positions count LUT4 + 6 x DPR16X4. Placed alone
(run 11 of the lane's out-of-context record), the lane takes 5,687 logic
cells against 6,156 and reaches 82.05 and 83.07 MHz on seeds 1 and 2
against 83.30 and 80.59 MHz, with no hold violation.

.. list-table::
   :header-rows: 1

   * - Storage
     - LUT4
     - DPR16X4
     - Flip-flops
     - DP16KD
     - Positions
   * - stage queue and history slots in LUT RAM
     - 5,048
     - 130
     - 2,741
     - 8
     - 5,828
   * - stage queue in block RAM
     - 4,998
     - 94
     - 2,742
     - 10
     - 5,562
   * - stage queue and history slots in block RAM (not kept)
     - 4,990
     - 58
     - 2,743
     - 14
     - 5,338

The kept form, with the history slots' registered read in LUT RAM, was not
counted alone.

The figures below count logic cell positions as LUT4 + 2 x CCU2C + 6 x
DPR16X4, from a synthesis of one module alone with the steps of ``make
synth`` (comparisons mapped to LUTs, then ``synth_ecp5 -nowidelut``) at
``LANE`` = 2. The back stage went from the first row to the second as it
came to read the line buffer again for every return, shared four range
compares between the sources and the open pixel, and moved its own sources,
open pixel and halo pixels into line buffer words.

.. list-table::
   :header-rows: 1

   * - Module
     - LUT4
     - CCU2C
     - DPR16X4
     - Flip-flops
     - DP16KD
     - Positions
   * - ``pg_lane_back``, 16 source registers
     - 1,859
     - 68
     - 0
     - 1,141
     - 3
     - 1,995
   * - ``pg_lane_back``, sources in the line buffer
     - 782
     - 95
     - 0
     - 680
     - 3
     - 972
   * - ``pg_lane_history``, 144-bit slots
     - 214
     - 0
     - 46
     - 324
     - 0
     - 490
   * - ``pg_lane_history``, 132-bit slots
     - 69
     - 0
     - 43
     - 312
     - 0
     - 327
   * - ``pg_lane``, before
     - 4,035
     - 403
     - 94
     - 2,876
     - 10
     - 5,405
   * - ``pg_lane``, after
     - 2,813
     - 430
     - 91
     - 2,415
     - 10
     - 4,219

The lane has not been placed alone since these changes.

The slots keep each candidate without its three zero bits, which the back
stage replaces, so their macro is 132 bits wide. The data field of a read
request is left as the last write's data, because the field counts for
writes alone and clearing it took a gate a bit.

The history port holds its RAM read while data arrives at the head slot's
address. Four slots never allow that case, but without the term synthesis
cannot rule the collision out and builds a write bypass as wide as the slot to return
the old word.

The schedule store keeps 512 entries, and a scan can read the oldest of
them in the cycle in which the broadcast overwrites it. With a 512-word
macro both ports then share an address, and synthesis built a 66-bit write
bypass to return the old entry. The macro therefore has 1,024 words and is
addressed by the whole 10-bit sequence number, so the entry being read and
the entry being written always differ in some address bit. Its read enable
also carries the never-true term for a read of the address being written,
which lets synthesis drop the bypass. That saved 98 LUT4 and 143
flip-flops in ``pg_lane_schedule`` alone, and each lane takes two EBR more.
Note that the ASIC form asks for the same 1,024-word macro, twice the words
that the store keeps.

``make area-alone`` synthesizes lane 2 alone the way the image is
synthesized and prints its cells, counted as ``make utilization`` counts
them (LUT4 + 2 x CCU2C + 4 x DPR16X4). The interferer count takes 284 of
them, 8.7% of the lane, and 163 flip-flops. Placed alone with ``make
ooc-lane`` and ``scripts/ooc.sh -s 2``, the lane reaches 78.79 and 80.04 MHz
on seeds 1 and 2 with the count, against 77.74 and 79.59 MHz without it,
with no hold violation.

.. list-table:: Lane 2 alone, ``make area-alone``
   :header-rows: 1

   * - Commit
     - LUT4
     - CCU2C
     - DPR16X4
     - Flip-flops
     - DP16KD
     - LUT4 equivalents
   * - ce30d6e, before the count
     - 2,006
     - 419
     - 102
     - 1,928
     - 12
     - 3,252
   * - 0d5a93e, with the count
     - 2,222
     - 453
     - 102
     - 2,091
     - 12
     - 3,536

Synthesized alone in the same way, ``pg_lane_interferers`` takes 121 of
them (49 LUT4 and 36 CCU2C), the back stage 96 more than before and the
front stage 38 more. The largest single part is the record's load into the
point register, because the back stage without it takes 104 LUT4 less. The
stage queue stays at two EBR with its 72-bit entry.

Synthesized the way the image is (``read_slang``, comparisons mapped to
LUTs, ``synth_ecp5 -nowidelut``), lane 2 took 3,248 LUT4, 392 CCU2C,
105 DPR16X4, 2,385 flip-flops and 12 DP16KD at 163c194, when the front
modules below were counted. The back stage's later area cuts brought the
lane to the 2,006 LUT4 and 1,928 flip-flops of the table above, so that
older figure, which was once compared with the image's lane row, is not the
lane's size today. The front of the lane, each module synthesized alone in
the same way, took the figures below.

.. list-table::
   :header-rows: 1

   * - Module
     - LUT4
     - CCU2C
     - DPR16X4
     - DP16KD
     - Positions
   * - ``pg_lane_front``
     - 673
     - 182
     - 0
     - 0
     - 1,037
   * - ``pg_lane_schedule``
     - 260
     - 101
     - 16
     - 4
     - 558
   * - ``pg_lane_queue`` (108 bits)
     - 28
     - 20
     - 27
     - 3
     - 230
   * - ``pg_lane_fifo`` (70 bits)
     - 8
     - 9
     - 0
     - 2
     - 26
   * - ``pg_counter_bank`` (14 counters)
     - 177
     - 16
     - 16
     - 0
     - 305

Counters
--------

The 14 counters are kept in a counter bank (``pg_counter_bank``). Each
counter has a 4-bit pending count of its events, and a sequencer adds one
counter's pending count to its 32-bit count in a 14-word memory each cycle,
in round robin, and restarts that pending count from the event of the same
cycle. A counter is therefore folded every 14 cycles and holds at most 14
pending events, which 4 bits keep without wrapping. Every fold is written to
a second copy of the memory, which serves ``counter_data`` one cycle after
``counter_address`` and never delays the sequencer. The data is the count as
of a cycle between 3 and 16 cycles before the cycle in which it is
presented. Both memories map to LUTRAM, and they are not reset, so after a
reset the sequencer writes each count from zero in its first sweep and a
read of a counter not yet written returns zero.

.. list-table::
   :header-rows: 1

   * - k
     - Counter
     - Counted when
   * - 0
     - shots
     - a SHOT visit completes
   * - 1
     - returns
     - a RETURN of a completed SHOT visit is decided
   * - 2
     - accepted
     - a passing return reaches the threshold
   * - 3
     - code mismatches
     - the return misses its own code
   * - 4
     - neighbor
     - a neighbor interferer explains it
   * - 5
     - other head
     - another head's interferer explains it
   * - 6
     - window overflow
     - the shot has more than 32 interferers
   * - 7
     - below threshold
     - a passing return's score is below the threshold
   * - 8
     - points
     - a point is sent
   * - 9
     - points dropped
     - an accepted return after the shot's second point
   * - 10
     - queue full
     - a SHOT token reaches a full input queue
   * - 11
     - history port not ready
     - a visit, filled or not, is dropped
   * - 12
     - schedule overruns
     - a scan runs out of stored entries inside the window
   * - 13
     - filled visits
     - a filled visit completes

Verification
------------

``make lint-lane`` runs Verilator with ``-Wall`` for every ``LANE`` and
parses the lane with ``read_slang``. The waivers in ``rtl/lane/lint.vlt``
cover the shared package's unused helpers, the token fields that a lane
does not need (its head and the repaired flag), the zero bits of a read
candidate, which the lane replaces, and the unconnected ``rotation_open`` of
the interferer counts, because the back stage needs only ``record_send``.

``make unit-counters`` tests ``pg_counter_bank`` alone, in three sizes side
by side: 14 counters of 32 bits as in the lane, 8 of 8 bits and 3 of 5 bits,
the last two wrapping often. Events come sparse, dense, in bursts and on
every counter in every cycle, the read address is random in every cycle,
the memories start from random values, and the bank is reset eight times in
mid traffic. Every read must equal the model's count as of a cycle between
the counter count plus 2 and 3 cycles before the data, and every read once
the events have stopped must be exact. The testbench also asserts that each
pending count equals the events since that counter's last fold and stays
within both the counter count and its own width. ``make plant-counters`` builds
three faulty copies of the bank (a pending count one bit narrower, the event
of the fold cycle lost, and a read of a slot that the first sweep has not
yet cleared) and fails unless the test fails on each. Both are part of
``make test`` and take seconds.

``make unit-lane`` builds eight lanes with their halo links into
``tb_lanes`` and makes 21 short runs on 11 scenes made by ``pg_scene``, four
of them with half-bin bursts. The harness
stamps the tokens with the model's front end, acts as distributor with the
admission rule and the store age rule, answers the history ports with a
random latency and random ``hist_req_ready``, applies random
``point_ready`` and a random watermark lag, and compares every lane's
points, history writes and counters with the gate model. In every run it
also fails if a lane sends a halo pixel while the other lane of its head
reports an earlier epoch, or if the verdict port for trace capture
disagrees with the lane. In every cycle a verdict of each cause must come
with the pulse of that cause's counter and of the returns counter, the
verdict of a sent point must carry the point's channel, bin, index, score
and stamp bits, a neighbor reject must name a channel next to the return's
on the lane's own head, an other-head reject another head, and no other
verdict an explaining shot. The harness also fails a run in which the input
queue, the stage queue or the history slots read a RAM address in the cycle
that writes it. Two faults planted by hand in the RTL were
caught this way: a neighbor reject that reports the other-head shot (10 of
19 runs failed) and reject causes shifted by one (14 of 19). Two more,
a stage queue that also reads when the RAM holds nothing but the entry
pushed in that cycle and a history port that also reads the head slot as
its data arrives, each stopped the first run at once on lane 2. It fails a
run, too, in which the back stage holds a line buffer read for a write of
the same word, and a copy that read the open pixel's word in the cycle that
writes it failed all 19 runs on this check. Some runs add one condition,
given in ``mk/lane.mk`` as a harness option:

.. list-table::
   :header-rows: 1

   * - Option
     - Runs
     - Condition
     - Check
   * - ``--port-down CYCLE:LANE:CYCLES``
     - 12, 13, 20, 21
     - the lane's history port goes down, and the harness memory keeps its
       contents
     - without ``--exact-drops``, the points before the outage, the drop
       count and that points resume. The partner lane's edge-channel points
       and vote counters are left out, because the model does not know which
       shots were dropped
   * - ``--exact-drops``
     - 13, 20, 21
     - the harness records each visit that a lane drops, by the pulse of
       counter 11 and the position on the progress port, and gives it to the
       model with ``drop_shot`` once the model has taken the rejoin of the
       visit's epoch
     - everything equals the model's, the partner lane included. A run in
       which the port discards a write fails, because the model cannot
       follow it, and so does a run without a dropped visit
   * - ``--slow-rejoin HEAD:CYCLES``
     - 17
     - ``hist_req_ready`` of lane 2h + 1 is held low from its read of the
       last (16, b) before the head's first loss until CYCLES after the
       rejoin token is sent, the case "Rejoin with a slow lane" of the
       protocol models page
     - the other lane must take the rejoin during the hold, and everything
       must equal the model's
   * - ``--refuse P``
     - 18, 19
     - the harness refuses a share P of the SHOTs as a full queue would,
       still broadcasting them, and the model gets ``drop_shot`` with
       ``QUEUE_FULL`` for each
     - the model's counter 10 equals the refusals, the lane's own stays
       zero, and everything else equals the model's

The epoch check and the last two options were each seen to fail once. At
commit 2040546, before the lane held the first bin of an epoch, run 17
failed twice: lane 2 sent its halo pixel (15, 0) in epoch 3 while lane 3 was
in epoch 1, and lane 3's point at (16, 7) of the old epoch scored 3 against
the model's 4, because the new pixel had taken the halo entry of (15, 6).
With the model's QUEUE_FULL hook as it was before commit 1843225, which did
not fill the position, run 18 failed on the filled visit counter and the
history writes of every lane. A planted fault (the threshold compare changed
from at-or-above to above) was run once and made every lane's points
differ.

``make xcheck-lane`` builds one lane with ``tb_lane_xcheck`` in Icarus, sends
a rejoin and four shots, and fails if any control output (``tok_free``, the
valid outputs, the progress epoch or the counter read data) is unknown in a
cycle after reset. The counter address is swept at half the bank's slot
rate, so reads meet the slots that the first sweep after reset has not yet
written, and a copy of the counter bank that read such a slot from its
memory failed the check. The lane's own progress epoch is looped back as the other lane's,
because the first bin of an epoch waits for the other lane's rejoin. The
check passes at commit 52625ba, and a copy of the back stage without the
reset of ``point_valid`` failed it.

Runs 20 and 21 each fail on a copy of the lane with one rule of the back
stage taken out, two rules that no earlier run exercised. ``make plant-lane`` builds a copy of the lane for each
fault of ``tests/cases/lane_plants.txt``, runs the run that the fault names
and fails unless that run fails. It is part of ``make test`` and takes about
a minute, most of it in Verilator.

.. list-table::
   :header-rows: 1

   * - Plant
     - Rule taken out
     - Run and its case
     - Result
   * - ``rejoin_keeps_entries``
     - the own line buffer entries are emptied at a rejoin
     - run 20, scene ``rejoin_repeat``. Head 1 is lost in bin 2 of rotation
       2 and rejoins at rotation 2 again, because ``--renumber`` restarts
       its count. Lane 2's port is down through bins 0 and 1 of the new
       epoch, so at (c, 2) the only entries of bin 1 are those of the old
       epoch
     - lane 2's points differ at point 293, 466 against the model's 435.
       The top-level test ``pm_stale_halo`` fails on the same copy, as
       plant ``rejoin_keeps_entries`` of ``tests/cases/tb_plants.txt``
   * - ``own_keeps_current``
     - a candidate of the current rotation is left out of the own sources
     - run 21, scene ``long_outage`` (one bin a rotation). Lane 2's port is
       down for 15.6 rotations, so its pixels come back last written 16
       rotations earlier, with the tag of the current rotation
     - lane 2's points differ at point 59, 117 against the model's 113

Both cases need a history port outage. In the design the port goes down
only at an SRAM reset, for the 7.9 ms in which the SRAM wrapper clears every
word, so a rejoin that repeats a rotation number meets an old entry only if
the port is down from the start of the new epoch to about the bin at which
the old epoch was lost. A pixel read never holds a candidate of the current
rotation at all while the head receiver's rules and the clear hold, because
every pixel of a running head is rewritten once a rotation and the first
rotation of an epoch reads every pixel as empty. The rule that keeps such a
candidate out of the own sources is therefore tested only in the harness,
whose memory keeps its contents over the outage as if it had not been
cleared.

The runs do not fill a lane's own input queue (the refusals stand in for
the distributor's drop) or reach a schedule overrun, and no run checks the
overrun count against the model. The top-level test ``stall_recovery``
reaches overruns by holding every lane's history requests for 300 us, and
checks that the lanes catch up (see the verification page). Token streams that break the
head receiver's rules (RETURN tokens beyond the count, SHOT tokens while
lost) are handled as described above but are not tested. Run 12 keeps the
inexact check, because its outage discards a write. With
``--exact-drops`` it fails on the discarded write (1 write, 4 visits
dropped), which is how that check was seen to fail.
