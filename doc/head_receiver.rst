Head receiver
=============

Each head has its own receiver in its own clock domain. It captures the link,
finds the word boundaries, checks every word and writes the good ones into
its word FIFO towards the core. The core side watches the head and decides
when it is lost.

Capture and framing
-------------------

The forwarded 150 MHz clock drives an edge clock, an X2 input register on
each of DATA0, DATA1 and FRAME, and a divide-by-two that gives the head's
75 MHz logic clock. Each logic cycle therefore delivers four samples of each
pin, two clock cycles of the link, earliest first.

A word starts at a link cycle whose two FRAME samples are both high. The
receiver takes the 96 bits of the 24 link cycles from there, which may start
in either half of a logic cycle, and looks for the next start only after
them. A link cycle with only one FRAME sample high is a framing error and
starts no word.

Word checks
-----------

A word is good when its CRC is right, its type is known, its reserved bits
are zero, its return count is at most 4 and it passes the sequence check.
Only good words are forwarded. Every bad word counts once, as a CRC error, a
framing error or a sequence error, checked in that order.

The sequence check follows the firing order of the head (see the gate
algorithm). The receiver keeps the position of the last good SHOT, the
rotation number, the rotation's base shot number (shot number minus bin) and
the number of RETURN words still due to the last good SHOT.

.. list-table:: Sequence rules
   :header-rows: 1

   * - Word
     - Good when
   * - ROTATION
     - its number is the current rotation plus one (modulo 2^24) and the
       last good SHOT is in the last 64 positions of the current rotation
   * - SHOT
     - its position is after the last good SHOT and at most 64 positions
       after it, its bin is below B, and its shot number minus its bin is the
       rotation's base
   * - RETURN
     - its channel and bin are those of the last good SHOT, its index is
       above that of the SHOT's last good RETURN, and it is within that
       SHOT's return count

A RETURN whose SHOT was lost fails only because its SHOT was lost. Such a
RETURN is dropped and counted as an orphan, not as a sequence error. A RETURN
is an orphan when its channel and bin give a position after the last good
SHOT and at most 64 positions after it. Positions count on across the end
of a rotation, so position 0 of the next rotation follows position
32 x B - 1, and a RETURN of the next rotation's first positions after a
lost ROTATION word and SHOT is an orphan. Orphans are not bad words for the
loss rule.

A skipped RETURN index is a RETURN lost on the link and is not an error.
Requiring the next index instead would turn one bit error in RETURN 0 of a
four-return shot into four bad words (one CRC error and three sequence
errors) among the last 32, which is above the default loss error limit of 1,
so a single bit error would flag a healthy head lost for the rest of its
rotation. A SHOT
at bin 0 whose shot number is the base plus B, following the last 64
positions of the rotation, shows a lost ROTATION word. The receiver then
forwards a repaired ROTATION word with the next rotation number ahead of the
SHOT, and the base advances by B. The first good ROTATION sets the base from
the SHOT of bin 0 that follows it.

Rejoin
------

A lost head forwards nothing until it sees a good ROTATION word followed at
once by a good SHOT word of channel 0, bin 0. It then forwards the ROTATION
word with the rejoin flag and continues with the SHOT. The sequence state
starts from these two words. Every head starts lost. The receiver does not
rejoin while ``bridge_ready`` is low (see Loss after a rejoin).

While the head is lost, a word that fails the CRC or framing check is still
counted, and any other word is neither good nor an error. The good-word
counter counts the received words that are forwarded, so a repaired ROTATION
is counted only as repaired. The window of the last 32 words takes every
received word, also while the head is lost, and is not cleared at a rejoin.

A lost head does not rejoin while its window holds more bad words than the
loss error limit. The window is taken as it stands when the SHOT word of
channel 0, bin 0 arrives, before that SHOT enters it, so the ROTATION word
and the 31 words received before it decide. A SHOT refused by this rule is
neither good nor an error, and the search starts again at the next ROTATION
word. Without this rule a link that corrupts one word in ten
rejoins at almost every rotation start, because its ROTATION word and the
SHOT after it are both good in 8 of 10 places, and is flagged again a few
words later, so the head is never stale for long while its link is bad. With
the rule, every window of 32 words on such a link holds at least 3 bad
words, above the default limit of 1, and the head stays lost. Once the link
is clean, 32 good words (11 us at the full rate of 2.88 million words a
second) empty the window, and the head rejoins at its next rotation start as
before.

Word FIFO room
--------------

