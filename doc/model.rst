Bit-exact model and tools
=========================

The model is a C++17 library (``libpgmodel.a``) that computes, token by token,
what the gate lanes must emit. ``GateModel`` starts at the lane distributor's
output. It takes the stamped token stream, the bins-per-rotation register and
the parameter commits with the rotation at which each takes effect, and it
gives every lane's points and count records in order, its counters and, on
request, the decision for every return and every history write.
``FrontEndModel`` applies the head receiver rules and an ideal bridge to
scene files, so that a scene can be gated without the RTL. The scene generator ``pg_scene`` writes scenes,
the rates command ``pg_rates`` runs them through both models, and
``pg_stream_diff`` compares the model on the ideal front end with the model
on a stream that the testbench observed.

The rules that the model follows are those of the gate algorithm and head
receiver pages, and the bit layouts those of the data formats page. The
public headers are ``model/include/pg_formats.h`` (formats, CRC, code hash,
pixel index), ``pg_scene.h`` (scene files) and ``pg_model.h`` (the models).

Building
--------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make model-lib``
     - ``build/model/libpgmodel.a``, built with ``g++ -O2 -std=c++17``
   * - ``make model-tools``
     - ``build/model/bin/pg_scene``, ``pg_rates`` and ``pg_stream_diff``
   * - ``make model-selfcheck``
     - builds and runs ``pg_selfcheck``
   * - ``make scenes``
     - writes every short scene in ``tests/cases`` again
   * - ``make scenes-check``
     - writes the short scenes into the build folder and compares them with
       the committed copies
   * - ``make rates-full``
     - generates the full-length scenes and runs the rates command with
       ``--lanes --records`` on each (outside CI, about 25 s)
   * - ``make model-test``
     - builds and runs the unit tests in ``model/tests`` (in CI, about 5 s)
   * - ``make plant-model``
     - plants faults in copies of the model, each of which a unit test or
       ``pg_rates --records`` must catch (outside CI, about 3 min)

``make test`` runs ``model-selfcheck`` and ``scenes-check``.

Gate model
----------

You create a ``GateModel`` with the bins per rotation, commit each head's
parameter set, and push every token that the distributor hands to a lane,
in the order of the observation port. Push never decides anything. ``run()``
processes the queued tokens as far as the stream so far decides them, and
``finish()`` ends the stream. A SHOT is decided once a token stamped after
T + W_after has been pushed, as the watermark would release it, and a shot
is applied once the next token of its lane has arrived.

.. list-table:: ``GateModel``
   :header-rows: 1

   * - Call
     - Effect
   * - ``GateModel(bins)``
     - every head lost, history of 1,048,576 zero words
   * - ``commit(head, set, rotation)``
     - the set, COUNT_ENABLE (``set.count_enable``) included, takes effect at
       the head's ROTATION token with that rotation number. Call it before
       ``run()`` reaches that token
   * - ``commit_at_once(head, set)``
     - the set takes effect at this point of the stream, as a commit of a
       lost head does
   * - ``push(token)``
     - queue one observed token. The code and parameter fields that the
       distributor wrote into the word are ignored, and the model computes
       them from its own seeds and commits
   * - ``drop_shot(lane, head, channel, bin, rotation, cause)``
     - with ``HISTORY_NOT_READY`` the lane drops that shot when it reaches
       it and counts it in counter 11. With ``QUEUE_FULL`` the SHOT never
       reaches the lane and counts in counter 10 (see Hooks)
   * - ``clear_history()``
     - each lane clears its own pixels after the tokens pushed before the
       call, as the SRAM wrapper's clear does
   * - ``run()``, ``finish()``
     - process the queue, and end the stream
   * - ``points(lane)``
     - the lane's points in order, as a queue that you may pop
   * - ``counters(lane)``
     - the 14 lane counters in register order, 64 bits wide. The register
       shows the low 32 bits
   * - ``keep_decisions(true)``, ``decisions(lane)``
     - per visit: position, stamp, interferer count, filled or dropped for
       the history port, and per return its cause, score, explaining heads
       (``explain_heads``) and whether it became a point
   * - ``keep_history_writes(true)``, ``history_writes(lane)``
     - every pixel that the lane writes, in order
   * - ``records(lane)``
     - every close of the lane's rotations in order, sent or not, as a
       queue that you may pop (see Interferer count)
   * - ``open_rotation(lane)``
     - the counts and flags of the lane's open rotation so far, or nothing
       while no rotation is open
   * - ``pixel(head, channel, bin)``, ``history_word(address)``
     - the history as written so far

