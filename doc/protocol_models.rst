Protocol models
===============

The history's ordering protocol is checked in two Murphi models under
``model/murphi``, one of the messages across the crossing to the SRAM
wrapper and one of the lane pipeline cycle by cycle. A variant of the
crossing model adds the SRAM reset command of the core side. All three are
explicit-state models at the smallest size at which requests collide, and
each checks ownership, data, order and deadlock. The rules that they settled are in the
gate algorithm page, and each counterexample is listed below as a testbench
case.

The cut of a long gap to the fill limit has a model of its own, of both
lanes of a head at the level of their units (see Lane jump model below).
The resend rule of the command decoder has a message model of its own (see
Resend table model at the end of this page).

Running the models
------------------

You run ``make model``. It needs ``rumur`` (the Debian package of that name)
and ``gcc``, generates each verifier, compiles it with
``gcc -std=c11 -O2 -mcx16`` and runs it with two threads and a limit of
300 s. A missing tool, a failed step, a time-out or a report without the
``No error found`` line and a state count fails the target. The verifier
logs and error traces are left in ``build/murphi``.

``make model-plant`` runs a copy of a model with one protocol switch turned
off for each planted bug, and fails unless every copy reports an error.

``model/murphi/check.sh MODEL BUILD_DIR [SETTING...]`` runs one model. A
setting ``NAME=VALUE`` changes a constant and a bare ``NAME`` turns a
switch off, so you can rerun a counterexample, for example
``model/murphi/check.sh model/murphi/lane_pipeline.m build/murphi FILL_WAITS``.

.. list-table:: Runs of ``make model`` at commit eab24e2
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
   * - ``history_crossing``
     - 2 lanes, 2 pixels each, one request port per lane, a stage, shared
       queues of 2, SRAM pipeline of 2, 3 data values, 2 SRAM resets
     - 1,568,688
     - 14 s
   * - ``history_crossing_reset_command``
     - as above, with the reset command and the sequencer's hold
     - 2,648,534
     - 18 s
   * - ``lane_pipeline``
     - 1 head, 2 lanes of 2 channels, 2 bins, 3 rotation starts, queues of
       3, 1 SHOT lost on the link, 1 shot dropped for the history port, 1
       interruption, one return a shot, count records with BACK_CLOSE
     - 4,344,098
     - 146 s
   * - ``lane_pipeline``, ``LINK_DROPS=2``, ``NOT_READY_DROPS=0``
     - as above with 2 SHOTs lost on the link and no history port drop
     - 2,811,213
     - 95 s

The crossing models are those of commit 8f3f5ca, with the same state
counts. Before the count records (commit 760650d) the lane pipeline model
took 3,986,276 and 2,680,092 states (118 and 74 s), and before it read the
neighbors again for the return 1,448,647 and 999,177 (43 and 31 s).

History crossing model
----------------------

``history_crossing.m`` holds two lanes, each offering one request at a
time on its port, the core-side round-robin arbiter with its stage, one
shared request queue across the crossing, the SRAM pipeline, the array, one
shared read-data queue back, and the reset handshake of the SRAM domain.
Lane 0 owns pixels 0 and 1 and lane 1 owns pixels 2 and 3. A lane takes a
shot on either of its pixels, reads it, waits for the data and writes it
back with the next data value, so every shot is a read followed by a write
of the same pixel and one lane can read a pixel right behind its own write.
The arbiter moves one request per step from a lane's port into the stage,
and the stage enters the shared queue in the same step or a later one. A
queue entry carries its lane, and read data carries its lane and pixel.

.. list-table:: Checks
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - every request in the shared queue is for a pixel that its lane owns,
       and the arbiter asserts it at every take
   * - Data
     - read data equals the lane's last write of that pixel, or zero after
       the clear
   * - Order
     - read data carries its pixel and must match the lane's open pixel
   * - Messages
     - read data at a lane without a read outstanding, a reset message at a
       side that does not expect it and an overflowing queue are errors
   * - Deadlock
     - no state without a move, and each lane can always finish its shot
       (a liveness property)

The model settles these points of the design:

* One pipeline slot holds one whole four-word request. A read samples the
  array when it is loaded and a write reaches the array when it leaves the
  pipeline, the worst case of the word timing, so a read loaded behind a
  write to its pixel returns stale data unless it is held.
* The arbiter marks a read that follows a write of the same pixel in the
  stream, comparing it with the request taken before it, which may still
  be in the stage. The SRAM side holds a marked read at the queue head
  while a write is in the pipeline, which stands for the write shadow. A
  read with another request between it and its write needs no mark,
  because the pipeline is two requests deep. Compared only with the last
  request in the queue, the mark misses a write still in the stage
  (``MARK_FROM_STAGE``).
* A held read blocks the whole stream, not only its own lane. The model
  finds no deadlock, because the write that holds it always leaves the
  pipeline.
* The shared read-data queue has no back-pressure, and every entry goes to
  its lane at once. The model bounds it only through the lanes' single open
  pixel (at most one read per lane outstanding, an invariant), which makes
  two entries enough. The design's bound is a rate, which the model cannot
  express, so it is derived in the SRAM wrapper page and checked by the
  unit testbench.
