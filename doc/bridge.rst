Speed bridge and distributor
============================

``pg_bridge`` moves the good words of the four head receivers into the core
domain, watches each head, stamps every word with the core cycle in which it
is taken and hands it to the lanes as a lane token. It also holds the seed
tables and the gate parameters in force, and it runs the commit handshake of
the registers page. It never waits for a lane to take a SHOT or RETURN
token. A ROTATION or LOST token waits until both lanes of its head have a
free entry, and it holds back only its own head.

Word FIFOs
----------

Each head writes into its own ``pg_async_fifo`` of 512 words of 98 bits (the
link word, the rejoin flag and the repaired flag). From 64 words up the FIFO
keeps its words in block RAM, so each head FIFO takes three EBR. The
bridge's FIFOs move the word at the front from the block RAM's output into
a register of their own (``OUTPUT_REGISTER``), a core cycle later, because
the distributor decides on the front word's type and rejoin flag in the
cycle in which it takes the word, and the block RAM's output delay with that
decision did not fit in a core cycle in the routed image.

The head receiver cannot hold its link, so the write side tells it how
much room is left. ``fifo_free`` is the number of free entries, saturated at
31, registered in the head domain from the FIFO's write count and 0 while
the FIFO is not ready. The read pointer reaches the head domain through a
synchronizer, so the figure trails a read by a few cycles. It also trails a
write by one head cycle, in which it can be one above the room. The
receiver decides at most once a word, twelve head cycles apart, so it
always sees every earlier write and never writes into a full FIFO. A
core reset can leave the figure non-zero for one head cycle after it
asserts. A word written in that cycle is refused by the FIFO and lost with
the reset, which marks every head lost anyway.

In normal operation the FIFO holds a few words, because a head delivers one
word per 160 ns (eight core cycles) and the distributor serves every waiting
head at least once in four cycles, except during seed copies, which hold a
head for at most four copies of 33 cycles. It fills only behind a ROTATION
that waits for a full lane (see Admission), as it does during a long
history stall of one lane. The receiver then drops whole shots once fewer
than 21 entries are free, after about 495 words, since the two output
registers hold words beyond the 512 of the memory (79 us at the link's peak
of one word per 160 ns), and the last 16 entries take only ROTATION words. Each rotation that the head
starts during the stall therefore still reaches the lanes as a ROTATION
token, with the shots that were dropped missing from it, and the lanes
close it with GAP (per-head interferer count, Closing in special cases). At
the full rate the 16 entries last 1.6 s. A stall that outlasts them leaves
the next ROTATION without an entry, and the receiver goes back to its
search. It rejoins at the first rotation start that finds room for the
rejoin pair, and the distributor sends a LOST token ahead of that rejoin
(see Watchdog), or flags the head lost earlier by the good-word rule once the
FIFO has drained. The good-word rule does not fire while the FIFO holds the
waiting ROTATION.

A reset of the head domain or of the core domain clears both sides of the
FIFO, and neither side accepts a word until both have left reset. A core
reset marks every head lost, and a head reset makes its receiver search for
a rejoin, so the words lost in the FIFO never reach a lane out of order.
After a core reset the receivers rejoin only once ``bridge_ready`` is high,
so no rejoin word is lost in the reset.

Watchdog
--------

The bridge flags a live head lost when one of these rules fires.

.. list-table:: Loss rules in the bridge
   :header-rows: 1

   * - Rule
     - Fires when
   * - Clock alive
     - the synchronized clock-alive flag has not changed for 50 core cycles.
       The receiver toggles it every 16 head cycles (213 ns).
   * - Good word
     - the head's word FIFO has been empty for 300 core cycles
   * - Error window
     - the synchronized error window flag is high
   * - Restarted receiver
     - the head's next word is a ROTATION with the rejoin flag

When a rule fires, the distributor sets ``head_lost`` and counts the loss
in that cycle, and the head owes a LOST token. The distributor takes the
LOST token in place of a word as soon as both lanes of the head have a free
entry, which is in the same cycle unless a lane is full. From the loss on it
drops every word of the head until it takes a ROTATION with the rejoin flag,
which it forwards and which clears ``head_lost``. A rejoin word waits at the
front of its FIFO until the LOST token has been taken. A rejoin word from a
head that is still live means that its receiver restarted (a head reset
shorter than the watchdog limits), so you see a LOST token followed by the
rejoin.