The causes are ``ACCEPTED``, ``CODE_MISMATCH``, ``NEIGHBOR``,
``OTHER_HEAD``, ``WINDOW_OVERFLOW`` and ``BELOW_THRESHOLD``. Every return of
a visited shot gets exactly one, so lane counters 2 to 7 add up to counter 1.

The model runs the two lanes of a head as separate in-order queues and
applies the halo wait between them, because a lane's vote at channel 15 or
16 can depend on a pixel that the other lane fills only when a later token
arrives, and the lanes wait for it in the same way. The wait at the first
bin of an epoch is released once the other lane has taken the rejoin, as
the gate algorithm requires. ``run()`` takes each lane as far as the stream
allows, so a lane whose SHOT still waits for its window can trail the other
lane across a rejoin, and the model meets the same hazard as the lane.

**Hooks.** For a shot that the distributor drops because the lane queue is
full, call ``drop_shot`` with ``QUEUE_FULL`` before ``run()`` reaches it and
still push its SHOT token, which the schedule stores received. Its RETURN
tokens may be pushed or left out, and the model ignores them. The model
counts the SHOT in counter 10 when it is pushed and treats its position
like a SHOT lost on the link: the lane's next SHOT of the same epoch fills
it, which counter 13 counts, and no decision is kept for the SHOT itself.
For a shot that a lane drops because its history port was not ready, call
``drop_shot`` with ``HISTORY_NOT_READY``, which also applies to a filled
position.
The model does not model random initial SRAM contents, because the wrapper
clears the SRAM before any vote.

**End of the stream.** ``finish()`` releases every SHOT, as the watermark
does once the stamps run on, and treats the last shot of each lane as
complete. A shot of channel 15 or 16 whose halo predecessor is never
completed stays queued, as it would in the lane, and ``pending()`` counts it.

Interferer count
----------------

Each lane keeps the counts and flags of its head's open rotation. The back
stage opens a rotation when it takes a ROTATION token and closes it at the
head's next ROTATION or LOST token, in the lane's token order. Each close
appends a ``CountRecord`` to ``records(lane)``. A lane with no open rotation
(before its first rejoin, and after a LOST token) closes nothing, so a
scene must end with a ROTATION or LOST token of each head to report its
last rotation. Until then ``open_rotation(lane)`` gives its counts so far.

A return that passes its own code match in a shot of at most 32 interferers
is compared with every interferer, and ``explain_heads`` gets bit g when a
shot of head g matches. The cause is decided as before. Each return of
cause ``NEIGHBOR`` or ``OTHER_HEAD`` adds one to the count of every head in
its mask, so a return explained by two heads counts for both. The own head's
bit can only come from a neighbor channel, so the own head's count over all
closes and the open rotation equals lane counter 4 unless a count
saturates.

.. list-table:: ``CountRecord``
   :header-rows: 1

   * - Field
     - Content
   * - ``lane``, ``rotation``
     - the lane, and the rotation number of the opening ROTATION token
   * - ``lost``
     - closed by a LOST token
   * - ``first``
     - opened by a rejoin ROTATION, the first rotation of an epoch
   * - ``gap``
     - see the GAP rules below
   * - ``overflow``
     - a return of the rotation was rejected for window overflow
   * - ``count[g]``
     - returns explained by a shot of head g, saturating at 131,071
   * - ``count_without_overflow[g]``
     - the bound for a lane whose schedule store lost entries (below)
   * - ``points_before``
     - the lane's points from the start of the run up to the record, so
       the record follows point ``points_before - 1`` of ``points(lane)``
   * - ``sent``
     - COUNT_ENABLE of the set in force at the opening ROTATION token.
       Unsent closes are kept with their counts
   * - ``word()``
     - the 96-bit count record of the data formats page.
       ``unpack_record()`` reads one back, without lane, bound, place and
       sent