The receiver cannot hold its link, so it decides by the room in its word
FIFO which good words it writes, and it never writes into a full FIFO. The
bridge reports the room on ``fifo_free`` (see Speed bridge and distributor,
Word FIFOs), a count of free entries that trails the FIFO's reads by a few
cycles and its writes by one. The receiver decides at most once a word,
twelve head cycles apart, so every earlier write is in the count that it
sees.
Sixteen entries are kept for ROTATION words, so a shot is written only with
room for itself, its four RETURN words at most and the kept entries.

.. list-table:: Room rules
   :header-rows: 1

   * - Word
     - Written when ``fifo_free`` is at least
     - Otherwise
   * - SHOT, with the RETURN words that follow it
     - 21
     - the SHOT and its RETURN words are dropped
   * - ROTATION
     - 1
     - the receiver goes back to its search, which starts at this ROTATION
   * - repaired ROTATION and its SHOT
     - 22 for both, 1 for the ROTATION alone
     - with 1 to 21 free, the SHOT and its RETURN words are dropped. With
       none, the receiver goes back to its search
   * - rejoin ROTATION and its SHOT
     - 22
     - the receiver stays in its search

The decision for a SHOT covers its RETURN words, which are written or
dropped with it, so a RETURN word is never written without its SHOT. A word
dropped for room is neither good nor an error. It is not counted, and the
sequence check and the error window take it as if it had been written, so
the RETURN words of a dropped shot are not orphans.

A shot dropped for room reaches the lanes like a SHOT lost on the link. Its
position is filled without returns, and the lanes set GAP on the rotation's
record. Every ROTATION word that the receiver takes while live is written
until the kept entries are used up, so each SHOT that reaches a lane follows
the ROTATION of its own rotation. When a ROTATION finds no room, the
receiver writes nothing more until its rejoin, so the core sees a rejoin
from a head that it holds live, or first flags the head lost by the
good-word rule. Either way the lanes see a LOST token before the rejoin,
close the open rotation with the LOST flag and open the rejoin's rotation
with the FIRST flag. The rotations in between have no record.

Loss
----

The core side flags a head lost when any of these holds:

.. list-table:: Loss rules
   :header-rows: 1

   * - Rule
     - Limit
   * - no clock-alive toggle from the head domain
     - 1 us (50 core cycles)
   * - no good word
     - 6 us (300 core cycles)
   * - bad words among the last 32 received
     - more than the loss error limit (default 1)

Each flag is raised within 10 us of the fault, synchronization included.
The core emits a LOST token for the head into the token stream, marks the
head stale and tells the receiver through its loss count, and the receiver
goes back to its rejoin search. A good word that is still in the word FIFO
is then dropped.

Loss after a rejoin
-------------------

The core holds the head lost until the distributor takes the rejoin word,
and a rejoin can wait there for as long as a lane of its head has no free
entry, which has no bound (see Speed bridge and distributor, Distributor). The
receiver therefore leaves a rejoin only on a loss that the core flagged
after it took that rejoin.

The bridge reports the losses of each head on ``loss_state``, a two-bit
Gray-coded count of the changes of ``head_lost``. The count steps once at
every loss and once at every rejoin that the core takes, in the order in
which the core makes them, one core cycle after the change. It is even while
the core holds the head lost and 0 after a core reset. The receiver
synchronizes it with two flops and keeps the count that it saw when it sent
its rejoin. It goes back to its search when the count is even and two or
more steps past the kept count, modulo 4.

.. list-table:: Steps of the loss count after a rejoin
   :header-rows: 1

   * - Head in the core when the rejoin is sent
     - Steps that follow
     - Receiver
   * - lost (count even)
     - 1 when the rejoin is taken, 2 at the next loss
     - searches again at step 2
   * - live (count odd), after a head reset shorter than the loss limits
       or a ROTATION that found no room
     - 1 at the loss that the rejoin or a watchdog rule raises, 2 when the
       rejoin is taken, 3 at the next loss
     - searches again at step 3

A loss flagged before the take thus never undoes the rejoin, however long
the rejoin waits, and every loss after the take does. Two bits are enough.
The count moves on from a take only of this receiver's rejoin, and the
receiver sends no other rejoin until it searches again, so the count is at
most three steps past the kept count while the receiver is live.