* The reset handshake has three messages: a reset (SRAM to core), cleared
  (core to SRAM) and ready (SRAM to core). The SRAM side takes no request
  from its reset until cleared arrives, then clears the array and sends
  ready. A reset during a handshake restarts the SRAM side without a second
  reset message, because a second one would be answered twice.
* At the reset message the core side empties the lanes' ports, the stage
  and both shared queues. A lane whose read is outstanding drops its shot, and a lane whose data has
  arrived never queues the write of that shot. The model has no points or
  counters, so the lane page settles what else happens to such a shot: it
  is processed normally and only its write is discarded.

SRAM reset by command
---------------------

``history_crossing_reset_command.m`` is the history crossing model with the
SRAM reset taken from the core side, as the reset command does. The core
side closes its request ports in the cycle in which it issues the command,
and the sequencer holds the SRAM domain in reset until the core side has
taken every status message that was on its way when the reset asserted,
the reset message included. The ports open again at the end of the hold,
and the core side then waits for ready as before. Every request that the
core side accepts is checked against the SRAM side, which must be running
and out of its hold. This is the rule that the crossing model leaves out
(see below). The ports close at the arbiter's take, which is where a
request is accepted. Its five protocol switches are planted by ``make
model-plant``.

.. list-table:: Runs at commit 8f3f5ca, ``make model`` and ``make model-plant``
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time
   * - ``history_crossing_reset_command``
     - no error
     - 2,648,534
     - 18 s
   * - ``SAME_ADDRESS_HOLD`` off
     - a read right behind the lane's own write returns the old data
     - 15,335
     - 1 s
   * - ``MARK_FROM_STAGE`` off
     - a read taken while its lane's write is still in the stage is not
       marked and returns the old data
     - 5,804
     - under 1 s
   * - ``CLEAR_CORE_SIDE`` off
     - deadlock
     - 2,555
     - under 1 s
   * - ``CLOSE_AT_COMMAND`` off
     - the command, the reset, and a lane's request taken while the SRAM
       side is in reset
     - 56
     - under 1 s
   * - ``HOLD_DRAINS`` off
     - the command, the reset and the end of the hold before the reset
       message reaches the core side, then a lane's request taken while
       the SRAM side waits for cleared
     - 122
     - under 1 s

The size is that of the crossing model. The failing runs stop at the first
error that either of the two threads finds, so their state counts change
from run to run.

Lane pipeline model
-------------------

``lane_pipeline.m`` holds the two lanes of one head, reduced to two
channels each (lane 0 has channels 0 and 1, lane 1 channels 2 and 3), so
channel 1 plays channel 15 and channel 2 plays channel 16. One rule is one
core cycle of both lanes, and every table read in a cycle sees the state at
its start. A lane has its token queue, the back stage (idle, halo wait,
read, read wait, own sources write, return wait, score, write), the next
position of its channels for the fill, its epoch, the line buffer with two
entries per own channel and two for the halo channel, the progress report
and the halo link register. A visit goes to the line buffer entry of the
parity of its position, as in the design, so consecutive visits of a
channel alternate. The sender
drives the halo pixel and the progress report in the same cycle, and the
other lane sees both in the next one and tags the halo entry with the
reported epoch. Own entries are emptied at each new epoch and halo entries
never, as in the lane design.

The stream is the head's firing order of SHOT tokens with ROTATION, LOST and
rejoin ROTATION tokens. In any cycle it can deliver the next SHOT, lose it
on the link, start the next rotation, flag the head lost, rejoin at a
rotation start, send a LOST and a rejoin at once (a restarted receiver) or
end after a loss. A ROTATION token goes to both lanes, and each lane's copy
carries the incomplete mark when the SHOT of that lane's last position of
the rotation did not reach it, as the front stage marks it. Every rejoin
starts at rotation 0, so rotation numbers repeat across epochs. A lane can
also drop the SHOT at its queue head because its history port is not
ready. The read data of a lane can be late by any number of cycles.

After the take the back stage writes its own sources word, waits for the
shot's return, which at a visit of the edge channel can be late by any
number of cycles, and then reads the neighbors c - 1, c and c + 1 from the
line buffer again to score it, while it writes the open pixel's word. A
filled visit has no return. The line buffer has one write port, and a halo
pixel takes it in the cycle in which it arrives, so a write of the lane's
own waits a cycle. The RAM returns the old word when a read meets a write of
the same word, and the back stage has no bypass for that case, so the model
requires that no read meets such a write.

Each lane keeps the count record of its open rotation: its number, a count
of verdicts and the GAP flag. The back stage sends a one-cycle pulse for
each scored return and for each filled or dropped visit, with the visit's
rotation, and the counts take it in the next cycle, as
``pg_lane_interferers`` takes the back stage's flops. A gap pulse sets GAP
only when its rotation is the open one. A rejoin opens a rotation. A
ROTATION or LOST token taken while a rotation is open sends the back stage
into BACK_CLOSE, which takes no entry and ends after any number of cycles,
once the point register is free (the read data input stands for it in that
stage) and no pulse is on its way to the counts. Its last cycle loads the
record, and a ROTATION token then opens its rotation with zero counts. A
LOST token steps the epoch as it is taken, before BACK_CLOSE.