**GAP.** The flag is set by a filled visit (counter 13) or a visit dropped
for the history port (counter 11), either from ``drop_shot``, but only when
the visit's rotation is the open one. It is also set when a ROTATION token
closes the rotation and the lane's last SHOT since the head's previous
ROTATION or LOST token is not at bin B - 1 of the lane's last channel
(channel 15 or 31), or there was none. That SHOT is the last one that
reached the lane, so a SHOT refused for a full queue does not count. A LOST
close sets GAP only through fills and drops, because the LOST flag
already says that the rotation was cut.

The compare with the open rotation matters at a rotation's end. When the
last SHOT of rotation r does not reach lane 0, the lane fills (r, B - 1, 15)
at its first SHOT of r + 1, after the ROTATION token. Rotation r gets GAP
from the incomplete end, and the late fill, or its drop, sets nothing on
r + 1.

**Bound without the overflow rule.** ``count_without_overflow[g]`` counts,
for every return that passes its own code match, one for each head g with
a matching shot anywhere in the shot's interferer set, however many
interferers the set holds. It saturates like the counts. In a rotation
without OVERFLOW it equals ``count``. A lane whose back stage stalled past
the schedule store's reach scans a window that has lost some of its
entries, so it can find 32 of a window of 33 and count a return that the
model rejects for overflow. Its counts for such a rotation can therefore
exceed ``count``, but never ``count_without_overflow``, because the
entries that it finds are a subset of the window. Its OVERFLOW flag is not
comparable in that rotation.

**COUNT_ENABLE.** ``ParameterSet::count_enable`` defaults to true and is
committed like the other fields, so a commit at rotation r changes the
records from rotation r on, and ``commit_at_once`` of a lost head applies
to the rotation that its rejoin opens. The front end writes it into bit 28
of the ROTATION token's word. Scene files carry no COUNT_ENABLE, so every
scene runs with it set.

Front-end model
---------------

``HeadReceiverModel`` applies the head receiver rules to one head's captured
words, one call per word in arrival order. It returns the class of each word
and appends what the receiver forwards, with the rejoin and repaired flags.
It keeps the seven head counters in register order, and the error window of
the last 32 received words. It never flags its head lost by itself, because
that is the core side's decision, which you pass in with ``set_lost()``.

.. list-table:: ``HeadReceiverModel``
   :header-rows: 1

   * - Call
     - Effect
   * - ``HeadReceiverModel(bins, loss_limit)``
     - searching, counters at zero and an empty window. The loss error limit
       defaults to 1, the register's reset value, and takes 0 to 31
   * - ``receive(word, forwarded)``
     - classifies the word, appends the forwarded words, updates the
       counters, and then shifts the word into the window
   * - ``set_lost()``
     - back to the rejoin search, dropping a held ROTATION. The counters and
       the window are kept
   * - ``set_loss_limit(limit)``
     - applies from the next word on
   * - ``searching()``
     - true while the head is in its rejoin search
   * - ``window()``
     - the window as a bit mask, bit 0 for the last word received and bit k
       for the word k words before it, 1 for a bad word
   * - ``window_errors()``, ``window_over()``
     - the number of bad words in the window, and whether it is above the
       loss error limit
   * - ``counters()``
     - the head counters, 64 bits wide. The loss count is left to the caller

.. list-table:: Word classes
   :header-rows: 1

   * - Class
     - Meaning
     - Bad in the window
   * - ``GOOD``
     - forwarded, or the SHOT that completes a rejoin
     - no
   * - ``CRC_ERROR``, ``FRAMING_ERROR``
     - failed the CRC, or has an unknown type, reserved bits set or a return
       count above 4. Counted in the search too
     - yes
   * - ``SEQUENCE_ERROR``
     - failed the sequence check of a live head
     - yes
   * - ``ORPHAN``
     - a RETURN whose SHOT was lost
     - no
   * - ``SEARCH``
     - any other word received in the search, including a refused rejoin
     - no