``head_lost`` is a level in the core domain, read by the registers and the
packer. The receivers get ``loss_state`` instead, a two-bit Gray-coded count
of the changes of ``head_lost`` that steps in the cycle after each change,
and ``bridge_ready``, which is low from a core reset until the seed tables
are cleared. A rejoin can wait at the front of its FIFO for as long as a
lane of its head is full, so ``head_lost`` can stay high long after the
receiver has rejoined. The receiver therefore returns to its search only on
a loss that the count shows after the take of its rejoin (see Head
receiver, Loss after a rejoin).

In ``make unit-bridge`` at commit cbf1629 (seeds 1 and 2) the clock-alive
rule fires 53 core cycles after the head clock stops, the good-word rule 297
to 305 cycles after the last word, and the error window rule 2 cycles after
the flag rises, all well inside the specification's 10 us. With one lane of
the head full, ``head_lost`` rose 3 cycles after the error window flag while
the LOST token waited for the lane.

Distributor
-----------

In every core cycle the distributor takes at most one item. An owed LOST
token goes first, then the word FIFOs in round robin, skipping a head whose
seeds are being copied and a head whose next ROTATION or LOST token has no
room. The stamp is the 32-bit core cycle count at the take.
The token then passes a fixed pipeline and reaches the lane ports six cycles
after the take.

.. list-table:: Distributor pipeline
   :header-rows: 1

   * - Cycle after the take
     - Step
   * - 1
     - read the seed in force of a SHOT
   * - 2
     - write the parameters in force into a ROTATION, first hash step
   * - 3
     - second hash step
   * - 4
     - last hash step, code written into the SHOT
   * - 5
     - admission and lane choice
   * - 6
     - token on ``tok``, ``obs_token`` and ``sched``

The parameters in force of the head (``head_params_t``, 40 bits) replace
bits 67 to 28 of a ROTATION token's word, in the order W_BEFORE, W_AFTER,
CODE_TOL, RANGE_TOL, THRESHOLD and COUNT_ENABLE, and COUNT_ENABLE lands in
bit 28.
The lanes read the set from there, and a lane sends the count records of a
rotation only if bit 28 of its opening ROTATION token is set.

A SHOT or RETURN token goes to the lane that owns its channel and a ROTATION
or LOST token to both lanes of its head. The room of a lane is ``tok_free``
minus the token that is on its port in that cycle, because ``tok_free``
cannot yet include it.

.. list-table:: Admission
   :header-rows: 1

   * - Token
     - Sent when
     - Otherwise
   * - SHOT
     - room is at least 6
     - dropped with the RETURN tokens that follow it, and counted as a shot
       dropped for a full queue
   * - RETURN
     - its SHOT was sent
     - dropped
   * - ROTATION, LOST
     - both lanes of its head have room, judged when the token is taken
     - waits in the distributor and holds back its head

A SHOT can leave a single free entry, and a LOST token followed at once by
the rejoin of a restarted receiver needs two, so a control token that was
dropped for one lane would leave that lane taking SHOTs of a head that it
sees as lost. The distributor therefore never drops a ROTATION or LOST
token. A ROTATION waits at the front of its FIFO and a LOST token stays owed
until both lanes have room.

The room of a control token is judged when it is taken, five cycles before
its admission step, so the distributor bounds the room that the lane will
have then. It starts from the lane's room in the previous cycle and takes
one entry off for every token that has reached the lane port since then or
is ahead of the control token in the pipeline and goes to that lane, also
for a SHOT that will be refused. A lane's free entries only fall by the
tokens that the distributor sends, so the bound is never above the room
that the token finds. It is low by the entries that the lane freed in the
last cycle and by the refused SHOTs still in the pipeline, which delays a
control token by a few cycles at most. At the lane ports a control token
goes to both lanes without another check.

Every SHOT of a live head is broadcast on ``sched``, also when its lane
refused it. ``sched_flush`` is set with the first broadcast after a core
reset and with any broadcast that follows the previous one by more than
8,192 cycles.

``obs_token`` shows every token that a lane takes and every SHOT on
``sched``, each once, in the cycle in which it is on the lane ports. A SHOT
that its lane refused appears with bit 128 set and no lane token, so a model
can rebuild every schedule store from ``obs_token`` alone. The RETURN tokens
of a refused SHOT do not appear. Bit 128 is zero on every lane token.

The watermark is the stamp counter minus 7 in every cycle. A SHOT that is on
``sched`` in cycle c was taken in cycle c - 6, so the watermark reaches its
stamp in cycle c + 1, the first cycle in which it is in every store. The
testbench checks this equality for every broadcast.