A reference kept in stream order records, per epoch, which SHOTs reached a
lane and which were dropped there. A pixel counts as visited when its SHOT
reached the lane and was not dropped, or when a later SHOT of its lane in
the same epoch came, so that the fill visited it. When a lane scores a
shot's return, every neighbor that the line buffer shows present must be
exactly one that the reference shows visited at the predecessor position.
The return can come any number of cycles after the read data, so the
neighbors must still be in place then. When a record loads, its count must
equal the visits of the rotation whose SHOT reached the lane and was not
dropped, and GAP (with the incomplete mark) must be set exactly when a
position of the rotation was dropped or filled, or, at a ROTATION close, was
never reached.

.. list-table:: Checks
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - a lane takes only SHOTs of its own channels and writes only its own
       pixels. The halo pixel is never written
   * - Data
     - the neighbor set of every voted shot equals the reference when its
       return is scored. No read of a halo entry meets the write of that
       entry, and the own sources and the open pixel's word are written
       before they are read. Every record's count and GAP equal the
       reference of its rotation
   * - Order
     - SHOTs reach a lane in firing order, the open pixel is read once
       before its write, and ROTATION, LOST, rejoin and SHOT tokens meet a
       lane in a state that expects them. A rejoin finds no rotation open,
       and no rotation is left open after the last LOST token
   * - Deadlock
     - no state without a move, and after the last LOST the lanes drain
       without further tokens. A cycle without a stall that changes no lane
       is an error, so BACK_CLOSE must end once its point register is free

The model settles these points, besides the rules in the gate algorithm:

* The halo wait comes before the read, and the neighbors are read from the
  line buffer after the read data returns, at least two cycles after the
  release, so the halo pixel sent with the report is already written.
* A filled visit reports progress like a shot, and a shot dropped because
  the history port is not ready reports progress without a halo pixel.
* The neighbors stay in place from the take until the visit completes,
  however late the return, because the lane writes its own entries only at
  the completion and the other lane's next edge visit waits for this one's
  report. A lane that reported a visit, progress and halo pixel, at the take
  would let the other lane's next edge visit overwrite the halo entry under
  the read (``REPORT_AT_COMPLETION``). Compared only at the take, as the
  model did before, that report passes (3,962,637 states, no error).
* The own sources word is written in the cycle after the take, and that
  write waits while a halo pixel arrives. Without the wait, the first
  return reads own sources that were never written (``OWN_WRITE_WAITS``).
* A SHOT is admitted with two free entries, the shot and one spare, which
  stands for the six of the distributor. The stream waits for room instead
  of dropping a SHOT for a full queue, because that drop leaves the same gap
  in the firing order as a SHOT lost on the link.
* BACK_CLOSE may hold the back stage for any number of cycles without a
  deadlock or a wrong neighbor, also while the other lane waits at the first
  position of a new epoch, because nothing that BACK_CLOSE waits for
  depends on the other lane.
* The close does not have to wait for a pulse. The last pulse of a rotation is
  counted no later than the cycle in which the back stage takes the closing
  entry, so it is in the counts before BACK_CLOSE starts, and a
  copy of the model without that wait (``CLOSE_WAITS_PULSES`` off) passes
  with the same 4,344,098 states. The lane page gives the same reason for
  the RTL.
* Whether a LOST entry steps the epoch at its take or when its record loads
  makes no difference at this size. A copy that steps it at the load
  (``EPOCH_STEPS_AT_TAKE`` off) passes with 4,267,852 states. The lane steps
  it at the take, which releases the other lane sooner.

Findings
--------

Each finding has a protocol switch in the model. ``make model-plant`` turns
it off and must see the error.

.. list-table::
   :header-rows: 1

   * - Switch
     - Counterexample without it
     - Settled rule
   * - ``RELEASE_AFTER_JOIN``
     - Lane 0 takes the rejoin and releases its wait at (1, 0) at once,
       while lane 1 is still on (3, 0) of the old epoch. The new pixel
       (1, 0) pushes (1, 0) of the old epoch out of lane 1's two halo
       entries, and lane 1 votes (2, 1) of the old epoch without it
     - a wait for a position before the epoch began is released only once
       the other lane reports the same epoch
   * - ``HALO_EPOCH_CHECK``
     - Lane 1 keeps the halo pixel (1, 0) of the old epoch. The new epoch
       starts again at rotation 0 and lane 0 drops its (1, 0) for the
       history port, so lane 1 counts the old pixel at (2, 1)
     - a halo entry keeps the epoch reported with it and counts only in
       that epoch
   * - ``CONTROL_TOKENS_WAIT``
     - A restarted receiver sends a LOST and a rejoin at once while lane 0
       holds two SHOTs. The rejoin finds no free entry and is dropped for
       lane 0, which then takes SHOTs of a head that it sees as lost
     - a ROTATION or LOST token is sent only when both lanes of its head
       have a free entry, and waits otherwise
   * - ``LOST_ADVANCES_EPOCH``
     - (2, b - 1) and (3, b - 1) are lost, (1, b) arrives and the head is
       lost for good. Lane 0 waits for lane 1 forever if only a rejoin
       advances the epoch
     - already settled: a LOST token completes the lane's epoch
   * - ``FILL_WAITS``
     - Lane 1 fills (2, 0) of the next rotation without waiting and pushes
       (2, 0) of the current rotation out of lane 0's halo entries while
       lane 0 still needs it at (1, 1)
     - already settled: a filled visit of channel 15 or 16 waits like a
       shot