**Rejoin.** In the search, a good ROTATION word is held, and a later good
ROTATION replaces it. Any other word, good or bad, drops it. A good SHOT of
channel 0, bin 0 that follows the held ROTATION at once completes the
rejoin, unless ``window_over()`` is true at the moment that SHOT is passed
to ``receive``. The SHOT has not entered the window at that moment, so the
32 words that decide are the ROTATION and the 31 words received before it.
On a rejoin the call returns ``GOOD``, forwards the ROTATION with the
rejoin flag followed by the SHOT, adds 2 to the good-word counter and
leaves the search. A refused SHOT returns ``SEARCH``, forwards nothing,
changes no counter and drops the held ROTATION, so the next chance is the
next ROTATION followed at once by a SHOT of channel 0, bin 0. Neither a
rejoin nor ``set_lost()`` clears the window.

For example, with a loss error limit of 1, two CRC errors, 29 good words, a
ROTATION and a SHOT of channel 0, bin 0 leave the head in its search,
because the window holds 2 bad words when the SHOT arrives. With 30 good
words between the errors and the ROTATION the first error has left the
window and the head rejoins. With a loss error limit of 0, one bad word
exactly 32 words before the SHOT still refuses the rejoin, and one bad word
33 words before it does not.

``FrontEndModel`` takes the events of a whole scene in time order. It runs
one ``HeadReceiverModel`` per head with the scene's loss error limit and
adds what the core side and the bridge do:

* A word is received at the end of its last bit.
* A live head is flagged lost 1 us after its clock stops, 6 us after its
  last good word, or at the word after which its receiver's window is over
  the loss error limit. A LOST token is made at that time, and the receiver
  returns to its rejoin search at once. The head is live again at the word
  that completes a rejoin, so a head whose window is over the limit stays
  lost through every rotation start until enough good words have arrived.
* Tokens are stamped in arrival order with the first core cycle (20 ns)
  that starts at or after the arrival, and at most one token takes each
  cycle, so a tie moves the later token on by a cycle.
* SHOT and ROTATION tokens get the distributor's code and parameter fields,
  COUNT_ENABLE in bit 28 included, from the set given with
  ``set_parameters``.

The bridge is ideal: it has no FIFO or synchronizer latency, so the RTL's
stamps are later and its LOST tokens come later by the synchronization time.
The testbench therefore feeds the gate model from the observation port, not
from this model. The receiver also goes on checking words as a live head
until the synchronized loss reaches it, and for up to 512 head cycles after
a rejoin, so a sequence error in that time enters the receiver's window but
not the model's. FRAME errors are not modelled, and a head whose scene ends
more than 6 us before another head's is flagged lost at the end.

Scene generator
---------------

``pg_scene`` writes a scene in the text form, or in the binary form with
``--binary`` (see the scene file page). The same options and seed always
give the same file. Every head fires shot k of the scene at head cycle
floor(k x 3125 / 12), which is one shot every 1.736 us at 150 MHz, so that
1,800 bins of 32 shots take 0.1 s. A shot's SHOT word starts its slot (after
the ROTATION word at bin 0), and its RETURN words follow back to back, 160 ns
each. The seeds come from the generator seed, and the start times are spread
over one shot period.

