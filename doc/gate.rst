Gate algorithm
==============

The gate keeps a return only if its pulse intervals match its own channel's
code, no interfering shot explains it, and its pixel and that pixel's
neighbors agree with it across the current and previous rotations. This page
gives every rule at the precision that the bit-exact model and the RTL share.
The model starts at the lane distributor's output, so everything here is a
function of the token stream, the bins-per-rotation register and the
parameter writes with the rotation at which each takes effect.

Firing order and lanes
----------------------

A head fires bins 0 to B - 1 of a rotation, where B is the bins-per-rotation
register (1,800 by default). In each bin it fires channels 0 to 31 in
ascending order, one SHOT word per channel followed by that shot's RETURN
words in return index order. The shot of (channel c, bin b) in rotation r has
shot number r x B + b.

Lane L owns head L / 2 (integer division) and channels 16 x (L mod 2) to
16 x (L mod 2) + 15. The distributor sends a SHOT or RETURN token to the lane
that owns its channel, and a ROTATION or LOST token to both lanes of its
head. It broadcasts every SHOT token to the schedule stores of all eight
lanes.

Code hash
---------

The code of (seed s, shot number n) is computed with 32-bit wrapping
arithmetic as follows, where << and >> are logical shifts.

.. code-block:: text

   x = s ^ n
   x = x + (x << 10)
   x = x ^ (x >> 6)
   x = x + (x << 3)
   x = x ^ (x >> 11)
   x = x + (x << 15)
   x = x ^ (s >> 7)
   interval0 = 2048 + x[10:0]
   interval1 = 2048 + x[26:16]

The seed of (head h, channel c) is entry 32h + c of the seed table. The
distributor computes the code of every SHOT token with the seed in force for
its head at that token, and stores it in the token and in the schedule
entry. No lane computes a code itself, so a changed seed switches at exactly
one token for every lane.

Code match
----------

A RETURN with intervals (i0, i1) matches code (k0, k1) when |i0 - k0| and
|i1 - k1| are both at most the code tolerance. The return passes the code
match when it matches the code of its own SHOT.

Schedule check
--------------

The schedule store of a lane keeps the SHOT entries of every head in stamp
order. For a SHOT with stamp T of (head h, channel c, bin b), the interferer
set is every entry E with T - W_before <= E.stamp <= T + W_after and

* E.head differs from h, or
* E.head = h, E.bin = b and E.channel = c - 1 or c + 1.

Channels c - 1 and c + 1 are taken without wrap-around, so channel 0 has no
c - 1 and channel 31 no c + 1, because those channels never fire side by
side. W_before and W_after are those of head h from the shot's ROTATION
token. A return that passed the code match is explained by a neighbor when it
matches the code of an interferer of its own head, and explained by another
head when it matches the code of an interferer of another head. Both are
rejected as interference, and a neighbor explanation is counted first.

Stamps compare modulo 2^24 as signed differences. This is exact because no
valid entry is ever older than 2^21 cycles (see the store age rule below).

**Window overflow.** The lane keeps at most 32 interferers per shot. A SHOT
with more than 32 entries in its interferer set has every return that passes
the code match rejected with the cause window overflow, and its pixel is
still visited. Such a return does not update the pixel, because the schedule
check could not clear it.

**Release.** The front stage takes a SHOT token only once the distributor's
watermark has reached T + W_after. The watermark is the stamp up to which
every SHOT has been written into every store, so the interferer set is the
same however the four head streams interleave. The SHOT's RETURN tokens
follow it in the lane's queue.

**Store age rule.** When the distributor broadcasts a SHOT with stamp S and
the previous broadcast SHOT had stamp P with S - P > 8,192, every store is
emptied before S is written. S - P is the 32-bit difference of the full
stamps. The store holds 512 entries, so a valid entry
is at most 512 x 8,192 = 2^22 cycles older than the newest one, well inside
the 24-bit stamp. An entry is never removed when its head is lost, because
another head's shot inside the window must still find it.

**Store capacity.** An entry that the front stage needs must not have been
overwritten when the SHOT is taken. The store is sized for this in the
rates, and the lane counts a violation as a schedule overrun, which must
stay zero. The model counts an overrun when an interferer of a SHOT was
followed by 512 or more broadcasts at the moment the watermark passed
T + W_after. It takes every SHOT at that moment, so it
counts only the overruns that no front-stage timing avoids, and the RTL may
count more if its front stage lags.

Vote
----

The back stage reads the pixel of every SHOT and applies the shot's returns
in return index order. First the pixel is cleaned:

* In the first rotation of an epoch (see Head loss and rejoin), every
  candidate read is replaced by an invalid one.