The control token finding contradicts the admission rule of the bridge,
which drops a ROTATION or LOST token for a lane with no room. A SHOT is
admitted with 6 free entries and takes 5 with its RETURN tokens, so a lane
can be left with 1. A LOST token followed at once by the rejoin, which the
bridge sends for a restarted receiver, needs 2.

Since the neighbors are read again for the return, ``RELEASE_AFTER_JOIN``
and ``FILL_WAITS`` are first caught as a halo pixel written into the entry
that the other lane reads in the same cycle, which is the same early halo
pixel as in the counterexamples above, met at the read.

Planted bugs
------------

Besides the findings, ``make model-plant`` removes seven rules of the
specification and the lane page, and moves the report of a visit to its
take:

.. list-table::
   :header-rows: 1

   * - Run
     - Removed
     - Error
   * - ``history_crossing``, ``SAME_ADDRESS_HOLD``
     - the hold of a marked read
     - a read loaded right behind the lane's own write returns the old data
   * - ``history_crossing``, ``MARK_FROM_STAGE``
     - the comparison of the mark with the request in the stage
     - a read taken while the write is in the stage returns the old data
   * - ``history_crossing``, ``CLEAR_CORE_SIDE``
     - clearing the core side at an SRAM reset
     - a lane waits for ever for read data lost in the pipeline (deadlock)
   * - ``lane_pipeline``, ``EPOCH_RELEASE``
     - the release of a wait for a position before the epoch
     - both lanes wait at the first bin of the epoch (deadlock)
   * - ``lane_pipeline``, ``REPORT_AT_COMPLETION``
     - the report of a visit at its completion. It is made at the take
     - lane 1 takes (2, 1) and reports it. Lane 0 is released at (1, 0) of
       the next rotation, takes it and sends its halo pixel into the entry
       of (1, 0) of this rotation in the cycle in which lane 1 reads that
       entry for its return. Without the check of reads that meet a write,
       the return finds the neighbor absent (300,862 states, 7 s)
   * - ``lane_pipeline``, ``OWN_WRITE_WAITS``
     - the wait of the own sources write for an arriving halo pixel
     - the return reads own sources that were never written
   * - ``lane_pipeline``, ``CLOSE_HOLDS_TAKE``
     - the hold of the take in BACK_CLOSE. The record waits for the point
       register while the back stage goes on with the next rotation's
       shots, and control tokens wait for the record
     - lane 0 takes the ROTATION token, its record waits, and the lane
       scores the first shot of the next rotation. The record then loads
       with that verdict in its count (record count differs from the
       reference)
   * - ``lane_pipeline``, ``GAP_OPEN_ROTATION_ONLY``
     - the compare of a gap pulse's rotation with the open rotation
     - the SHOT of lane 0's last position of rotation 0 is lost. The
       incomplete mark sets GAP on rotation 0, and the fill, made at the
       lane's first SHOT of rotation 1, sets GAP on rotation 1 too (IC-16,
       record GAP differs from the reference)

What the models leave out
-------------------------

* RETURN tokens are not modeled. A shot has one return, which keeps its
  pixel open for as long as it is late. More returns only read the same
  entries again later, and the other lane sees nothing of them before the
  completion. A shot with fewer RETURN tokens than its count, which the
  lane closes at its next token, is not checked.
* The design scores a return in six cycles and reads c - 1, c and c + 1 in
  three of them. The model reads all three in one score cycle, which the
  late return already places at any distance from the take, and only a
  return at the edge channel is late, because only that visit reads a word
  that the other lane writes. The open pixel's word is written in the
  return wait and the score cycle, two cycles against the design's four,
  and no halo pixel arrives in two cycles running, so the model finds no
  miss there.
* The own sources word and the open pixel's word are two flags, and the
  model has no candidates or ranges, so it checks where the words are
  written and read, not what they hold. The lane harness compares the
  scores with the bit-exact model.
* Parameters, the front stage, the schedule store and the watermark are
  left out. The SHOT at the queue head is taken at once, and the incomplete
  mark is set by the stream from what it delivered.
* The count record holds one count, of scored returns, in place of four
  counts by explaining head, because the model has no interferers. FIRST,
  LOST and OVERFLOW are not checked, and COUNT_ENABLE is always set, so
  every close waits in BACK_CLOSE for any number of cycles. In the lane a
  close without a record, and a ROTATION or LOST entry with no rotation
  open, pass BACK_CLOSE in one cycle, which the model leaves out. Drops are
  made at the take, so a drop pulse does not arrive late in the model.
* The lane pipeline model has an ideal history. The crossing model checks
  the history separately, with any address order, while the real lanes
  revisit a pixel only after every other pixel of their channels.
* A reset of the core domain is not modeled, and neither is the 7.9 ms
  clear, which is one step.
* The crossing model takes the lanes' requests into the one request stream
  directly. The registered merge of each lane pair in front of the stream
  (DR-38) is not modeled; it keeps each lane's order and is covered by the
  SRAM wrapper's unit test and planted faults, not by a model run.
* The crossing model takes a request that the core side accepts between an
  SRAM reset and the arrival of the reset message, and then discards it.
  The specification's rule that no port accepts a transfer while the logic
  behind it is in reset needs the core side to go not-ready in the cycle in
  which it issues the SRAM reset command, which is the only way the SRAM
  domain is reset alone.