.. list-table:: Generator options
   :header-rows: 1

   * - Option
     - Default
     - Effect
   * - ``--out FILE``, ``--binary``
     -
     - output file and form
   * - ``--seed N``
     - 1
     - seed of every random choice
   * - ``--bins B``, ``--rotations R``, ``--first-rotation N``
     - 1800, 1, 1
     - scene size and first rotation number
   * - ``--heads MASK``
     - 0xf
     - heads present
   * - ``--drift H:PPM``
     - 0
     - clock drift of head H
   * - ``--static-layers N``, ``--static-hit P``
     - 1, 0.9
     - static surfaces per pixel (up to 4) and the chance that each returns
   * - ``--moving N``
     - 0
     - moving targets, each 2 to 8 channels wide, moving in bin and range
       from rotation to rotation and hiding the first static layer
   * - ``--crosstalk X``
     - 0
     - mean returns per shot that carry the code of channel c - 1 or c + 1
       of the same shot
   * - ``--interference X``
     - 0
     - mean returns per shot that carry the code of another head's shot
       whose SHOT word lies inside the window, or the nearest one
   * - ``--noise X``
     - 0
     - mean returns per shot with random intervals and range
   * - ``--overlap``
     -
     - a crosstalk or interference return sits halfway between its own code
       and the foreign code when both intervals are within twice the code
       tolerance, so that the schedule check has to explain it
   * - ``--jitter N``
     - 2
     - interval error of a true return, in code units
   * - ``--drop P``, ``--crc P``
     - 0
     - chance that a word is never sent, or has one bit flipped
   * - ``--stuck H:PIN:VALUE:START_US:LENGTH_US``
     -
     - data pair PIN of head H is stuck at VALUE for that time
   * - ``--outage H:START_US:LENGTH_US``
     -
     - the clock of head H stops for that time, and no word is sent
   * - ``--renumber H:ROTATION:NUMBER``
     -
     - head H numbers scene rotation ROTATION (counted from 0) as NUMBER and
       counts on from there, as a head that restarted its count would. After
       an outage this repeats rotation numbers in the head's new epoch
   * - ``--w-before``, ``--w-after``, ``--code-tolerance``, ``--range-tolerance``, ``--threshold``, ``--loss-limit``
     - registers' resets
     - parameters written into the header for every head

Returns of a shot are sorted by range and cut to four. A true return has a
range error of at most one unit. A head that loses its link rejoins at its
next rotation start, because the head keeps firing through the outage.

Rates command
-------------

``pg_rates SCENE [--lanes] [--records]`` commits each head's parameters at
once, runs the scene through ``FrontEndModel`` and ``GateModel``, and prints
its progress every tenth of the scene on standard error. It then prints the
head counters, the input rates, the returns of each cause with their share
and rate, the points per second, and with ``--lanes`` every lane counter. It
fails when the lane counters do not add up. Rates are per second of link
time, from the first word's start to the last word's end. The standard
full-length set and its results are in ``runs/rates_full.md``.