A loss and a rejoin close together are ordered by the core. The core flags
no loss of a head that it holds lost, so a new loss comes at the earliest in
the cycle after the take, and it takes no word of a head in the cycle in
which it flags that head lost. The count therefore steps at most once a core
cycle, and each step changes one bit. Because the routed delay of every
crossing path stays below a head clock period (Clock crossings, Bound),
every sample that the receiver takes is a count that the core held, and the
samples never go backwards. A receiver that misses a step still reads the
later count by the same rule. A rejoin that is taken and followed by a loss
in the next core cycle sends the receiver back to its search, and the
rejoin of a restarted receiver that is flagged and taken in two successive
cycles keeps it live.

A core reset returns the count to 0, which the receiver cannot tell from an
ordinary step. The bridge therefore also drives ``bridge_ready``, a level
that is low from a core reset until the bridge has cleared its seed tables,
129 core cycles after the reset ends. The receiver synchronizes it with two
flops, searches again while it is low and does not rejoin, so a rejoin word
is never written into a word FIFO whose core side is in reset. The FIFO's
own reset handshake ends 3 core and 3 head cycles (about 100 ns) after the
reset, well before ``bridge_ready`` rises. After a head reset the receiver
needs a ROTATION and a SHOT word (24 logic cycles, 320 ns) before it can
rejoin, which is again longer than the FIFO's handshake.

Counters
--------

The receiver keeps its six counters (good words, CRC, framing, sequence,
orphan and repaired, in register order without the loss count) in an
8 x 32 memory (``pg_ram_1r1w``). Each counter collects its events in a
small pending count, and the memory adds one counter's pending count to its
stored value per head cycle, in turn, so every counter is folded once in six
cycles. A counter holds at most six cycles of events when it is folded, up
to 18 framing errors and 6 of any other kind. The first sweep after a reset
starts every count from zero.

The register block reads a counter by request. It sets ``counter_select``
and one core cycle later steps ``counter_request``, a two-bit Gray-coded
tag. Both arrive through a two-flop ``pg_sync``, and because the select
changed a core cycle earlier it has settled when the new tag leaves its
synchronizer. The receiver then takes the select and, at the next fold of
that counter, 2 to 7 head cycles later, loads the folded sum into
``counter_value`` and returns the tag on ``counter_answer``. The value is the
count of every event up to the cycle before that fold. It is held until the
next request, so the core samples it only after it has seen the returned
tag through its own synchronizer. A select above 5 reads the repaired count.
The receiver also returns the counter number that it took with the request
on ``counter_served``, set with the answer's tag and value and held until
the next answer, so the number always names the value beside it. The core takes an answer only when the tag and the counter number
both match its request, which drops the answer to a request left pending
across a core reset (see the registers page), and asks again under the
next tag.

A head reset returns ``counter_answer`` to 0 and ``counter_served`` to 7,
a number that no request asks for, so the core never takes the reset state
as an answer, even for a request of counter 0 under tag 0. The reset leaves
``counter_value`` as it was, so a reset that asserts while the core samples
the value cannot change it. After power-up it is undefined until the first
answer, and the core never samples it while ``counter_served`` is 7. The
request and answer logic is ``pg_counter_answer``, which ``pg_rx`` uses as
well.

.. list-table:: Counter ports of ``pg_head_rx``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Content
   * - ``counter_request``
     - in
     - 2
     - request tag from the core, Gray-coded, stepped once per request
   * - ``counter_select``
     - in
     - 3
     - counter number, changed a core cycle before the tag
   * - ``counter_answer``
     - out
     - 2
     - tag of the last request answered, 0 after a head reset
   * - ``counter_value``
     - out
     - 32
     - count of the last request answered, kept through a head reset
   * - ``counter_served``
     - out
     - 3
     - counter number of the request answered last, 5 for a select above
       5, 7 after a head reset until a request is answered
   * - ``error_steps``
     - out
     - 5 x 2
     - two-bit Gray counts of counters 1 to 5, for trace capture

Trace capture sees every error as a step of ``error_steps``, a two-bit Gray
count per error counter that steps at most once a head cycle. The framing
count can rise by three in one cycle (two lone FRAME samples and a word
with bad reserved bits), so its steps follow a backlog of framing errors not
yet published. The backlog holds up to 1,023 errors and saturates beyond,
which takes more than 1,023 head cycles (13.6 us) of framing errors at more
than one a cycle. Trace capture then misses the steps beyond the backlog
without counting them as lost. Lone FRAME samples are not bad words for the
loss rule, so a link that sends them between good words can stay live
while this happens. The framing counter itself counts every error.

Rates
-----

A head sends at most 2.88 million words a second (one SHOT and four RETURN
words per shot), 276 Mb/s of the 600 Mb/s link. A word takes 24 link cycles
(160 ns), so back-to-back words arrive every 12 logic cycles.