* Epochs and rotations do not wrap. The lanes compare 8-bit epochs, which is
  exact while the two lanes of a head are fewer than 128 epochs apart, and
  24-bit rotations.
* The lane pipeline model never reaches the fill limit of 32 positions. The
  lane jump model covers it.
* Larger budgets are not part of ``make model``. Two SHOTs lost on the link
  together with a history port drop gave 6.3 million states and 257 s in an
  earlier version of the model, too close to the limit, so it is split into
  the two runs above. More than one interruption of the head and four or
  more lost SHOTs were not run.

Lane jump model
---------------

A lane fills at most 32 positions before a SHOT. When refusals for a full
queue leave a longer gap, the front stage starts the fill 32 positions
before the SHOT, and the positions between its expected position and the
fill start are skipped. ``lane_jump.m`` checks the two rules that make this
jump safe:

* The drain. The front stage holds the first fill after a jump until the
  history unit has no slot in use and the back stage holds no visit. A
  write still pending then goes out ahead of the fill's read, because the
  port offers writes first, so the read is sent after every earlier
  visit's write. The model accepts each write as its visit completes. The
  RTL drains in the same way before every visit that breaks the sequence
  of positions, which the model covers only at the jump.
* The skip report. When the back stage takes the entry of the first fill
  after a jump, it reports the position just before that fill, the last
  skipped one, as completed on its progress port. The report comes before
  the fill's own halo wait and sends no halo pixel.

The model holds the two lanes of one head, each reduced to two channels as
in the lane pipeline model, so channel 1 plays channel 15 and channel 2
plays channel 16. Each lane has its token queue, the front stage with its
expected position and fill, the history slots in allocation order, the
back stage, its progress report and its two halo entries. The distributor
fires the head's SHOTs in order and refuses a SHOT whose lane has fewer
than two free entries, so a stalled lane soon has a gap longer than
``MAX_FILL``. After the last SHOT a LOST token waits for room in both
lanes, and the back stage steps its epoch when it takes it, which releases
every halo wait for that lane.

Unlike the lane pipeline model, one rule moves one unit of one lane, so
every relative timing of the two lanes, the distributor and the history
port is explored. The read of a visit is sent with its slot allocation,
the earliest that the history unit can send it, and a visit frees its slot
when the back stage takes it after the halo wait. Reads therefore run up
to ``SLOTS`` visits ahead of the write-backs, as in ``pg_lane_history``.
The back stage writes the pixel back when it completes the visit and
reports progress and the halo pixel in the same step.

.. list-table:: Runs of ``make model`` at commit ddb63e4
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
   * - ``lane_jump``
     - 1 head, 2 lanes of 2 channels, 2 bins, 2 rotations (16 SHOTs),
       queues of 2, 2 history slots, ``MAX_FILL`` 2
     - 4,761,965
     - 16 s
   * - ``lane_jump``, ``MAX_FILL=1``
     - as above with a fill of 1 position
     - 7,046,273
     - 25 s
   * - ``lane_jump``, ``SLOTS=3``
     - as above with 3 history slots
     - 6,877,638
     - 26 s
   * - ``lane_jump``, ``BINS=1``, ``SLOTS=1``, ``ROTATIONS=4``
     - one bin a rotation, so the halo neighbor is in the rotation before,
       1 history slot, 4 rotations
     - 2,478,650
     - 7 s

The sizes are scaled from the design. A lane has 16 x B positions a
rotation and four history slots. Its reads may run ahead of the
write-backs only because consecutive visits of a pixel are more positions
apart than there are slots. The model keeps this with four positions a
lane rotation against two or three slots, and two positions against one
slot at one bin. ``MAX_FILL`` of 2 is half a lane
rotation. The design's 32 positions are one lane rotation at two bins and
less at more bins.

.. list-table:: Checks
   :header-rows: 1

   * - Property
     - Check
   * - Read order
     - no read of a pixel is sent while an earlier visit of that pixel is
       in a slot or in the back stage, so every read returns the pixel as
       its previous visit wrote it
   * - Data
     - at the take and at the completion of every edge visit, the other
       lane's front stage has settled the halo neighbor, and the halo entry
       holds it exactly when it was visited. A skipped position must read
       as absent
   * - Order
     - SHOTs reach the front stage in firing order, and no progress report
       moves back
   * - Deadlock
     - no state without a move. The terminal rule is enabled only once
       every token is taken and both lanes are past the LOST token, so a
       lane that stops anywhere else is a deadlock

Ownership holds by construction here, because each lane numbers only its
own positions. The lane pipeline model checks it.

Settled points
^^^^^^^^^^^^^^

The model had to settle these points, which the rule leaves open:

* The first fill carries a mark from the front stage through its slot to
  the back stage, and the reported position is the fill start less one, in
  the lane's own order. That position can be on any channel of the lane.
  The other lane compares at-or-past, so the report passes every skipped
  edge position.
* The report must come at the take of the entry. In the counterexample
  below both first fills are edge visits that wait at the halo, so a report
  after the wait, or at the completion, would stop both lanes in the same
  way.
* The skip report never moves a lane's progress back, because the back
  stage completes its visits in order and the drain has emptied it. The
  model asserts this for every report.