With ``--records`` it also prints every record (sent, unsent and each
lane's open rotation) with its flags, counts, place among the lane's points
and word, and then each lane's counts per explaining head summed over all
closes and the open rotation. It fails when a lane's sum for its own head
differs from its counter 4.

Stream comparison
-----------------

``pg_stream_diff SCENE RECORD [--show N]`` runs the gate model twice, once
on the scene through ``FrontEndModel`` as ``pg_rates`` does and once on the
tokens that a testbench run observed at the distributor (``make tb-test``
or ``make tb-full`` with ``TB_ARGS=+record_tokens=FILE``). It prints the
spread of the difference between the two streams' SHOT stamps, and for the
first N returns (20 by default) whose cause, score or point differs, both
decisions and every shot of another head or a neighbor channel near the
window whose code matches the return, with its offset in both streams. It
exits with 3 when a decision differs and with 1 when a file cannot be read.

Short scenes
------------

The short scenes are small enough for the testbench in CI: 8 bins per
rotation, two or three rotations and at most about 5,000 words. Every one
uses head drifts of +40, -25, +10 and -60 ppm. Their generator options are
in ``mk/cmodel.mk``, and each file names its command in its header.

.. list-table::
   :header-rows: 1

   * - Scene
     - Content
   * - ``short_clean``
     - four heads, one static layer
   * - ``short_interference``
     - other-head returns with code tolerance 255 and overlap
   * - ``short_crosstalk``
     - neighbor crosstalk on heads 0 and 2, with overlap
   * - ``short_noise``
     - noise returns on heads 1 and 2
   * - ``short_moving``
     - six moving targets on heads 0 and 1, three rotations
   * - ``short_windows``
     - narrow windows (37 and 61 cycles) with dense interference, so that
       shots fall on both window edges
   * - ``short_overflow``
     - windows of 511 cycles, so that most shots overflow
   * - ``short_errors``
     - 1% dropped words and 1% CRC errors, with losses and rejoins
   * - ``short_outage``
     - head 1's clock stops for 20 us in rotation 1 and the head rejoins at
       rotation 2
   * - ``short_stuck``
     - DATA0 of head 2 stuck high for 30 us in rotation 0

Self-check
----------

``pg_selfcheck`` checks the formats against a bitwise CRC and round trips,
and runs hand-built token streams whose outcome is worked out by hand: votes
over three rotations, tag cleaning after a rotation of filled visits, both
edges of the window, code tolerance edges, neighbor explanation, 32 and 33
interferers, 511 and 512 broadcasts behind an interferer, the two-point
limit, the halo wait for a filled pixel, loss and rejoin, a rejoin while
the other lane still holds a shot of the old epoch, a commit at a rotation,
the drop and clear hooks (a refused SHOT is filled and stays in the
schedule store), the receiver's sequence rules, and the
scene reader on both forms and on a bad file. It is a development check.
The unit tests of the model are in ``model/tests``.

Unit tests
----------

``make model-test`` runs the unit tests, whose expected values come from the
data formats, gate algorithm and head receiver pages and not from the model
sources. Those of the interferer count build token streams by hand.

.. list-table:: Interferer count tests
   :header-rows: 1

   * - Test
     - Check
   * - ``count_two_other_heads``
     - a return explained by heads 1 and 2 counts once for each
   * - ``count_neighbor_and_other_head``
     - a neighbor and head 3 both count, with cause ``NEIGHBOR``
   * - ``count_not_taken_for_code_mismatch``
     - a return with another head's code fails its own and counts nowhere
   * - ``count_at_32_and_33_interferers``
     - 32 interferers count, 33 set OVERFLOW, count nothing and leave the
       matching heads in the bound
   * - ``gap_from_filled_and_dropped_visits``
     - a fill, a drop of a SHOT, a refusal for a full queue and a dropped
       fill each set GAP on their own rotation only
   * - ``gap_of_a_late_fill_stays_with_its_rotation``
     - the last position of lane 0 lost, refused, or refused with its fill
       dropped: GAP on r and none on r + 1
   * - ``lost_and_first_flags``
     - FIRST at each rejoin, LOST with the counts so far, and no GAP from
       the cut
   * - ``record_follows_its_rotation_points``
     - ``points_before`` counts points, not accepted returns
   * - ``count_enable_committed_at_rotation``
     - a commit at rotation 2 and another at 3 mark only rotation 2 unsent
   * - ``count_enable_commit_of_lost_head``
     - a commit at once while lost applies to the rejoin's rotation
   * - ``count_enable_in_rotation_bit_28``
     - the ROTATION word carries the bit in 28 and nothing below it
   * - ``record_word_layout``
     - every field of ``word()`` against a bitwise reference
   * - ``count_saturates_at_17_bits``
     - 131,200 neighbor returns in one rotation give 131,071

``make plant-model`` plants each fault below in a copy of the model, builds
the tests on it, and fails unless the named test fails.

.. list-table:: Planted faults of the interferer count
   :header-rows: 1

   * - Fault
     - Caught by
   * - mask keeps the last matching head only
     - ``count_two_other_heads``
   * - mask bit given to the next head
     - ``count_neighbor_and_other_head``
   * - heads gathered for a code mismatch
     - ``count_not_taken_for_code_mismatch``
   * - counts taken at overflow, no OVERFLOW flag, bound without the
       overflowing windows
     - ``count_at_32_and_33_interferers``
   * - no GAP at a filled visit, at a dropped SHOT, or at a dropped fill
     - ``gap_from_filled_and_dropped_visits``
   * - GAP not gated by the open rotation, incomplete mark ignored,
       rotation end compared without the last channel
     - ``gap_of_a_late_fill_stays_with_its_rotation``
   * - no LOST flag, no FIRST flag, no close at LOST
     - ``lost_and_first_flags``
   * - accepted returns in place of points
     - ``record_follows_its_rotation_points``
   * - COUNT_ENABLE always set
     - ``count_enable_committed_at_rotation``
   * - a commit at once that keeps COUNT_ENABLE
     - ``count_enable_commit_of_lost_head``
   * - COUNT_ENABLE left out of bit 28
     - ``count_enable_in_rotation_bit_28``
   * - counts in reverse head order
     - ``record_word_layout``
   * - no saturation
     - ``count_saturates_at_17_bits``
   * - own head not counted for a neighbor return
     - ``pg_rates --records`` on ``short_crosstalk``

The same target also runs the receiver window plants.