* Otherwise every candidate whose tag is neither the current rotation's tag
  (rotation mod 16) nor the previous one's is replaced by an invalid one.

A return's score counts the candidates that agree with it in range, where a
candidate agrees when it is valid and |range - candidate range| is at most
the range tolerance.

* The cleaned pixel's own candidates count when tagged with the previous
  rotation.
* The candidates of (c - 1, b - 1), (c, b - 1) and (c + 1, b - 1) count,
  each valid candidate as that pixel was written, when that pixel's last
  visit was exactly the predecessor of the current shot in the same epoch.
  The predecessor of bin b is bin b - 1 of the same rotation, and that of
  bin 0 is bin B - 1 of the previous rotation. A channel outside 0 to 31 or
  a pixel without such a visit is an absent neighbor and counts nothing.

Every return of a shot is scored against the pixel as read and cleaned, not
as changed by earlier returns of the same shot. The score is 0 to 16. A
return is accepted when it passes the code match, is not rejected as
interference and its score reaches the vote threshold. Otherwise it is
rejected with the cause vote below threshold.

Candidate update
----------------

Every return that passes the code match and is not rejected as interference
updates the pixel, in return index order, whatever its score.

1. If a valid candidate agrees with it in range, the lowest-numbered such
   candidate takes the return's range and intensity, its hits rise by one
   (saturating at 15) and its tag becomes the current one.
2. Otherwise the return replaces a candidate: the lowest-numbered invalid
   one if any, else the one with the fewest hits, ties going to the one
   tagged with the previous rotation and then to the lowest number. The new
   candidate is valid, with the return's range and intensity, one hit and
   the current tag.

The pixel is written back once after the shot's last return, cleaned and
updated. A shot with no returns still writes its cleaned pixel.

Points
------

The first two accepted returns of a shot, in return index order, become
points. Any further accepted return is counted as a point dropped by the
two-point limit and is not sent.

Interferer counts
-----------------

Each lane counts, for every rotation of its own head h, the returns that a
shot of head 0, 1, 2 and 3 explained. A return is compared with every
interferer of its shot when it passes the code match and its shot has no
window overflow, and its explaining heads form a four-bit mask, bit g set
when the return matches the code of at least one interferer of head g. The
return adds one to the count of every head in its mask, so a return that
shots of two heads explain counts for both, and one that several shots of a
head explain counts once for that head. The own head's interferers are only
the neighbor shots, so the count for head h is the neighbor crosstalk.

The mask does not change the cause. A return with bit h set is rejected as
explained by a neighbor, and one with only other heads' bits as explained by
another head, so the cause priority above and the outcomes stay as they
were. Accepted returns, returns below the vote threshold and code
mismatches add nothing, even when an interferer's code matches a return that
failed its own code. A return rejected for window overflow adds nothing and
sets OVERFLOW. The returns of a dropped shot reach no verdict and are not
counted. Each count saturates at 131,071, which no stream that the head
receiver accepts reaches, because a lane decides at most 16 x 1,800 x 4 =
115,200 returns a rotation.

A lane opens a rotation when its back stage takes a ROTATION token and
closes it at the head's next ROTATION or LOST token, in token order, so the
record of rotation r covers exactly the returns of the shots between those
two tokens in the lane's own stream. A lane with no open rotation (after a
reset, and while its head is lost) closes nothing. The record carries the
rotation number of its opening token and these flags:

* LOST when a LOST token closed it,
* FIRST when a rejoin opened it,
* GAP when a position of the rotation was filled or dropped while the
  rotation was open, or when the lane had not taken the SHOT of its last
  position of the rotation (channel 15 or 31, bin B - 1) before the
  closing ROTATION token,
* OVERFLOW when a return of the rotation was rejected for window overflow.

A filled or dropped visit of any other rotation than the open one sets no
flag. This happens when the last SHOT of rotation r is lost, because the
lane fills its position only at its next SHOT, after the ROTATION token that
opened r + 1. The record of r then has GAP through the second rule.

Lanes 2h and 2h + 1 each send one record per rotation of head h, and the
head's counts for rotation r are the sums of the two records with rotation
number r. A rotation's record is sent only when COUNT_ENABLE was set in the
parameters in force at its opening ROTATION token, and the lane closes and
counts in the same way when it is clear. The counts of other heads cover
whatever rotation those heads were in, and they fall while a head is lost,
because its SHOTs are not broadcast.

Visits and missing shots
------------------------