Each lane pair takes the token, the SHOT broadcast and the watermark from
its own copy of the output registers. The copies are kept apart in
synthesis (``keep`` on their process), so the lanes do not all draw these
230 bits from one set of flops beside the bridge, where the lanes met in
the congested placement of 4f9594d. Every copy holds the same value in
every cycle, and the unit testbench checks each lane's copy against lane
0's.

Commit
------

A COMMIT write of the registers page reaches the bridge as a one-cycle pulse
in the cycle after the bus accepts it. The bridge decides in that cycle
whether the head is live or lost, and it takes no word of that head in the
same cycle.

* A live head is armed. The next ROTATION token that the distributor takes
  for the head copies the pending parameters into the set in force, writes
  the new set into that token, starts the seed copy, writes the rotation
  into APPLIED_ROTATION and clears armed. A head that goes lost while armed
  applies the set at its rejoin ROTATION.
* A lost head copies the parameters at once, requests the seed copy, sets
  bit 1 of COMMIT_STATUS and writes 0xFFFFFFFF into APPLIED_ROTATION.
* A commit while armed is ignored.

The seed copy moves the head's 32 pending seeds into the in-force table, one
a cycle. While it runs, or is waiting for another head's copy, the head's
words stay in its FIFO and the seed port is not ready. A pending parameter
or seed is part of the new set when it reaches the pending store no later
than the cycle in which the ROTATION token is taken. A seed write reaches the
store when the seed port accepts it, one or more cycles after the bus
accepted the register write.

After a core reset the bridge writes zeros into both seed tables, which
takes 128 cycles. The seed port is not ready and no word is taken in that
time, and every head is lost anyway.

Registers
---------

``pg_regs`` holds the register map of the registers page. It ignores a write
whose value is outside the register's range, and a BINS write while any head
is live. A read is answered two cycles after the request, and a seed access
when the seed port has answered. The lane counter at offset 10 comes from the
bridge's queue-full drop count, because only the distributor sees those
drops. The head receiver counters are read from the receivers by request (see
the head receiver page).

Ports
-----

.. list-table:: ``pg_bridge`` ports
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
   * - ``head_clk``, ``head_rst_n``
     - in
     - 4
     - head h
     - FIFO write side of head h
   * - ``word_valid``, ``word``, ``word_rejoin``, ``word_repaired``
     - in
     - 4, 4 x 96, 4, 4
     - head h
     - words from ``pg_head_rx``
   * - ``fifo_free``
     - out
     - 4 x 5
     - head h
     - free entries of the word FIFO, saturated at 31, 0 while it is not
       ready
   * - ``alive_toggle``, ``error_window_over``
     - in
     - 4, 4
     - head h
     - synchronized in the bridge
   * - ``head_counters_gray``
     - in
     - 4 x 6 x 32
     - head h
     - error steps of the receivers for trace capture, two-bit Gray counts
       of counters 1 to 5 in bits 1 and 0, every other bit zero
   * - ``head_lost``
     - out
     - 4
     - core
     - level, 1 from reset until the head's rejoin
   * - ``loss_state``
     - out
     - 4 x 2
     - core
     - Gray-coded count of the changes of ``head_lost``, even while the
       head is lost, 0 from reset
   * - ``bridge_ready``
     - out
     - 1
     - core
     - 0 from reset until the seed tables are cleared
   * - ``tok_valid``, ``tok``
     - out
     - 8, 8 x 136
     - core
     - lane tokens (``lane_token_t``)
   * - ``tok_free``
     - in
     - 8 x 9
     - core
     - free entries of each lane queue
   * - ``sched_valid``, ``sched``, ``sched_flush``
     - out
     - 8 x (1, 66, 1)
     - core
     - schedule broadcast (``sched_entry_t``), one copy per lane
   * - ``watermark``
     - out
     - 8 x 32
     - core
     - one copy per lane
   * - ``obs_token_valid``, ``obs_token``
     - out
     - 1, 136
     - core
     - every token taken by a lane and every SHOT broadcast, once
   * - ``pending_params``
     - in
     - 4 x 40
     - core
     - ``head_params_t`` from ``pg_regs``
   * - ``commit``
     - in
     - 4
     - core
     - one-cycle pulse per head
   * - ``commit_armed``, ``commit_lost``, ``applied_rotation``
     - out
     - 4, 4, 4 x 32
     - core
     - COMMIT_STATUS and APPLIED_ROTATION
   * - ``seed_valid``, ``seed_write``, ``seed_addr``, ``seed_wdata``
     - in
     - 1, 1, 7, 32
     - core
     - pending seed access, held until ``seed_ready``
   * - ``seed_ready``, ``seed_rvalid``, ``seed_rdata``
     - out
     - 1, 1, 32
     - core
     - read data one cycle after the access
   * - ``head_counters_sync``
     - out
     - 4 x 6 x 32
     - core
     - ``head_counters_gray`` after two flops
   * - ``loss_count``, ``queue_full_drops``
     - out
     - 4 x 32, 8 x 32
     - core
     - head losses and shots dropped for a full lane queue