* The drain holds only the first fill. The later fills and the SHOT's own
  visit run ahead of the write-backs again, because from the fill start on
  the positions are consecutive and a pixel's visits among them are a lane
  rotation apart.
* The model accepts a write with the completion, so the drain's wait for
  no pending write is always met. The history port sends a pending write
  ahead of every read, so a later acceptance would let no read pass it,
  and that term of the drain is not needed for the read order.
* A skipped edge position sends no halo pixel, and the other lane's entry
  of that parity keeps an older bin, so the neighbor reads as absent.
* The drain waits for the back stage, which can wait at the halo for the
  other lane while that lane drains. No run found a deadlock in it.

Lane jump plants
^^^^^^^^^^^^^^^^

``make model-plant`` turns each switch off at the model's own size and at
one bin a rotation, and must see an error. The traces below come from a
run with one verifier thread (``MURPHI_THREADS=1``). Positions are
(channel, bin, rotation).

.. list-table::
   :header-rows: 1

   * - Switch
     - Counterexample without it
   * - ``JUMP_DRAINS``
     - Lane 0 visits (0, 0, 0), and its next SHOT is (1, 0, 1). The fill
       starts at (1, 1, 0) and (1, 0, 0) and (0, 1, 0) are skipped. The
       back stage takes (0, 0, 0) and frees its slot, and the front stage
       sends the fill (0, 0, 1), whose read of pixel (0, 0) goes out before
       the write of (0, 0, 0). Error: read sent before the write of the
       previous visit (7,354 states)
   * - ``SKIP_REPORT``
     - Lane 0 visits (0, 0, 0), takes SHOT (1, 1, 1) and fills from
       (1, 0, 1). Lane 1 visits (2, 0, 0), takes SHOT (2, 1, 1) and fills
       from (2, 0, 1). Lane 0's fill (1, 0, 1) waits for lane 1 at or past
       (2, 1, 0), which lane 1 skipped, and lane 1's fill (2, 0, 1) waits
       for lane 0 at or past (1, 1, 0), which lane 0 skipped. Both reports
       stay at bin 0 of rotation 0. Error: deadlock (1,211,941 states)

At full size the second trace is the deadlock that stops head 0 after a
stall of about 500 us, and the first is of the same kind as the stale read
that a 700 us stall gives at lane 0.

Two more copies were run once by hand to check the checks themselves.
A skip report of the first fill's own position, one too far, fails with a
halo neighbor that differs from the reference (21,979 states), and a halo
release one position early fails with a neighbor that is not yet settled
(7,394 states).

What the jump model leaves out
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* Epochs, rejoins, ROTATION tokens and the count records. The records of
  the rotations that a jump touches leave late with GAP, and the model
  does not check them.
* The own channels' line buffer entries. A skipped own position leaves its
  entry with an older bin, like a halo entry, and the back stage completes
  own visits in order.
* Cycle timing and the line buffer's write port, which the lane pipeline
  model checks. This model moves one unit a step.
* SHOTs lost on the link, drops for a history port that is not ready,
  RETURN tokens and the SRAM side of the history port, which the crossing
  model checks.
* The bit-exact model. Its report of the last skipped position is not
  checked here, only through the points and records that the testbench
  compares with the RTL.
* Larger sizes. The model's own size with three rotations ran past the
  300 s limit. ``MAX_FILL=3`` at two rotations passes with the skip report
  off (4,056,742 states), because no gap there is long enough for both
  lanes to jump past each other's edge positions, so that size is not a
  plant.

Testbench cases
---------------