Every shot visits its pixel. A lane also visits, with no returns, every
pixel of its own channels that the firing order shows was skipped: when its
next SHOT token is not the next position of its channels in the firing order
of the current epoch, it first visits every position between, in order. The
head receiver bounds the gap to 64 positions of the head, so a lane fills at
most 32 positions. A longer gap arises when the distributor refuses SHOTs for
a full queue. The lane then skips every position but the 32 before the SHOT.
It first waits until every earlier visit has written back, reports the last
skipped position as completed, and then fills the 32 positions in order. A
skipped position is neither read nor written, and its line buffer entries do
not change, so it counts as an absent neighbor. The wait keeps the order of
a pixel's visits, because the first fill can be the pixel of the visit just
before the gap. For the same reason every visit that does not take the
position after the previous visit's waits until the earlier visits have
written back. A visit with no returns cleans and rewrites the pixel and
updates the line buffer, so a candidate never outlives its tag range. A
filled position is cleaned with the tags of its own rotation, including the
first-rotation rule of its epoch.

A shot that the lane drops because its history port was not ready is
neither visited nor filled. Its position counts as taken and as completed for
the halo wait, its pixel is not written and its line buffer entry does not
change.

A SHOT that the distributor drops for a full lane queue never reaches the
lane, and no lane port reports it, so the lane treats its position like a
SHOT lost on the link. The position is filled when the lane's next SHOT of
the same epoch arrives, and the distributor counts the drop in counter 10.
The dropped SHOT is still broadcast to every schedule store, so that the
interferer sets of the other lanes do not depend on this lane's load.

Line buffer and halo
--------------------

For each of its 16 channels and for one halo channel (channel 16 for lane
2h, channel 15 for lane 2h + 1) a lane keeps the pixel as written at its last
two visits, each with its position (rotation, bin). The other lane of the
head sends each written pixel of the halo channel over the halo link, in the
same cycle as the progress report of that visit. A lane empties its own
entries when it starts a new epoch. A halo entry keeps the epoch that the
other lane reports with it and counts only for a shot of the same epoch,
because the other lane can still be completing shots of the previous epoch,
and a new epoch can repeat its rotation numbers.

Each lane reports the position (rotation, bin, channel) of the last shot its
back stage has completed. Before lane 2h processes (15, b) it waits until
lane 2h + 1 has completed a position at or past (16, predecessor of b).
Before lane 2h + 1 processes (16, b) it waits until lane 2h has completed a
position at or past (15, predecessor of b). A wait for a position before the
lane's current epoch began is released once the other lane reports the same
epoch or a later one. It must not be released earlier, because a halo
pixel of the new epoch would then reach a lane that is still on the previous
one and push out of its two entries the pixel that it still needs. A
position that never completes, such as a dropped SHOT, is passed when a
later position completes or is reported as skipped, and the missing pixel
counts as an absent neighbor. The report of skipped positions comes before
the first fill's own wait, so two lanes that skip at once never wait for
each other.

A filled visit of channel 15 or 16 waits like a shot, because it overwrites
the halo entry that the other lane may still need. Positions compare in the
order (epoch, rotation, bin, channel), so a position of a later epoch is past
every position of an earlier one. A lane that takes a LOST token reports its
epoch as complete, which releases every wait of the other lane in that
epoch.

Head loss and rejoin
--------------------

A LOST token marks the head lost from that point in the stream. The
distributor forwards nothing else of a lost head until a ROTATION token with
the rejoin flag, which starts the head's new epoch. The first rotation of an
epoch is the rotation of that ROTATION token. Every head starts lost at
power-up and after a core reset, so its first ROTATION word is a rejoin.

Tokens of the head that are already queued when the LOST token is queued are
processed in order.

A ROTATION or LOST token is handed to the lanes only when both lanes of its
head have a free entry. Until then it waits in the distributor and holds
back only its own head. A SHOT is admitted with 6 free entries and takes 5
with its RETURN tokens, so it can leave 1, while a LOST token followed at
once by the rejoin of a restarted receiver needs 2. A lane that missed either
token would take SHOTs of a head that it sees as lost, or keep an epoch that
has ended.

Parameters in force
-------------------

Each head has its own W_before, W_after, code tolerance, range tolerance,
vote threshold, COUNT_ENABLE and 32 seeds. A host writes pending copies and then commits
the head. A commit of a running head takes effect at that head's next
ROTATION token at the distributor, from which every later token of the head
uses the new set. A commit of a lost head takes effect at once and is in
force from the head's rejoin. See the registers page for the handshake.

Lane counters
-------------

Counters 2 to 7 of a lane count returns, one cause each, so they add up to
counter 1. Counter 0 counts the SHOT tokens that the lane visits, and
counter 1 the RETURN tokens of those shots. Filled visits are counted only
in counter 13, and dropped shots only in counter 10 or 11, so a SHOT dropped
for a full queue counts once in counter 10 and its filled position once in
counter 13. Counters 8 and 9 add up to counter 2.