Verification
------------

You run the unit tests with ``make unit-cdc unit-head unit-bridge
unit-regs`` and the planted faults with ``make plant-front``. All of them are
part of ``make test``. ``make unit-head-long`` runs the head receiver test at
1,800 bins per rotation, outside CI. The testbenches are built with
``--no-sched-zero-delay``, so a zero delay aborts the run. Verilator 5.046
with zero-delay scheduling does not update a continuous assignment after a
write that follows a ``#0``, which hid a reset from the FIFO in the cdc
test, so no testbench of the front end may wait for zero time.

.. list-table:: Unit tests
   :header-rows: 1

   * - Test
     - Checks
   * - ``tests/unit/cdc``
     - FIFO with unrelated clocks at depths 4, 8, 16 and 64, each side
       reset alone in mid traffic, no word lost, repeated or reordered, no
       port ready during a reset
   * - ``tests/unit/head``
     - receiver against its stimulus at 8 and 100 bins per rotation, with
       damaged words, repaired rotations, the 64-position gap bound, a loss
       and rejoin, the error window and a head reset. After the head reset
       the rejoin is expected only at a good ROTATION followed by a good
       first SHOT, which seeds 1, 106 and 214 damage, so the receiver stays
       lost for a rotation. Every counter is read
       by request and its error steps compared at each quiet point, and the
       good-word count is read while words flow, where it must lie between
       the words forwarded before the request and before the answer. Every
       answer must return the counter number asked for, and an answer to a
       request pending while the clock stops must return its own counter
       number after the core has asked for another under the same tag.
       The word FIFO room is set per word: shots at 20 and 21 free entries,
       ROTATIONs at 1 and 0, rejoin pairs at 21 and 22 and repaired
       ROTATIONs at 22, 21, 5, 1 and 0, each step followed by a read of
       every counter, and a CRC error that must leave the error window with
       the 32nd word although most of them were dropped. Every written word,
       in every step, is checked against the ``fifo_free`` that decided it
   * - ``tests/unit/bridge``
     - every written word once and in head order, stamps, routing,
       admission, the watermark, the flush rule, all loss rules, commits of
       live and lost heads, a head reset and a core reset in mid traffic,
       every broadcast SHOT on ``obs_token`` with the refused flag, and
       control tokens held for a full lane: a ROTATION, a LOST token, and
       the rejoin of a restarted receiver whose LOST token took the last
       free entry. Every ROTATION and LOST token must reach both lanes of
       its head, and no other head may stop while one waits. In every head
       cycle ``fifo_free`` must not exceed the free entries of its FIFO's
       block RAM, must equal them once no pointer moves and must be 0 in
       and just after a reset. Head 1's FIFO is filled behind a ROTATION
       held for a full lane while its stand-in writes by the room rule, and
       every word must be taken and delivered
   * - ``tests/unit/regs``
     - reset values, ranges, read-only registers, commit pulses, seeds
       through a port with wait states, counters, a reset in mid access and
       the answer latency of an ordinary register, a lane counter and a
       stopped head's counter. Head receiver counters come from a model that
       takes a request with its select, answers it after a random wait with
       the counter number, and checks that the select never changes with
       the tag. A stopped head must read each counter's own last answer,
       also with its value bus changed, and an answer left pending across a
       core reset must be dropped for the counter asked for

The testbenches do not use the bit-exact model, so a difference between the
model and the RTL in the bridge is found only by the top-level testbench.

The head stand-ins of the bridge test follow the receiver's rule for leaving
a rejoin, and the receiver test takes every rejoin at once. The receiver's
rule with a rejoin held for room is therefore checked only by the top-level
tests ``pm_control_full`` and ``pm_control_held``, which hold it about 5 and
12 us.