Each counterexample is a case for the top-level or unit testbench. Compare
points and lane counters with the bit-exact model unless noted.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
     - Test
   * - Same-address hold
     - lane L writes pixel P and reads P right behind it in the request
       stream, the other lanes held; in the SRAM wrapper alone, also with
       requests of other lanes between
     - the read returns the written pixel, and the write shadow holds it
     - ``pm_same_address``, and ``make sram-test`` and ``sram-faults``
       (``no_hazard_mark``, ``no_write_shadow``)
   * - Read lost to an SRAM reset
     - SRAM reset while a lane's read is in the SRAM pipeline, and while its
       data has arrived and the write is not yet queued
     - a shot whose read was in the pipeline is dropped (counter 11). A shot
       whose data had arrived is processed and its points are sent, but its
       write is discarded and counter 11 does not count it. No read data
       arrives after the reset, the next read of the pixel returns zero, no
       lane hangs
     - ``pm_sram_reset`` (outside CI)
   * - First bin of an epoch
     - rejoin at a rotation start after a mid-rotation loss
     - (15, 0) and (16, 0) complete without waiting for the old epoch
     - ``pm_first_bin``
   * - Rejoin with a slow lane
     - loss and rejoin while lane 2h + 1 is held by its history port just
       before (16, b) of the old epoch
     - (16, b) of the old epoch still counts (15, b - 1), and (15, 0) of the
       new epoch waits until lane 2h + 1 has taken the rejoin
     - ``pm_slow_rejoin``, and ``make unit-lane`` run 17
   * - Stale halo pixel
     - head that restarts its rotation count at each rejoin, (15, 0)
       completed in the old epoch, then (15, 0) of the new epoch dropped for
       a history port not ready
     - (16, 1) of the new epoch has no (15, 0) neighbor
     - ``pm_stale_halo``
   * - Control tokens at a full queue
     - LOST and rejoin at once while lane 2h has one free entry (its history
       port held)
     - both lanes take both tokens and the new epoch matches the model. The
       bridge's present admission rule fails this case
     - ``pm_control_full``, and ``pm_control_held`` with the rejoin held
       longer
   * - Head lost during a halo wait
     - SHOTs (16, b - 1) to (31, b - 1) lost, (0, b) to (15, b) delivered,
       head lost with no rejoin
     - lane 2h completes (15, b) with (16, b - 1) absent and its points
       leave within the specification's 1 ms
     - ``pm_lost_halo_wait``, with the SHOTs refused for a full queue
   * - Filled halo position
     - SHOT (16, b + 1) lost and (17, b + 1) delivered while lane 2h is
       held at (15, b) by its history port
     - (15, b) still counts (16, b - 1)
     - ``pm_filled_halo``
   * - Last SHOT of a rotation lost
     - the SHOT of a lane's last position in rotation r lost on the link,
       or refused, then the next rotation complete
     - GAP on the records of r only, and every record equal to the model's
     - ``ic_last_shot``, and ``make unit-lane`` with a refusal forced on
       the last position in lanes 0 and 1
   * - Jump past both lanes' edge positions
     - head 0 alone, two bins, lanes 0 and 1 stalled until both queues
       refuse SHOTs for more than 32 positions, then each lane's next SHOT
       placed so that its first fill is an edge visit
     - both lanes go on, the skipped positions count as absent neighbors,
       and points and records equal the model's
     - not yet in the testbench
   * - Jump onto a pixel still in the back stage
     - a lane's last visit (c, b, r) and its next SHOT (c, b, r + 2) at
       two bins, so the first fill is the same pixel
     - the fill's read returns the pixel as (c, b, r) wrote it
     - not yet in the testbench
   * - Record held at the point port
     - a close while the lane's point port is held, with the next
       rotation's shots queued behind it
     - no result is taken until the record is in the point register, and
       the record and its place among the lane's points equal the model's
     - ``make unit-lane`` (point port held at random), ``ic_stall``

Resend table model
------------------

``resend_table.m`` checks the resend rule of the command decoder (see
Resent commands on the receive path page) at the level of messages. It
holds the hosts, the command ring, the decoder with its resend table and
kept responses, the packer's response port, the datagram handoff to tx and
the wire back to the hosts, and the resets of core, rx and tx and the
board reset. A source is a host, named by its IPv4 address and port. The
table is cut down to two entries against three sources, with the
replacement rule of the design: an entry of the source, else the free entry
of the lowest index, else the entry whose age is the highest. Ages are
renewed only when an entry is written.

A host has one command outstanding. It sends it, resends it with the same
sequence number any number of times until a response with that number
arrives, and only then sends a new command with the next number. A command
is a PLAIN command, whose run toggles one register and returns the new
value, or a RESET of core, of rx or of tx. A response is two words, the
header with the number and opcode, and a last word with the value, and the
kept copy is written word by word as the words enter the decoder's response
queue. The decoder takes one slot at a time, checks it against the table,
runs it or replays the copy, and waits until the packer has taken the last
word, which frees the slot. The packer takes a response only when the
handoff has room, commits it after its last word, and tx delivers the
committed responses in order.

Every reset can happen at any step, within a budget. A core reset clears
the ring, the decoder and the packer's uncommitted response, and a response
that was closing in the packer may still be committed. An rx reset clears
the committed slots that the decoder does not hold and takes no frame until
the held slot is done. A tx reset clears the handoff and drops the rest of
a response in mid-transfer. The board reset clears everything, the table
included. A RESET command writes DOMAIN_RESET as the page orders it, and
the decoder waits for its rx reset to assert or its tx reset to end.

A reference beside the model keeps the table as the page states it: for
each source whose response's last word has entered the queue, its number
and response, in the order of writing, removed when the source's next
command is checked, when a new source replaces it as the least recently
written, and at the board reset. A core reset removes nothing.

.. list-table:: Runs of ``make model`` at commit 67679af
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
   * - ``resend_table``
     - 3 sources, 2 entries, 2 sequence numbers, ring of 2 slots, handoff of
       2, 4 new commands, 2 resends, 1 RESET command, 1 reset from the port
       (core, rx, tx or board)
     - 4,698,278
     - 28 s
   * - ``PORT_RESETS=2``
     - as above with 2 resets from the port
     - 19,945,758
     - 130 s
   * - ``SOURCES=4``, ``ENTRIES=3``, ``COMMANDS=5``, ``RESENDS=1``
     - 4 sources against 3 entries, 5 new commands and 1 resend
     - 8,785,906
     - 72 s

.. list-table:: Checks
   :header-rows: 1

   * - Property
     - Check
   * - Run once
     - a command whose response the reference keeps is never run again. It
       must be answered from the copy
   * - Data
     - a resend is answered only from an entry that the reference keeps for
       its source and number, and the copy equals the kept response
   * - Cut response
     - after a core reset that cuts a response before its last word, no
       valid entry holds its source
   * - Board reset
     - no copy written before the board reset is answered after it (the
       reference is empty after the reset)
   * - Replacement
     - a new source replaces only the entry of the least recently written
       source, and only when no entry is free. A source has at most one
       valid entry
   * - Order
     - a host receives a response only for its current number or, while it
       waits, for its previous one, and the response to its current number
       is for the same command
   * - Deadlock
     - no state without a move. A terminal rule is enabled only once the
       ring, the decoder, the packer and the handoff are empty and no reset
       is pending, so a ring that cannot drain is a deadlock. Removing the
       packer's ``done`` made the run fail with a deadlock at 515 states

The model had to settle these points, which the page leaves open:

* A host never reuses a sequence number for a new command while an earlier
  command of the same number can still be kept, and it never gives up on a
  command. The table cannot tell a new command with a kept number from a
  resend.
* Responses leave in the order of their commands, because the ring, the
  decoder, the packer and the handoff each keep order. The host's order
  check depends on it.
* A core reset asked for by DOMAIN_RESET asserts with the write. In the
  design it asserts in the next core cycle, before the decoder can check
  another command.
* The decoder of a RESET of rx waits until its rx reset has asserted once
  since the write, and a request while rx or tx is already in reset is
  served at once by the reset that is running.
* An entry that is empty because its response was cut, or that a command
  has reserved, counts as free, and a new source takes it before any kept
  entry is replaced. A cut entry keeps its age and the name of its source,
  and only a valid entry matches a source.
* A response that was closing in the packer at a core reset may be
  committed or lost, because the packer's fill logic takes the core reset
  two cycles late.
* A committed response survives a core reset, as the packer page and the
  RTL have it (see the finding below).

Resend model findings
^^^^^^^^^^^^^^^^^^^^^

The model found no counterexample against the receive path page or the
decoder. Two weaknesses of the rule, which the page allows, were reached in
probes of the model and are not tested at the top level:

* A copy of a command that reaches the decoder after its source's entry was
  replaced runs again, even when its source already holds the answer.
  Source 2's PLAIN command is answered and kept, and a RESET of core from
  source 1 is answered and kept after it. While source 2's response is
  still on its way, source 0 sends a command and source 2 resends. Source
  2 then receives its response, source 0's command replaces source 2's
  entry as the least recently written, and the resent copy runs a second
  time. With four entries this needs commands of four other sources
  between the first run and the resent copy.
* A command that a core reset cuts after its register access and before its
  last response word is queued leaves no entry, so its resend runs it a
  second time. A WRITE then writes twice and a COMMIT arms twice.

A resend that waits in the ring behind its own RESET of core or rx is not
answered from the entry, as the page has it, because the reset clears the
ring with it. The host gets the kept response only when it resends after
the reset. This follows from the ring's rule for committed slots.

The datagram handoff to tx keeps its datagrams through a core reset, as
the packer page, ``pg_packer`` and the clocks and resets page have it, so
the response to a RESET of core survives the reset, and the model follows
them. The clocks and resets page said at first that a core reset clears the
handoff, and was corrected when the model was written.

Resend model plants
^^^^^^^^^^^^^^^^^^^

``make model-plant`` turns each switch off in the first run and must see
an error. The two verifier threads stop at the first error that either
finds, so the trace, and for ``TABLE_OUTLIVES_CORE_RESET`` the assertion,
can change from run to run. The errors below are those of the first
planted runs.

.. list-table::
   :header-rows: 1

   * - Switch
     - Removed
     - Error
   * - ``KEEP_AT_LAST_WORD``
     - the entry is written at the last word. It is written when the
       command is checked
     - a PLAIN command is checked and a core reset cuts its response. The
       entry stands without a response
   * - ``RESEND_KEEPS_AGE``
     - a resend leaves its entry's age. It renews it
     - sources 0 and 2 are kept, a resend of source 0 is answered, and
       source 1 then replaces source 2 instead of source 0, the least
       recently written
   * - ``TABLE_OUTLIVES_CORE_RESET``
     - the table outlives a core reset. The core reset clears it
     - a RESET of core is kept and a core reset follows, from the port or
       from its own write. Its resend runs again, or two new sources take
       both entries while the reference still keeps the RESET
   * - ``KEEP_BEFORE_RESET_WRITE``
     - a RESET without tx is kept before its DOMAIN_RESET write. It is kept
       after it
     - the RESET of core is answered and its response committed, the write
       resets the core before the entry is written, and the resend runs
       again
   * - ``BOARD_RESET_CLEARS``
     - the board reset clears the table
     - a RESET of core is kept, the board reset follows, and its resend is
       answered from the copy
   * - ``VALID_FOR_RESEND``
     - only a valid entry matches a source
     - a RESET of rx is checked, a core reset cuts it, and its resend
       matches the emptied entry and is answered from it

What the resend model leaves out
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* Commands with a payload shorter than 12 bytes and ARP requests, which are
  never kept or matched, and statuses. A refused or busy response is kept
  like any other, so it is a PLAIN command here.
* A RESET whose mask holds both rx and tx, RESETs of sram and the heads,
  which change nothing in the model, and more than one RESET command in a
  run.
* Frames lost on the way in other than to a full ring, an rx reset or a
  core reset, and responses lost on the wire other than to a tx reset. A
  lost frame is the same as a host that has not yet resent.
* The MAC address of a resend and the other bytes of a command, which the
  decoder does not compare.
* Response length. Every response is two words, and the queue holds both.
* Cycle timing, the ring's Gray counts and the register bus.
* Hosts that give up on a command or number their commands out of turn.
