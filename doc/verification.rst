Verification
============

The top-level testbench drives ``pg_top`` from its pins in Verilator. Four
head emulators send scene traffic over the LVDS pins, a NoBL SRAM model sits
on the SRAM bus behind board delays, and an RGMII PHY model takes the point
datagrams off the wire and sends host commands into the receive side. An
MDIO PHY model answers the management frames. The design is compiled with
``PG_TB_REG_PORT``, so the testbench can also reach the register bus through
the debug port and sees every token that the distributor hands to a lane. A C++ bench checks the front end against
what the heads sent, feeds the observed tokens into the bit-exact gate model
and compares each lane's points and history writes with it.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tb/tb_top.sv``
     - oscillator, head links, SRAM board delays, PHY, the design, and the
       per-cycle call into the bench
   * - ``tb/tb_head_link.sv``
     - one head: forwarded clock, DATA0, DATA1 and FRAME at DDR
   * - ``tb/tb_sram.sv``
     - pipelined NoBL 1M x 36 SRAM with timing checks
   * - ``tb/tb_rgmii_phy.sv``
     - RXC source, the DDR driver of RXD and RX_CTL and the DDR receiver of
       TXD and TX_CTL
   * - ``tb/tb_mdio_phy.sv``
     - Clause 22 PHY on MDC and MDIO with its timing checks, and the board's
       pull-up
   * - ``tb/tb_paths.svh``
     - the design signals that the testbench reads or forces
   * - ``tb/sim_cells/``
     - behavioral models of the ECP5 cells that the FPGA layer uses
   * - ``tb/bench.cpp``, ``tb/tb.h``
     - bench state, register bus driver, waits and the DPI entry points
   * - ``tb/heads.cpp``
     - link cycles of each head from its queued words and clock events
   * - ``tb/frontend.cpp``
     - front-end scoreboard
   * - ``tb/gate.cpp``
     - lane scoreboard against ``GateModel``
   * - ``tb/ethernet.cpp``
     - frame, datagram and point checks
   * - ``tb/host.cpp``
     - the host on the command port: command and ARP frames, response
       checks, the receive path counts and the MDIO PHY's registers
   * - ``tb/trace.cpp``
     - trace capture entries, the events at the unit's ports and the match
       of a capture with them
   * - ``tb/tests.cpp``
     - scene edits, the shared power-up, the test list and most tests
   * - ``tb/steps.cpp``, ``tb/steps.h``
     - scene, register, command and trace steps that several test files use
   * - ``tb/tests_cmd_more.cpp``, ``tb/tests_counter_reask.cpp``,
       ``tb/tests_trace_more.cpp``, ``tb/tests_trace_gaps.cpp``,
       ``tb/tests_trace_cases.cpp``
     - further command path, counter read and trace capture tests
   * - ``tb/main.cpp``
     - test selection, time-outs and the runner
   * - ``tb/cells_test.sv``
     - checks of the cell models against their documented behavior
   * - ``tb/plant.py``, ``tests/cases/tb_plants.txt``
     - protocol and command path faults that ``make tb-plants`` plants in
       copies of the design, and faults that a testbench switch plants in
       what the checks see

A test is a C++20 coroutine. It waits for core cycles, for a time or for a
condition, and it awaits register reads and writes. These go by command as
READ and WRITE datagrams of one word, unless the test's entry below gives a
reason to use the debug port, where the bus driver issues them one at a time
with the handshake of the registers page. ``+registers=debug`` sends every
access of every test through the debug port, which is for diagnosis only. The bench
runs once per core clock edge, from the design's own ``core_clk``, and
changes its outputs after the edge as a flop would.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Offset
   * - Oscillator into both PLL models
     - 25 MHz
     - +30 ppm
   * - RXC from the PHY model, after ``eth_rst_n`` rises
     - 125 MHz
     - -70 ppm
   * - Head h forwarded clock
     - 150 MHz
     - the scene's ``period_fs``, from -100 to +100 ppm

Time has a precision of 1 fs, and every edge is placed at an absolute time,
so a clock keeps its offset exactly over any run. The PLL model measures
16 reference cycles, derives the VCO period from ``CLKI_DIV``, ``CLKFB_DIV``
and the divider of the feedback output, and starts every enabled output with
the phase ``(CPHASE + FPHASE / 8)`` VCO periods relative to the feedback
output, which it aligns with the reference. It raises ``LOCK`` 8 feedback
cycles later, about 0.8 us after the oscillator starts. Dynamic phase
steps, standby and the output enables ``ENCLKOx`` are not modeled.

A head changes DATA0, DATA1 and FRAME a quarter period before each clock
edge, so every sample is taken in the middle of its bit. Its clock runs
from 300 cycles before its first word. A test can also place an idle link
cycle with FRAME high on one edge only, which the receiver must count as a
framing error. ``DELAYG`` in a centered mode adds no delay, because the
models have no clock insertion delay either.

The design's flops start with random values (``--x-initial unique``) and
take their reset at the first clock edge, where the ECP5 configuration would
set them. The SRAM and PHY models therefore ignore their first 8 clock
edges.

SRAM model
----------

The SRAM registers a command at each rising edge of ``sram_clk_out``. Read
data is driven from tCO after the next edge and held until tDOH after the
edge that follows it. Between tDOH and tCO the bus carries a junk word, so a
capture outside the window reads wrong data. Write data is taken at the
second edge after its address, and a read of a word whose write is still in
the pipeline returns the new data. The contents start random from the seed.

Every pin crosses a transport delay made of the I/O cell and buffer figures
of the SRAM timing budget and 0.4 ns of trace each way.

.. list-table:: Board delays in the testbench
   :header-rows: 1

   * - Path
     - Delay (ns)
   * - Forwarded clock, ``ODDRX1F`` and buffer
     - 2.892
   * - Address, control and write data, output register and buffer
     - 3.169
   * - Output enable of the data pins
     - 3.007
   * - Read data, trace and input buffer
     - 1.251

The model flags, and the test fails on, each of these:

* address or control changing within tS (1.5 ns) before or tH (0.5 ns)
  after a clock edge, and write data likewise at its edge
* a write whose data pins are not driven, or driven by the SRAM itself
* the FPGA and the SRAM driving the bus together at all, since the
  controller leaves an idle cycle at every read-write turnaround
* the FPGA driving only some of the 36 data pins
* a read of a word whose pixel still takes the data of an earlier write,
  because the wrapper must not rely on the SRAM forwarding a late write

Verilator has two states, so the model cannot see an unknown value on the
bus. The four-state Icarus run covers that.

Checks
------

Front end
~~~~~~~~~

Every word that a head sends is also run through the model's head receiver,
which gives the words that the receiver must forward. Every token on the
observation port, other than a LOST token, must be the next of these words
of its head, with the distributor's fields (the SHOT code and the ROTATION
parameters) equal to those of the set in force. A repaired ROTATION is
compared without its CRC byte. A rejoin must come from a ROTATION word sent
after the loss and followed at once by a good SHOT of channel 0, bin 0, and
no such pair may have been sent earlier in the search. Stamps must never go
back, and the distance between a token's stamp and the core cycle in which
it is seen may vary by at most 8 cycles.

A head may be flagged lost only for a reason that the testbench can see: a
stopped clock, no good word for 6 us, more bad words among the last 32
than the loss limit, or a ROTATION word dropped for room (below). Each of
the first three must raise a LOST token within 10 us. Good words that ended
more than 2 us before the LOST token must have been forwarded, and the
others may be dropped with the word FIFO. A word that ends less than 200 ns
before its head's clock stops may be lost, because the receiver needs a few
more link cycles to pass it on.

A test that holds a lane long enough to fill a head's word FIFO declares a
window in which the head's words may be dropped for room. The receiver then
follows the room rules of the head receiver page, so a word that ended in
the window may be lost only in these ways:

* A SHOT is lost together with every one of its RETURN words. A RETURN word
  is never lost while its SHOT was forwarded, and no RETURN word comes
  through after its SHOT was lost.
* A ROTATION word of a live head is lost only if the head's next token is a
  LOST token, and then every word that the head sent after it up to that
  token is lost too. The lost ROTATION word explains the LOST token, and the
  rejoin may come from any ROTATION word sent at or after it, also before
  the LOST token, that is followed at once by a good SHOT of channel 0,
  bin 0.

After every edge of a head clock the testbench also samples the write side
of that head's word FIFO in the bridge, and a word written while the FIFO
is not ready fails the test, unless the FIFO's write side is in reset. A
core reset that asserts after the receiver has decided on a word takes the
ready away under it (see the speed bridge page, Word FIFOs), and the word
is lost with the reset. ``+excuse_fifo_writes`` turns that failure
into a note, for diagnosis only. Every scene test prints how many words each
FIFO took.

A lost head must rejoin at the first ROTATION word, followed at once by a
good SHOT of channel 0, bin 0, that it sends from 2 us after its LOST token,
unless its window of the last 32 words holds more bad words than the loss
limit. A rejoin while the window is over the limit fails the test.

Lanes
~~~~~

Observed tokens are pushed into ``GateModel`` in the order seen. A commit of
a lost head is applied at once. For a commit of a live head the model is
held until the testbench has read APPLIED_ROTATION, and the set is then
committed at that rotation. The testbench also checks that APPLIED_ROTATION
names the first ROTATION token of the head that the port showed after the
core cycle in which the bus accepted the COMMIT write, so a design that
applied and reported a later rotation would not pass. A ROTATION token
within 20 cycles of that cycle, on either side, fails the test, because the
order is then not decided. Seed copies hold a head's words in its FIFO for
at most four copies of 33 cycles (see the speed bridge and distributor
page), so words that end from 3.14 us before the committing ROTATION token
to 2.64 us after it may reach the port up to 500 ns after that window.

Points are taken from the datagrams and compared lane by lane, in order,
with the model's points. The order across lanes is free. The SRAM model also
gathers every four-word pixel write, and each lane's writes must equal the
model's history writes in order, which finds a wrong vote or update long
before it reaches a point. At the end every lane counter is read and
compared with the model's.

Count records are taken from the datagrams by header byte 7 and compared
with the model's ``records(lane)`` in the same pass as the points. Each
lane's sequence of points and records must equal the model's, so a record
must come after exactly ``points_before`` points of its lane, and its
rotation, flags and four counts must be equal. The model keeps the closes
that COUNT_ENABLE kept from being sent, and only the sent ones are expected
on the wire. A scene must end with a ROTATION word of every head for its
last rotation to report, and a rotation that no token closes is not
compared.

Some rules of the lane's back stage are reached only by particular streams.
The emptying of the lane's own line buffer entries at a rejoin matters when
the new epoch repeats a rotation number and the visits that would overwrite
the old entries are dropped, which ``pm_stale_halo`` brings about. It fails
on a copy of the lane without the emptying (plant ``rejoin_keeps_entries``),
with a point of lane 2 at (0, 1) of the new epoch that the model does not
send. The rule that keeps a candidate of the current rotation out of the own
sources cannot act in a test of the whole design, because the SRAM wrapper
clears the history at every SRAM reset, and it is tested in the lane harness
with a port outage that keeps the memory (see the lane page).

Every test also checks the order of each lane's history requests as the
lane sees them, after the stall forces. A read of a pixel must not be
accepted while an earlier read of the same pixel on that lane waits for its
accepted write, because the read would then return the pixel as it was
before that visit. The check forgets a lane's open reads in the first cycle
in which the lane's port is not ready or its core is in reset, since the
visits are then dropped and write nothing. A failure names the lane, the
pixel and the accept times of both reads, and every test prints the reads
and writes that it checked. The plant ``history_write_hidden`` of ``make
tb-plants`` hides the first write of lane 0 from the check, and ``clean``
then fails on the next read of that pixel.

A stall holds the history port of every lane, or of the lanes that a test
names. The testbench masks the
request valid that the SRAM wrapper sees and the ready that each lane sees,
so neither side takes a transfer, and it counts the cycles in which a lane
request was held. These forces follow their drivers and stay on once set,
because Verilator leaves a released net at its forced value until its driver
changes, which lost a request in the first version of the stall.

Protocol cases
~~~~~~~~~~~~~~

The tests named ``pm_`` bring about the counterexamples of the protocol
models in the whole design. After every core edge the testbench samples
each lane: the back stage's state, epoch and open visit, its two halo
entries, its progress report, the free entries and the token at its input
port, and whether its history port has a read in flight or a write waiting.
A test uses these samples to check that its case really occurred, and fails
with a message that names what did not happen, so a test that misses its
case cannot pass. Points, history writes and lane counters are compared
with the model as in every scene test.

Besides the stall, a test can close the history port of single lanes. The
testbench then forces ``hist_port_ready`` low at the lane alone, which drops
its visits as an SRAM reset would. It closes the port only in a cycle with
no read in flight and no write waiting, because the wrapper's side stays
open. The test passes every dropped visit to the model with ``drop_shot``
and holds the model until the lane has completed a visit again, so the
model learns of each drop before it reaches that shot.

Two rules are checked in every cycle of a protocol test and reported after
the model comparison: a lane sends a halo pixel only while the other lane of
its head is in the same epoch or a later one, and a ROTATION or LOST token
reaches both lanes of its head in the same cycle.

Some cases hold a lane until its input queue refuses SHOTs. The front-end
check then passes over the RETURN words of a refused SHOT, which reach no
lane port, and lets the words of a head wait in its FIFO behind a ROTATION
or LOST token that waits for room, within the hold that the test declares.
Points of returns that arrived from the start of such a hold until the lane
has drained its queue are excused from the 1 ms bound. The schedule overrun
count is left out of the counter comparison in ``pm_control_full``, because
every scan after its 1.6 ms hold steps over a wrapped schedule store, and
the lane then counts overruns that the model does not (see the lane page).

.. list-table::
   :header-rows: 1

   * - Test
     - How the case is brought about
     - What must be seen to have occurred
   * - ``pm_first_bin``
     - head 1 stops for 20 us in bin 4 of rotation 1 and rejoins at rotation 2
     - (15, 0) and (16, 0) of rotation 1, the first bin after power-up,
       complete. The LOST token reaches lane 2 in mid-rotation, and (15, 0)
       and (16, 0) of rotation 2 complete in the new epoch within 200 us of
       the rejoin
   * - ``pm_slow_rejoin``
     - lane 3 is held from SHOT (14, 5) of rotation 1, head 1 stops after
       (16, 5) and rejoins at rotation 2
     - lane 3 had a request held and had not completed (16, 5) when lane 2
       took the rejoin. Lane 2 then waits at (15, 0) of the new epoch and
       sends that halo pixel only once lane 3 has taken the rejoin
   * - ``pm_stale_halo``
     - head 1 stops in bin 1 of rotation 1 and counts its rotations from 1
       again at its rejoin (each RETURN keeps its offset from the new code).
       Lane 2's port is closed from the rejoin until it has dropped (15, 0)
     - lane 3 holds (15, 0) of the old epoch in its halo entry when it takes
       (16, 1) of the new one
   * - ``pm_control_full``, ``pm_control_held``
     - lane 2 is held until it refuses SHOTs, and each ROTATION then takes
       one free entry until one is left. Head 1 is reset and rejoins at its
       next rotation start, and lane 2 is released 3 us (10 us) after the
       rejoin word. Lane 3's shots carry no returns, so that only lane 2 is
       short of room
     - the LOST token reached lane 2 with one free entry, lane 2 had none
       when the rejoin word arrived, and the rejoin then reached both lanes
   * - ``pm_lost_halo_wait``
     - lane 3 is held until it refuses SHOTs, head 1 then stops for good and
       lane 3 is released. Lane 2's shots of channels 0 to 14 carry no
       returns, so its queue keeps room for (15, b)
     - lane 2 was in a halo wait at channel 15 when lane 3 took the LOST
       token, and completes that visit afterwards
   * - ``pm_filled_halo``
     - SHOT (16, 5) of rotation 1 is lost, and lane 2 is held from its
       completion of (15, 3) until lane 3 has waited 2 us at the filled visit
     - lane 3 took the filled visit of (16, 5) while lane 2 had not completed
       (15, 4), and completes it only after (15, 4)
   * - ``pm_same_address``
     - head 1 stops after SHOT (0, 0) of rotation 2 and rejoins at rotation
       3, whose first shot is the same pixel. Lane 2 is held from its vote of
       the old (0, 0) until the new (0, 0) is open, and the other lanes are
       held from its release until the read has left, so the write and the
       read of that pixel are adjacent in the wrapper's request stream
     - the write shadow held lane 2's marked read, no access of another pixel
       came between, and the read returned the written words
   * - ``pm_sram_reset``
     - an SRAM reset, issued in ``tb_full_rate`` when two lanes have a read
       in flight and one holds read data. The model clears its history at
       the reset, and ``tb_protocol`` is played again after the clear
     - at the port's fall some lane has a read in flight and some lane holds
       read data without its write. Each lane with a read in flight drops a
       visit, the SRAM sees no access in reset, and every read of a pixel
       not written since the clear returns zero
   * - ``pm_dr27_reset_window``
     - SRAM reset commands through the register port at 24 command times,
       one core cycle apart, in ``tb_full_rate`` 30 us into its second
       rotation. The first 23 are branches that watch their window until 200
       cycles after the SRAM reset is released. The last watches the whole
       window, and the model is held and cleared as in ``pm_sram_reset``.
       Two rotations of head 1 from ``tb_protocol`` follow the clear
     - every window is clean. At least 8 requests were offered in the 256
       cycles before each request, and at some command time a lane had a
       request waiting in the request cycle
   * - ``pm_dr26_double_reset``
     - a first SRAM reset as in ``pm_dr27_reset_window``, then four branches
       that each issue a second one: 40 cycles into the sequencer's hold, at
       the release of the SRAM reset, 1 ms into the clear and 64 SRAM cycles
       before the clear ends. Each branch then plays two rotations of head 1
     - the second request came before the first clear finished. Its window
       is clean, the SRAM reset is held 128 cycles after it, exactly one clear
       finishes, with all 1,048,576 words written after the second reset,
       each port reopens once and never falls again, no read data reaches a
       lane between the first reset and the reopening, read data after it
       only answers reads taken after it, and the model comparison passes

The model loses SHOTs (16, b - 1) to (31, b - 1) on the link for the head
lost during a halo wait. On the link that is 28 us without a good word, so
the good-word rule flags the head lost after 6 us, before (15, b) arrives.
``pm_lost_halo_wait`` therefore lets lane 3 miss those positions through
refusals of its full queue, which the lane treats like SHOTs lost on the
link. For the same-address hold the model also asks for requests of other
lanes between the write and the read. Only head 1 runs in
``pm_same_address``, so no other request came between them.

The SRAM resets of ``pm_sram_reset``, ``pm_dr27_reset_window`` and
``pm_dr26_double_reset`` and the head reset of ``pm_control_full`` and
``pm_control_held`` are written through the debug port. Each must land in
the core cycle that the test picked from its samples of the lanes, and a
command takes 1 to 3 us from its first byte to its register write, by when
the case has passed. Their other register accesses go by command.

Reset window cases
~~~~~~~~~~~~~~~~~~

The SRAM domain is reset alone only through DOMAIN_RESET. Its reset window
runs from the core cycle in which the sequencer's request for the SRAM
domain is high until the SRAM side is out of reset and its history clear is
done. Inside the window no lane request may be taken (``hist_req_valid`` and
``hist_req_ready`` high together at a core edge) and no history port may read
ready. After every core edge the testbench samples, at the wrapper, each
lane's request valid and ready, whether the request is a read, whether a
request waits in the lane, the port ready and the read data valid, together
with the request bit, the SRAM reset and the clear state on both sides. It
also times every SRAM clock edge and counts the clears that finish.

A window fails on its first taken request or ready port and names the lane,
the core cycle, the distance from the request cycle and how far the edge
that asserts the reset falls after an SRAM edge. Because the core and SRAM
clocks come from one PLL (20 ns against 7.5 ns), a core edge falls at only
three positions in the SRAM period: 0, 2.5 and 5.0 ns.

Several cases share a long start, so a test can fork branches from one
state. Each branch is a child process with its own log, run at most two at
a time, and the test copies each branch's log into its own when the branch
ends, prefixed with ``branch N |``, and judges the branches together.

Every port is checked for accesses in reset on its own clock, in every
cycle. The testbench takes the SRAM domain's reset at every edge of
``sram_clk`` that launches a command from the I/O cells and carries it
across the board with the command pins, so the SRAM model knows, at the
edge that registers a command, whether that command left the FPGA in
reset. Any such command fails the test at once and is counted as an access
in reset. Each command carries the state down the model's pipeline to its
data phase, so a write whose command left before an SRAM reset is not
counted. The register port is checked at every core edge. On ``tx_clk``,
TX_CTL must be low in both halves of every cycle launched by an edge at
which the tx domain was in reset. The head links are inputs, and no check
of the receivers' intake in reset exists.

The SRAM reset also reaches the board model with the release of the data
pins, ahead of the strobes that it moves. While it is there, the model does
not judge setup and hold, and it accepts a write whose data pins are
released, because the reset may cut a command or a write short at any time
(see the SRAM wrapper page, Resets) and the clear that follows rewrites
every word.

The tests that follow the lanes through an SRAM reset (``pm_sram_reset``,
``pm_dr27_reset_window``, ``pm_dr26_double_reset`` and ``clear_recovery``)
take out of the model's history writes each write that never reaches the
SRAM while the ports are ready. These are the write waiting in a lane when
its port falls, the write of every visit that finishes while the port is
down, and every write taken by the wrapper whose four words had not been
seen at the SRAM when the port fell. A lane counts a visit in the cycle
after the one in which it offers the visit's write, so the testbench judges
the port of that earlier cycle. A visit that finishes in the last ready
cycle has its write waiting at the fall and is taken out there, once. The
testbench keeps the taken writes per lane, from the core edge that takes
the write at the lane's port until its pixel is written. The SRAM wrapper
page allows such a loss, because a request taken before the reset request
cycle can still be in flight at the reset and is then lost with every other
queued request. After the two-level request merge, ``pm_dr27_reset_window``
had such a write, taken four core cycles before the request cycle. At
808dedf its last command time has none, and the one write taken out is
lane 2's write of (15, 0), which waits at the fall.
The model is told nothing else, so a write that the wrapper loses while the
ports are open still fails the comparison. A write taken out that the model
never makes fails the test at its end, because it would skip the next
write of its pixel.

The checks were seen to fail on planted accesses with ``make
sram-tb-plants``: ``+plant_sram_access_in_reset`` puts a read command on
the SRAM pins in the first SRAM cycle of every SRAM reset, and
``+plant_tx_in_reset`` raises TX_CTL in the first tx cycle of every tx
reset. Before this check the SRAM model took the reset state from the
bench, which samples it at core edges, so a command registered within one
core cycle after the reset asserted was not counted.

``+excuse_undriven_writes`` turns the SRAM model's check of a write with an
undriven bus outside a reset into a note. Such a write still counts as an
access in reset if its command left in reset. The option is for diagnosis
only.
No CI target uses it, and the one plant that does says why in the plant
list.

Planted faults
~~~~~~~~~~~~~~

``make tb-plants`` builds one copy of the design per line group of
``tests/cases/tb_plants.txt``, with the fault that a protocol model found,
and passes only when the named test fails on it. Every plant is a whole
Verilator build, so the target is outside CI. The plants are written to
``build/tb/plants``, never to the sources.

``make mutants`` runs in CI and plants the faults of
``tests/mutants.tsv``. ``scripts/mutants.py draw`` picks each row's line at
random from the files, line range (``--lines``), matching lines
(``--match``) or lines added since a revision (``--added``) that you give
it, applies one operator of its fixed list, and
names the unit check that must catch the fault. Rows are only ever added,
and the table is committed before its rows are first run. The runner copies
the tracked files into ``build/mutants/ID``, places the fault and runs the
row's check there, two rows at a time. It takes the drawn line while that
line still holds the drawn text. Otherwise the text must sit on exactly one
line of the file, which the runner then prints, and a row whose text is gone
or appears on several lines fails with a message that names the lines, so
you must then follow the fault to its new line in the table. ``make
unit-mutants``, which runs first, places every row in a copy shifted by
three lines and checks these refusals. It failed on a text found twice when
the runner's check for several lines was taken out.

The status column decides how a row is judged. A row marked ``caught`` or
``drawn`` fails the target when its check passes. A row marked ``miss`` is
run and printed as ``MISS, listed`` without failing the target, and a row
marked ``equivalent`` is printed as a miss and not run, because its fault
was shown to change nothing. A time-out or a line that cannot be placed
fails every row.

.. list-table:: Planted faults of ``tests/mutants.tsv`` after M04
   :header-rows: 1

   * - Rows
     - Lines
     - Check
     - Result
   * - M05, M06, M07, M18, M19, M20, M21, M22
     - ``pg_rx_filter``, ``pg_mac_rx``
     - ``make unit-rx`` with ``tb_rx`` alone
     - M19, M20 and M22 caught (``commit``, ``counters``). M05, M06, M18
       and M21 are equivalent, each
       widens a part select by one bit that its assignment then drops. M07
       is listed as a miss, see below
   * - M08
     - ``pg_cmd_ring``
     - ``make unit-rx`` with ``tb_cmd_ring`` alone
     - caught (``free-slot-seen``)
   * - M09, M10, M11
     - ``pg_cmd_decoder``, the command checks and response words
     - ``make unit-rx`` with ``tb_cmd_decoder`` alone
     - caught (``response``, ``bus``, ``counters``)
   * - M12, M13, M14
     - ``pg_trace``, ``pg_trace_head``
     - ``make unit-trace``
     - caught (window in change cycle, lost count, counts)
   * - M15, M16, M17
     - turnaround lines of ``pg_sram_controller`` and ``pg_sram_issue``
     - ``make sram-test``
     - caught. M15, which leaves a turnaround cycle after every pixel
       while the bus was busy, first passed ``sram-test`` at 89% bus use
       and is now caught by the check that a turnaround cycle follows a
       word of the other direction
   * - M23, M24
     - ``pg_lane_interferers``
     - ``make unit-interferers``
     - caught. M23 turns the count step into a decrement, so every count
       stays at zero. M24 counts a neighbor or other-head cause while no
       verdict is valid
   * - M25, M26, M27
     - lane front and back stages
     - ``make unit-lane``
     - caught. M25 marks every close LOST, and the records differ from the
       model's. M26 gives verdicts of other causes an explaining channel,
       which the harness assertion on the trace verdict stops. M27 closes
       outside BACK_CLOSE, and the lanes' input queues fill
   * - M28, M29
     - ``pg_packer_points``, ``pg_packer``
     - ``make unit-packer``
     - caught. M28 sends empty datagrams of 8 bytes. M29 counts 0x0603
       down, see below
   * - M30
     - ``pg_bridge``
     - ``make unit-bridge unit-regs unit-trace``
     - caught by ``tb_bridge``, which compares every token word

M07 widens ``source_mac[47:32]`` to ``source_mac[48:32]`` in the word
that carries the sender's MAC address to the decoder. The assignment drops
the top bit of 16 zeros, so only bit 16 of the word changes, to the
out-of-range bit 48. The copy passed ``tb_rx``. An out-of-range select is
undefined in four states and in synthesis, so the fault is not shown
equivalent and stays a listed miss. Verilator's lint at ``-Wall``, which
``make lint`` runs without ``-Wno-fatal``, warns on this copy of
``pg_rx_filter`` (SELRANGE and WIDTHTRUNC). By the same reasoning it would
warn on the width of the four equivalent rows, which were not linted. The
const-inc operator on the upper bound of a truncated part select drew five
of the eight rows on the receive filter, which holds many such byte
assembly lines.

M23 to M30 were drawn with ``--added a04719c`` over the lines that the
per-head interferer count added, one draw for each check. The draws had 22
candidates in ``pg_lane_interferers``, 49 in ``pg_lane``, the front and the
back stage, 35 in ``pg_packer``, ``pg_packer_points`` and ``pg_udp_tx``, and
5 in the bridge, the register block and trace capture. The other added
lines are port lists, declarations and package fields, which the draw skips.

M29 makes counter 0x0603 count down. It was drawn and first run at
599cced, where the packer testbench held ``point_record`` low and ran none of
the record scenarios, so the counter stayed at zero with or without the
fault and the row was a miss. Once the scenarios ``records`` to
``records_reset`` joined ``make unit-packer``, the row's run failed in
``records`` (0x0603 at 4294967078 against 218 records on the wire), and
its status is caught.

Trace capture's unit testbench ties ``records_sent`` to zero, so its
record bit is checked only by the top-level trace checks. The register
block's testbench checks COUNT_ENABLE's reset value, its one bit, and that
it stays pending until COMMIT. M30 fell on the bridge.

Each copy's check builds its testbenches afresh. ``tb_rx`` and
``tb_cmd_decoder`` are built at ``-O0``, because their single initial
blocks took 86 to 109 s to compile at Verilator's default ``-Os``, and the
SRAM wrapper testbench stops at its 20th error instead of running on to its
100 ms limit. ``make mutants`` took 3 minutes 18 s on the shared build
machine with nothing else of this worktree running: 17 rows caught, five
listed misses and no failure (196 s for the rows, the rest for
``make unit-mutants``). Before these changes it took 85 s for the first
four rows, and the first run of M05 to M17 alone, one row at a time with
every model at ``-O0``, took 898 s. ``make sram-faults`` still catches 10
of 10 faults with the early stop.

With the 30 rows at 25327b1, ``make mutants`` took 5 minutes 42 s at a
load average of 8 to 11 from other work: 24 rows caught, six listed misses
and no failure (340 s for the rows). The checks of M23 to M30 took 233 s of
the 672 s of check time, so at two rows at a time they add about two
minutes to CI.

Datagrams
~~~~~~~~~

The receiver rebuilds each frame from the RGMII nibbles and checks the
preamble, the SFD, the FCS, the 96 ns gap, the Ethernet addresses and type,
the IPv4 header (version, length, identification that rises by one, DF,
TTL 64, protocol 17, addresses and checksum), and the UDP ports, length and
checksum. The identification rises by one over point datagrams and
responses together. A frame of type 0x0806 and an IPv4 frame whose UDP
source port is not the point source port go to the response checks of the
command path below, after the checks that every frame shares. A point
datagram must carry the next sequence number and a point count of 0 to 122.
With header byte 7 zero it must hold 8 + 12 x count bytes and at least one
point. With byte 7 bit 7 set it must hold 8 + 12 x (count + 1) bytes, its
last item is the record of the lane in bits 2 to 0, and bits 6 to 3 must be
zero. Header byte 6 must be zero above the stale mask, and every point's
bits 46 to 32 must be zero. A stale bit must belong to a head
that was lost within the last millisecond. Each point must be on the wire
within 1 ms of its RETURN token's stamp. At the end, the packer's counters
of datagrams, points and records (0x0600, 0x0601 and 0x0603) must equal
what the wire carried, with the records left out of the points.

Command path
~~~~~~~~~~~~

The host on the command port sends its frames into the PHY model's receive
side, one byte per RXC cycle as DDR nibbles with RX_CTL carrying DV and DV
xor ER. Each frame has seven preamble bytes, the SFD, the Ethernet frame
padded to 60 bytes and its FCS, and at least 12 idle bytes follow it. The
host comes from MAC 02:00:00:00:00:02, IPv4 192.168.10.1 and UDP port
49152, and a test can send from other addresses. It sends to MAC_LOCAL,
IP_LOCAL and CMD_PORT as it last wrote them, and an ARP request goes to the
broadcast address. The IPv4 and UDP checksums and the FCS are computed over
what is sent.

The PHY holds ``eth_rst_n`` low for 10.5 ms after power-up and sends RXC
only after it, so the runner carries the shared power-up on to the rx
release and a PING, and starts the tests that use commands from there. The
power-up itself reads ID and polls HEAD_STATUS through the debug port,
because the PHY is still in reset then. The tests on the debug port
(``reset_values``) start at the end of the history clear, as before.
``cmd_clean`` starts there too and brings up the command path itself at a
fixed time, so that it runs alike on the synthesized netlist, where no
reset can be seen (see Netlist smoke test).

A frame can be made wrong in one field, with every checksum still right over
what is sent, so that exactly one check of the receive path fails. The
expected counter follows the receive path page.

.. list-table::
   :header-rows: 1

   * - Fault
     - Counted as
   * - bad FCS, ``RX_ER`` in one byte, a 62-byte frame, a 1,519-byte frame
     - FCS errors (0x0611)
   * - another MAC, the broadcast MAC on IPv4, EtherType 0x86dd
     - ignored frames (0x0612)
   * - version 6, a six-word header, MF set, total length beyond the frame,
       a wrong header checksum
     - IPv4 header errors (0x0613)
   * - another IPv4 address, protocol 6, another UDP port
     - ignored frames (0x0612)
   * - UDP length 4 above the IPv4 length, a wrong checksum, a zero checksum
     - UDP errors (0x0614)
   * - the seven preamble bytes alone, a preamble byte of 0x5a
     - nowhere, because the burst is not a frame

Every frame that the host sends waits for its answer in one of three ways: a
response, none, or either, for a frame that the window may drop. Responses
and ARP replies must come in the order of the frames that they answer, so
a response settles every frame ahead of it. A frame that waits for either
and is passed over was dropped. A response is matched to the oldest waiting
command with its sequence number, and the test fails on a response that
matches none, on a second response to one command and on a command with no
response 1 ms after its frame. A response must go to the command's source
MAC, IPv4 address and UDP port, from MAC_LOCAL, IP_LOCAL and CMD_PORT as
they were before or after the command itself, and carry the opcode with bit
7 set, the sequence number, the address, the length (the number of data
words for a READ), zero bytes 10 and 11, rotation 0xFFFFFFFF except on a
COMMIT answered 0x00, and data words only for a READ answered 0x00. An ARP
reply must be 60 bytes with zero padding, to the requester from MAC_LOCAL,
with the fields of the receive path page.

The host counts what the ten receive path counters (0x0610 to 0x0619) must
show: every frame, each bad frame by its fault, each accepted command and
ARP request, each drop of the window, each response, each refusal and each
ARP reply. A test compares them through the debug port once the host is
idle, because a READ by command counts itself in the counters that it
reads, in either cycle. A response counts in the cycle that it is handed to
the packer and the host counts it when it leaves, so a test that resets the
core marks the reset command's own response as not counted.

The MDIO PHY answers at address 1 and keeps 32 registers. It samples MDIO
at each rising MDC edge and drives its read bits, from the second
turnaround bit on, with the inverse of the next bit from 10 ns after the
rising edge and the bit itself from 300 ns, the Clause 22 clock to output.
A station that samples MDIO after the rising edge therefore reads wrong
data. At address other than 1 it leaves MDIO to the pull-up. It fails the
test on an MDC period under 400 ns, a high or low time under 160 ns, station
data that changes within 10 ns before or after a rising edge, fewer than 32
preamble ones, a start other than 01, an operation other than 01 or 10, a
turnaround of a write other than 10, a station that drives the first
turnaround bit of a read and a station that drives MDIO while the PHY
does. The station's output enable is read at its ``BB`` cell.

The bench also sees every request that the register block takes, from
either master, so the core cycle of a command's write is known, as it is
for the debug port.

Trace capture
~~~~~~~~~~~~~

The tests named ``trace_`` write the trace registers by command and read
every capture with TRACE_READ, three commands in flight, as you would.
After every core edge the testbench samples the sources at the ports of
``pg_trace``: each lane's verdict port, the tokens of the observation port,
the packer counters, the reset requests and each TRACE_CONTROL write that
the unit takes. It samples the SRAM wrapper's event port at every SRAM edge.
Each sample is turned into the entry that the trace capture page gives for
it.

A capture is judged entry by entry. Each entry must be the next event of
its own source that passes the capture's filters, in that source's order,
with every payload bit equal. A token's stamp must be its arrival stamp.
Every other stamp must be the core cycle of the event at the port in the
unit's count, except an SRAM entry, which may be stamped up to 16 cycles
after the wrapper's event. Each test first takes the unit's count from the
mark of a capture of one trigger write, and a token must then reach the
unit exactly six cycles after its stamp, which also shows that the
distributor and the unit count alike.

Events of a source that an entry passes over since that source's entry
before it must be marked by the loss bit of that entry, and an entry with
no such event must not carry the bit. The number passed over may not
exceed TRACE_LOST. In the captures of tokens alone that a write triggers
(A and C of ``trace_depth`` and ``trace_depth_full``), the testbench runs
the token and mark slots and their round robin cycle by cycle from the arm.
TRACE_LOST, the tokens passed over and the loss bits must then equal the
tokens that it finds lost to the mark, at most one, and no such token may
be in the capture. When TRACE_ENTRIES equals TRACE_WRITTEN, the first entry
of each source may pass over nothing either, and after a stop every event
more than 16 cycles before it must be in the capture. The testbench takes a
head's loss and rejoin from the head lost flags at the port, stamped three
cycles after the change, but it does not follow the head receivers' error
counts. The tests with scenes free of bad words therefore match head link
entries like any other, and the others check only their kind, step count
and head. A datagram entry must be marked flushed exactly when the flush
timer closed its datagram, which is when it holds fewer than 122 items and
no record. Its record bit must be set exactly when the datagram ends with a
count record. In the full-rate tests its point count (0 to 122, the record
left out) must equal the header of the datagram on the wire that its
``datagrams_sent`` names.

The tests with a model comparison also compare every verdict at a lane
port with the model's decision, lane by lane in order, in channel, bin,
return index, cause, score and the RETURN stamp bits. The model does not
name the shot that explains a return, so an entry of cause 5 must name its
own head and channel c - 1 or c + 1, one of cause 6 another head, and any
other cause zeros.

Bounds
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bound
     - Value
     - Derivation
   * - Word end to observation port
     - 500 ns
     - X2 capture 2 link cycles (13 ns), receiver checks and FIFO write
       4 head cycles (53 ns), gray pointer into the core 1 head and 3 core
       cycles (73 ns), round robin behind 3 other heads 4 core cycles
       (80 ns), code and token pipeline 4 core cycles (80 ns), port 1 cycle
       (20 ns), 320 ns in all, with 180 ns of margin
   * - Stamp to observation, spread
     - 8 core cycles
     - the distributor takes one word a cycle and stamps it when it takes it
   * - Word FIFO drop window before a LOST token
     - 2 us
     - a word is in the FIFO for under 500 ns while the distributor keeps up
   * - Receiver back in its search after a LOST token
     - 2 us
     - synchronizer and handshake of the loss into the head domain
   * - Loss flagged
     - 10 us
     - the specification's limit
   * - Point on the wire
     - 1 ms
     - the specification's limit

Tests
-----

The rotation is 8 bins, 444 us, in every test of this list (the full-length
tests are described in their own section). Scenes come from
``tests/cases``. The ``short_`` scenes belong to the model, and the ``tb_``
scenes are written by ``make tb-scenes`` with the scene generator, whose
command stands in each file's header. A test may edit its scene when it
loads it.

.. list-table::
   :header-rows: 1

   * - Test
     - CI
     - Covers
   * - ``clean``
     - yes
     - static surfaces on four heads drifting by +40, -25, +10 and -60 ppm
   * - ``interference``
     - yes
     - returns carrying other heads' codes, inside and outside the window
   * - ``crosstalk``
     - yes
     - returns carrying a neighboring channel's code
   * - ``noise``
     - yes
     - returns with random intervals
   * - ``moving``
     - yes
     - moving targets over three rotations
   * - ``windows``
     - yes
     - interferers at both edges of 37 and 61 cycle windows (DR-4)
   * - ``overflow``
     - yes
     - 511 cycle windows and window overflow
   * - ``errors``
     - yes
     - 1% CRC errors and 1% dropped words, with the losses they cause
   * - ``outage``
     - yes
     - a 20 us clock stop in mid-rotation and the rejoin (DR-2)
   * - ``stuck``
     - yes
     - a stuck data pair for 30 us
   * - ``full_rate``
     - yes
     - four returns on every shot of every head
   * - ``drift``
     - yes
     - heads at +100, -100, +100 and -100 ppm
   * - ``dr2_boundary``
     - yes
     - dropped SHOT words at channels 15 and 16 in one bin and at the start
       of a rotation, and a mid-rotation loss with its rejoin (DR-2)
   * - ``dr3_clock_stop``
     - yes
     - head 0's clock stopped for two rotations while heads 1 to 3 run at
       full rate, no drop counter of lanes 2 to 7 moves (DR-3)
   * - ``dr4_window_stall``
     - yes
     - the ``windows`` scene with every history port stalled for 40 us in
       every 100 us (DR-4)
   * - ``dr5_vanish``
     - no
     - channels 10 to 21 of head 0 empty for 17 rotations, then back, over
       random SRAM contents (DR-5)
   * - ``dr6_dropped_shots``
     - yes
     - 3% of SHOT words dropped (DR-6)
   * - ``dr12_errors10``
     - yes
     - one word in ten corrupted on head 1 for 400 us (DR-12)
   * - ``dr12_errors33``
     - yes
     - one word in three corrupted on head 1 for 400 us (DR-12)
   * - ``dr12_stuck``
     - yes
     - head 1 DATA1 stuck low for 400 us (DR-12)
   * - ``dr1_reset_core``
     - yes
     - core reset by RESET command in mid-traffic, with a debug port read
       waiting on the bus in the first cycle after release, and PINGs every
       2 us across the reset, answered only after it (DR-1)
   * - ``dr1_reset_sram``
     - no
     - SRAM reset by RESET command in mid-traffic, ports held not ready
       through the 7.9 ms clear (DR-1)
   * - ``dr1_reset_tx``
     - yes
     - tx reset by RESET command in mid-traffic, no frame cut, and the
       RESET's response sent only after the tx release (DR-1)
   * - ``dr1_reset_rx``
     - yes
     - rx reset by RESET command, and a PING whose preamble starts in the
       first RXC cycle after the release must be answered (DR-1)
   * - ``dr1_reset_head0`` to ``dr1_reset_head3``
     - head 1 only
     - one head domain reset by RESET command in mid-traffic, the head lost
       and rejoined, the others untouched (DR-1)
   * - ``pm_first_bin``
     - yes
     - first bin of an epoch after a mid-rotation loss (DR-2)
   * - ``pm_slow_rejoin``
     - yes
     - rejoin while the other lane is held in the old epoch (DR-21)
   * - ``pm_stale_halo``
     - yes
     - stale halo pixel of a head that restarts its rotation count (DR-22)
   * - ``pm_control_full``
     - yes
     - LOST and rejoin with one free entry in a lane (DR-23)
   * - ``pm_control_held``
     - yes
     - as ``pm_control_full`` with the rejoin held 10 us (DR-23)
   * - ``pm_lost_halo_wait``
     - yes
     - head lost for good while a lane waits for its halo (DR-24)
   * - ``pm_filled_halo``
     - yes
     - filled visit of the halo channel while the other lane is held (DR-25)
   * - ``pm_same_address``
     - yes
     - a read right behind the write of its pixel (same-address hold)
   * - ``pm_sram_reset``
     - no
     - SRAM reset with reads in flight, every drop passed to the model (DR-1)
   * - ``pm_dr27_reset_window``
     - no
     - no port open in the SRAM reset window, 24 command times (DR-27)
   * - ``pm_dr26_double_reset``
     - no
     - a second SRAM reset at four points of the first one's handshake (DR-26)
   * - ``clear_recovery``
     - no
     - an SRAM reset 1 ms into 12 ms of four heads at the full rate, which
       run on through the 7.9 ms clear, every drop passed to the model. No
       refusal, no overrun, every lane queue within the lane page's need
       and every lane through a visit within 82 us of the reopening
   * - ``stall_recovery``
     - no
     - every lane's history requests held for 300 us, longer than the
       schedule store covers, under four heads at the full rate. No
       refusal, every point within 1 ms, and every lane queue back within
       the lane page's need within the stall's own length (DR-36). For a
       measurement outside the specification's rates, ``+recovery_shot_ns=N``
       and ``+recovery_returns=N`` change the heads' shots,
       ``+recovery_stall_us=N`` and ``+recovery_watch_ms=N`` the outage and
       the time watched after it, and ``+recovery_unchecked`` drops the
       model and the 1 ms bound, so that such a run measures to its end
   * - ``dr9_live_commit``
     - yes
     - parameters and seeds committed to running heads in mid-rotation, a
       second commit while armed and a pending set never committed (DR-9)
   * - ``lost_rotation``
     - yes
     - lost ROTATION words of two live heads, each repaired by the receiver
   * - ``lost_rotation_commit``
     - yes
     - as ``lost_rotation``, with a commit of head 3 armed when its
       ROTATION word is lost (DR-29)
   * - ``commit_pair``
     - yes
     - heads 2 and 3 committed in one rotation, the second ROTATION waiting
       for the first one's seed copy (DR-29)
   * - ``network_registers``
     - yes
     - MAC, IPv4 and port registers read back and used in every point
       datagram
   * - ``word_errors``
     - yes
     - lone FRAME samples and sequence errors, each counted once, and two
       sequence errors among 32 words flagging a head lost
   * - ``reset_values``
     - no
     - every register at its reset value, as in the synthesized image, with
       the first four bins of a 1,800-bin rotation on four heads (see Netlist
       smoke test). It writes no register and starts at 8 ms, before the PHY
       leaves its reset, so it stays on the debug port
   * - ``cmd_registers``
     - yes
     - every read-write register written and read back by command, network
       registers included, read-only registers and unused addresses
   * - ``cmd_refused``
     - yes
     - bad lengths, addresses and masks, unknown opcodes and short payloads
       answered 0x03 or 0x04
   * - ``cmd_frame_errors``
     - yes
     - one frame for each check of the receive path, dropped and counted
   * - ``cmd_sequence``
     - yes
     - repeated, older and wrapping sequence numbers, two hosts
   * - ``cmd_arp``
     - yes
     - ARP request and reply, and ARP frames that must be ignored
   * - ``cmd_mdio``
     - yes
     - MDIO reads and writes by command against the PHY model
   * - ``cmd_flood``
     - yes
     - 32 commands past the four-slot window at the full point rate (DR-10)
   * - ``cmd_commit``
     - yes
     - COMMIT to an unplugged, a live, an armed and a silenced head (DR-17)
   * - ``trace_pixel_trigger``
     - yes
     - a capture of one pixel of ``short_crosstalk``, its lane and its head,
       triggered by the pixel's first rejected verdict and stopped after the
       scene. It must hold every token, SRAM access and verdict of the pixel
       and the ROTATION and LOST tokens, the rejoin and the loss of the
       head, the verdicts equal to the model's, with one trigger entry, and
       each visit stamped in the order SHOT token, SRAM read, verdicts, SRAM
       write, each verdict within the lane's 84 us of its RETURN token
   * - ``trace_depth``
     - yes
     - on the tokens of ``short_clean``: a trigger write with TRACE_PRE 100
       and TRACE_POST 50 (capture A), two arms and a trigger on one SHOT
       token with TRACE_PRE 3,000, so that the entries written limit the
       depth (B), and a stop before any trigger (D). Stops and trigger
       writes to a done capture, writes out of range, a busy TRACE_READ
       and a zero window while armed, and an entry beyond TRACE_ENTRIES
   * - ``trace_depth_full``
     - no
     - as ``trace_depth`` on ``tb_full_rate``, D wrapping the buffer after
       5,000 tokens, and a capture C with TRACE_PRE 4,000 and TRACE_POST
       1,000, whose depth 4,095 minus TRACE_POST limits
   * - ``trace_loss``
     - no
     - every class at the full rate, a trigger write 150 us after the arm,
       read after the scene. Events must be lost, and each lost one is
       marked and counted
   * - ``trace_readout``
     - no
     - the capture of ``trace_loss`` read while the scene runs, with five
       entries read again by READ of the window. No point may wait more
       than one response frame (12.3 us) longer than the longest wait
       outside the read-out
   * - ``trace_reset``
     - no
     - the tokens, verdicts and SRAM accesses of one pixel of head 0 and
       the control events across an SRAM reset by RESET command in
       mid-traffic. Every return of a visit dropped for the closed history
       port must have a verdict of cause 7, and every other one a verdict
       of cause 0 to 6. Then a core reset by RESET command during a
       triggered capture, with the heads idle
   * - ``cmd_clean``
     - no
     - ``short_clean`` with every register written, the seeds committed and
       the counters read by command, its first command at 10.6 ms and its
       scene at 11 ms, so that the netlist runs it alike (see Netlist smoke
       test)
   * - ``ic_interference``
     - yes
     - count records of the short interference scene, each head's last
       rotation closed by a ROTATION word, equal to the model's
   * - ``ic_crosstalk``
     - no
     - as ``ic_interference`` on the short crosstalk scene
   * - ``ic_overflow``
     - yes
     - as ``ic_interference`` on the short overflow scene, with OVERFLOW set
   * - ``ic_loss``
     - yes
     - head 1 lost in its second rotation and rejoined at the third. Its
       lanes send LOST and FIRST records, the other lanes neither flag, and
       their counts for head 1 fall as the model's do
   * - ``ic_last_shot``
     - yes
     - the SHOT of the last position of lanes 0 and 3 in the first rotation
       lost on the link. GAP on that rotation's records only (IC-16)
   * - ``ic_enable``
     - yes
     - COUNT_ENABLE committed off and on in mid-traffic, records stopping
       and starting at the rotations that the commits report, and a commit
       of a lost head
   * - ``ic_stall``
     - no
     - history requests of every lane held 150 us at the full rate, with no
       overrun and every record equal to the model's. Then 300 us at the
       scene's windows and at overflowing windows (511 cycles), with the
       records in order, equal to the model's in rotations without an
       overrun, and otherwise each count at most the model's count without
       the overflow rule, OVERFLOW not compared (IC-20)

   * - ``lane_jump_stall_300``, ``lane_jump_stall_500``
     - no
     - head 0 alone at 2 bins a rotation (scene ``lane_jump``, 3 or 4
       returns a shot, first rotation 7, FLUSH_US 20), lane 0's history
       requests held for 300 or 500 us from 60 us after the head's first
       word, with the port up. Points, records and history writes of both
       lanes equal to the model's, no lane still for 200 us with tokens
       queued once the stall is over, both lanes through the last SHOT that
       they took with their queues empty and a LOST record sent, and every
       record of the model sent
   * - ``lane_jump_stall_700``
     - no
     - as ``lane_jump_stall_300``, held 700 us. Both lanes must also have
       had more than 32 SHOTs refused in a row, so both jump
   * - ``lane_jump_stall_1100``
     - yes
     - as ``lane_jump_stall_700``, held 1,100 us
   * - ``lane_jump_stall_1200``
     - no
     - as ``lane_jump_stall_700``, held 1,200 us, so that the head's
       receiver drops shots for room in its word FIFO
   * - ``fifo_room_stall_1500``
     - yes
     - head 0 alone at 2 bins a rotation (scene ``fifo_room``, rotations 7
       to 30, 3 or 4 returns a shot, FLUSH_US 20), lane 0's history
       requests held 1,500 us from 80 us after the head's first word. The
       receiver drops shots for room and keeps the FIFO's last entries for
       ROTATION words. Every SHOT that lane 0 or 1 takes is of the rotation
       of the last ROTATION token that the lane took, both lanes send one
       record of every rotation that the head sent, in order, exactly the
       closes of their ROTATION and LOST tokens, and the lane checks of
       ``lane_jump_stall_300`` hold
   * - ``fifo_room_restart``
     - yes
     - as ``fifo_room_stall_1500`` on the longer scene ``fifo_room_long``
       (rotations 7 to 46), held 3,600 us, so that a ROTATION word finds no
       room. Head 0 is flagged lost after the stall and rejoins at a later
       rotation start. Each lane closes the rotation open at the LOST token
       with the LOST flag, sends a FIRST record at the rejoin and no record
       of the rotations in between

With COUNT_ENABLE at 1 after every reset, every test that compares
datagrams also compares the records of its scene. The ``ic_`` scenes end
with a ROTATION word of every head, and in the other tests the last
rotation of each head is closed only by a LOST token, if at all.

The DR-8 check is ``make tb-dr8``. It runs ``clean`` with the fifth and
sixth points of lane 0 swapped as they come off the wire, and it passes only
when the test fails on the lane 0 comparison.

Running
-------

You build the model library and the testbench, then run a set:

.. code-block:: text

   make model-lib tb-build
   make tb-ci                  # the CI set, two at a time
   make tb-test TEST=dr3_clock_stop
   make tb-dr8                 # the planted swap must be caught
   make tb-plants              # the planted protocol faults must be caught
   make tb-cells               # the cell models alone
   make tb-cells-mapped        # block RAM mapped by synth_ecp5 against its source
   make tb-list                # every test, with its CI flag
   make netlist-smoke SYNTH_DEFINES=   # reset_values and cmd_clean on the netlist

Every test prints its progress with the simulated time and ends with
``PASS`` or ``FAIL`` and the first mismatch, and every run ends with a line
``N passed, M failed``. A run exits non-zero if any test failed, timed out
or could not start. ``make tb-ci`` is part of ``make test``. It runs every
test of the CI set and fails on any failure that ``tb/known_failures.txt``
does not list with its cause, and it prints each listed failure. A listed
test that passes is reported, so that its line can be removed. ``TB_ARGS`` passes options to the binary, such as
``+timeout_ms=N`` (60 by default) or ``+seed=N`` for the SRAM contents.
Three options are for diagnosis only: ``+registers=debug`` sends every
register access through the debug port, ``+excuse_mdc_period`` turns the
MDC period check into a note, and ``+plant=NAME`` plants a checker fault of
the plant list.

To look at waveforms you build with ``make tb-build TB_TRACE=1``, which
goes to its own folder, and run that binary with ``+trace_from_us=T`` and
``+trace_us=L``. It writes ``tb_top.vcd`` in the current folder. Then
``+scenes=`` points at ``tests/cases`` from there.

The power-up, with its history clear of 1,048,576 words, is simulated once
per run. For a set, the binary then forks one child per test, so every test
starts from the same state after the clear, and each child writes its log
to ``build/tb/logs``. A single test runs in the process itself.

Line coverage
-------------

You run ``make coverage`` to measure how many lines of the design the
whole test list runs. It builds the testbench with the options of ``make tb-build`` and
Verilator's ``--coverage-line`` into ``build/coverage/obj``, so the normal
build is left alone, and runs ``+tests=all`` as ``make tb-all`` does,
``TB_JOBS`` tests at a time:

.. code-block:: text

   make coverage TB_JOBS=4

Each test writes its own data file into ``build/coverage/data`` when it
ends (the binary's ``+coverage=DIR``), and a test that forks branches adds
one file for each branch. The files include the shared power-up. A binary
built without coverage fails every test that is given ``+coverage``. ``scripts/coverage_report.py`` then
checks that every test of the list left its file, merges them with
``verilator_coverage``, writes the outputs below and prints the table and
the total. The target passes only if at least 90% of the counted lines
are covered.

.. list-table::
   :header-rows: 1

   * - File in ``build/coverage``
     - Content
   * - ``summary.txt``
     - lines, covered lines and percentage of every design source, and the
       total
   * - ``uncovered.txt``
     - every design line that no test ran, with its text
   * - ``annotated/``
     - every source with the count of each line. A ``%`` marks a line that
       no point on it ran, and a ``~`` a line that some of its points (or
       instances) ran
   * - ``merged.dat``, ``merged.info``
     - the merged data, and the same in lcov form
   * - ``run.log``, ``logs/``
     - the runner's output and one log per test

Only the sources under ``rtl/`` and ``fpga/`` that ``scripts/sources.sh
design`` lists are counted. The testbench and the cell models under
``tb/sim_cells`` are instrumented too, but their lines are left out. A line
is counted when a line or branch coverage point of Verilator spans it.
Such points sit on the statements of ``always`` blocks and functions, on
each branch of an ``if`` or ``case`` and on both arms of a conditional
operator, also in a continuous assignment. Other continuous assignments,
declarations, port lists, instances and ``end`` lines hold no point, so
they are not counted, and a source made only of these (``pg_top``,
``pg_sram_io``) shows no lines. A line is covered when at least one point
on it, in any instance of its module, counted once, so a line of
``pg_lane_back`` is covered when any one of the eight lanes ran it. The
column ``Partly`` counts the covered lines that also hold a point that no
instance ran, such as the implicit ``else`` of an ``if`` or one arm of a
conditional operator. These lines count as covered.

Note that the measure is taken on the simulation build, which has
``PG_TB_REG_PORT`` defined. The register bus is therefore driven by the
testbench here, while the image ties it idle, and the tie-off is not
compiled. A function that is only evaluated at elaboration, such as a
table that fills a constant, holds points that never run.

The target fails, after it has printed whatever it could, when the build
fails, when a test fails or leaves no data file, when the data folder
holds a file that no test of the list wrote, when ``verilator_coverage``
fails, when a line of the merged file cannot be parsed or holds a point of
another type, when the per-line result differs from the lcov output of
``verilator_coverage``, or when the total is below 90%. As in ``make
tb-all``, a failing test fails the target even when
``tb/known_failures.txt`` lists it. The lines that the test ran still
count. ``make coverage-report`` judges the data folder of the last run
again without running the tests.

The figures of a run and the sorting of its uncovered lines are kept in
``runs/coverage_c35b46d.md``.

Results
-------

The figures below come from ``make tb-ci`` and ``make tb-test`` runs of this
testbench against the design at the commit that added this section, on the
shared 15-core build machine.

The history clear writes 1,048,576 words in 7.864 ms of simulated time. In
Verilator it took from 31 s to 61 s of wall time in these runs, depending on
the load of the machine. The model is built single-threaded, because the
runner forks it after the clear, so ``--threads`` was not tried. The CI set
of 23 tests, two at a time after one shared clear, took 5 min 48 s of wall
time, and a single test takes 13 s to 47 s after the clear.

.. list-table:: Figures from the passing tests
   :header-rows: 1

   * - Figure
     - Measured
     - Bound
   * - Word end to observation port
     - 247 ns to 308 ns
     - 500 ns
   * - Stamp to observation port
     - constant (spread 0 cycles)
     - spread of 8 cycles
   * - Point latency, longest (``dr4_window_stall``)
     - 94 us
     - 1 ms
   * - Point latency, longest (``clean``)
     - 63 us
     - 1 ms

In that first record ``dr12_errors10`` failed, because the receiver
rejoined while its error window was over the limit, and ``dr1_reset_core``
failed, because the register port accepted a read during a core reset.
Both pass in the CI run of the protocol tests below and are no longer
listed in ``tb/known_failures.txt``. ``dr5_vanish``, ``dr1_reset_sram`` and
``dr1_reset_head0`` to ``dr1_reset_head3`` passed outside CI in the first
record and were not run again, and ``make tb-dr8`` passed because the lane
comparison fails on the swapped points.

Protocol tests
~~~~~~~~~~~~~~

The figures below come from runs on the shared build machine, with their
logs in ``build/tb/logs`` and ``build/tb/plants``. ``make tb-ci`` ran at
commit 5b74844, ``pm_sram_reset`` at commit 5bd0816, and ``make tb-plants``
at commit c19d4e5. The tests of c19d4e5 differ from those of 5b74844 only in
two checks of ``pm_same_address``, whose plant was caught again at 5b74844.

The CI set now has 31 tests. It took 6 min 48 s of wall time, two tests at
a time after a clear of 47.6 s, and 30 tests passed while
``pm_control_held`` failed as listed. The eight protocol tests of the set
took 8.8 s to 37.0 s each after the clear, 153 s together, so they add
about 77 s to the set. ``pm_sram_reset`` is left out of CI, because the
7.86 ms clear after its reset and the second scene take 170 s after the
power-up's own clear. ``make tb-plants`` took 5 min 14 s with three plants
at a time.

.. list-table:: What the protocol tests saw
   :header-rows: 1

   * - Test
     - Result
     - Seen in the run
   * - ``pm_first_bin``
     - pass
     - (15, 0) and (16, 0) of the power-up epoch and of the epoch after the
       loss completed
   * - ``pm_slow_rejoin``
     - pass
     - lane 2 waited at (15, 0) of the new epoch until lane 3 had taken the
       rejoin. Longest point latency 222 us
   * - ``pm_stale_halo``
     - pass
     - lane 2 dropped 16 visits up to (15, 0). Lane 3 took (16, 1) of epoch
       3 with (15, 0) of epoch 1 in its halo entry
   * - ``pm_control_full``
     - pass
     - lane 2 refused SHOTs with 3 free entries, then 2 and 1 after the next
       two ROTATION tokens. The LOST token found one entry and the rejoin
       word none. 416 points of the hold were excused (longest latency
       2.07 ms), and lanes 2 and 3 counted 204 and 444 schedule overruns
       against none in the model
   * - ``pm_control_held``
     - fail at 5b74844, pass from 8a8235e
     - head 1 was flagged lost again 7 us after its rejoin was taken (see
       below). With the receiver leaving a rejoin only on a loss flagged
       after its take (DR-28) the test passes with the rejoin held about
       12 us
   * - ``pm_lost_halo_wait``
     - pass
     - lane 3 refused 71 SHOTs, then took the LOST token while lane 2 waited
       at (15, 3) of rotation 2, which completed 0.58 us later. Longest point
       latency 672 us
   * - ``pm_filled_halo``
     - pass
     - lane 3 waited at the filled visit of (16, 5) until lane 2 had
       completed (15, 4)
   * - ``pm_same_address``
     - pass
     - the write shadow held lane 2's read for 5 SRAM cycles, with no access
       of another pixel between the write and the read (one request stream,
       commit 7d8128f)
   * - ``pm_sram_reset``
     - pass (outside CI)
     - with the one request stream, at the reset two lanes had a read in
       flight and one held read data. 3,008 visits were dropped and 1 write
       discarded, all passed to the model, 1,920 points matched with none
       excused, and 1,024 reads after the clear returned zero. The trigger
       was three lanes with a read in flight until the stream shortened the
       read, after which this scene never had three at once and the test
       timed out

Each plant of ``make tb-plants`` was caught by its test, with the first
mismatch below. On the design of 1463b72 all ten were caught again, the
first eight with ``make -j3 tb-plants TB_JOBS=1`` and the last two in a
second make, because ``second_clear`` no longer applied: the controller's
reset branch had gained the load of ``clear_write``, so the plant's old
text was not found and the plant failed to build. The plant now includes
that line and loads ``clear_write`` again at the second clear.

.. list-table:: Planted protocol faults
   :header-rows: 1

   * - Plant
     - Model finding
     - First mismatch
   * - ``epoch_release``
     - ``EPOCH_RELEASE``
     - lane 2 never completed (15, 0) of rotation 1, the first bin after
       power-up
   * - ``release_after_join``
     - ``RELEASE_AFTER_JOIN``
     - lane 3's point of (16, 5) scored 2, the model 3
   * - ``halo_epoch_check``
     - ``HALO_EPOCH_CHECK``
     - lane 3's point of (16, 1) scored 3, the model 2
   * - ``control_tokens_drop``
     - ``CONTROL_TOKENS_WAIT``
     - lane 2 wrote none of its pixels after the rejoin (384 history writes
       missing), and the pair check found a rejoin ROTATION token that reached
       lane 3 but not lane 2
   * - ``lost_keeps_epoch``
     - ``LOST_ADVANCES_EPOCH``
     - lane 2 never wrote its pixels from (15, 3) on and never sent the
       points of (15, 3)
   * - ``fill_without_wait``
     - ``FILL_WAITS``
     - lane 2's point of (15, 4) scored 2, the model 3
   * - ``no_write_shadow``
     - ``SAME_ADDRESS_HOLD``
     - the SRAM model saw the read of word 38400 while its pixel still took
       write data
   * - ``lane_keeps_reads``
     - ``CLEAR_CORE_SIDE``
     - lane 0 still held tokens 7.87 ms after the SRAM reset, and lane 7 had
       a read in flight at the reset and dropped no visit
   * - ``second_clear``
     - two resets in ``history_crossing`` (DR-26)
     - the SRAM side finished 2 clears after the first reset request, with
       the second reset at the release of the first one (also 1 ms into the
       clear and 64 SRAM cycles before its end), with the testbench of commit
       d3f0372 on the design of commit 293b6ff
   * - ``scan_from_newest``
     - none, the lane's catch-up after a stall beyond its schedule store
       (DR-36)
     - ``stall_recovery``: a point of head 0, channel 3, bin 24 left
       1.023 ms after its return, at commit 1463b72

Removing only ``!has_predecessor ||`` from the release, which is the
model's ``EPOCH_RELEASE`` taken literally, was not caught: ``pm_first_bin``
passed on it with the tests of commit ae617ff. The change is equivalent in
this design. Positions compare at or past, so the wait of (16, 0) passes
once lane 2h has completed (0, 0) of the new epoch, and the wait of (15, 0)
once lane 2h + 1 has completed (16, 0), and neither needs the release. In
the model a lane has two channels, and lane 1's first channel is its edge
channel, so both first-bin visits wait for each other. The plant in the
list keeps the first bin waiting for its predecessor before the epoch,
which never completes, as in the model.

.. list-table:: Tests that failed
   :header-rows: 1

   * - Test
     - First mismatch
     - Cause
   * - ``pm_control_held``
     - head 1 good word 3102 was lost before the head was flagged lost at
       9.700 ms, 7 us after its rejoin was taken
     - The rejoin waits about 12 us in the distributor for lane 2 to free an
       entry. The receiver's rejoin guard of 512 head cycles (6.8 us) covers
       only the FIFO and the seed copy, so the receiver sees ``head_lost``
       still high, returns to its search and forwards nothing more, and the
       good-word rule flags the head lost again.

   * - ``pm_dr27_reset_window``
     - command time 0: lane 0 history port ready in core cycle 419335, the
       request cycle
     - A request is accepted between the SRAM reset command and the arrival
       of the reset at the core side (DR-27). The ports close only when the
       cleared state has crossed back to the core, and the request queue
       takes a request at the edge that asserts the SRAM reset.
   * - ``pm_dr26_double_reset``
     - second reset at the release of the SRAM reset: the SRAM model saw a
       write to word 00006 with the data bus not driven
     - A reset during the clear cuts off a clear write that the SRAM has
       already registered, and the SRAM takes it from an undriven bus.

The receiver now leaves a rejoin only on a loss that the core flagged after
taking it (DR-28, commit 8a8235e), so ``pm_control_held`` passes and is no
longer listed in ``tb/known_failures.txt``. The CI set passed 31 of 31 at
that commit.

With the history port window of DR-27 (commit 59fcb4e) and the controller's
data enable delay kept off the reset (commit 542be92),
``pm_dr27_reset_window`` passes and is no longer listed.
``pm_dr26_double_reset`` then passed at three of its four points and failed
at the point 1 ms into the clear, because the SRAM model counted a write as
an access at its data phase, which now comes after the reset for a write
whose command reached the pins before it. The model now judges every access
by its command edge (see Reset window cases). With the testbench of commit
a252272 on the design of commit e63b382, run side by side on the shared
build machine with the logs in ``build/h_access/tb/logs``, the results were:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``pm_dr26_double_reset``
     - pass, all four points came back once with no access in reset, 1,920
       points and 1,599 pixel writes matched in each
     - 557.9 s
   * - ``pm_dr27_reset_window``
     - pass, 24 command times, the whole window of the last one 393,349
       cycles with no request taken
     - 231.5 s
   * - ``dr1_reset_sram``
     - pass, 660 points matched and 2,371 excused by its reset window
     - 207.9 s
   * - ``make tb-ci``
     - 31 of 31 pass
     - 603 s

``pm_dr26_double_reset`` is therefore no longer listed in
``tb/known_failures.txt``. Two faults were planted in copies of
``pg_sram_controller`` in the build folder, through ``tb/plant.py`` with a
plant list kept there, and each was caught. With the data enable delay
reset again, as before commit 542be92, ``pm_dr26_double_reset`` failed at
the three points that fall after the first reset's release (the SRAM model
saw a write to 00004, 208df and fffca with the data bus not driven). With
the strobes and data enable taken off the reset, the controller issues the
held clear write in reset, and ``pm_dr27_reset_window`` failed on 3,436
SRAM accesses while the SRAM domain was in reset.

The data enable delay is reset again since DR-31, together with the
strobes, and the I/O cells release the bus at the reset itself. A write
that the SRAM registered before the reset then takes its data from the
released bus, which the SRAM model now accepts while the reset is at the
pins (see Reset window cases), and the clear after the reset rewrites the
word.

Each check was seen to fail on a bad input while the testbench was brought
up. The cell checks failed on an earlier PLL model that timed its edges
with ``$realtime`` and on an earlier ``IDDRX2F`` model that grouped samples
across link cycles, and they fail when the expected phase of the forwarded
clock is set wrong (``TB_CELLS_FLAGS=-GEXPECT_FORWARD_NS=4.0``). The
front-end check failed on words cut off by a clock stop before that case was
excused, and the history write comparison failed on a request lost by the
first version of the stall.

Commit, repair, network and word error tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These tests were written from the registers, gate algorithm, head receiver,
data formats and interface pages. Each plays ``tb_long`` on all four heads
(``network_registers`` plays ``short_clean``), compares every lane with the
model as the scene tests do, and checks that its case occurred. A repeated
word below is sent twice in a row, and its second copy fails the sequence
check: a SHOT whose position is not after the last good SHOT, or a RETURN
whose index is not above that of the last good RETURN.

.. list-table::
   :header-rows: 1

   * - Test
     - How the case is brought about
     - What must be seen
   * - ``dr9_live_commit``
     - head 2 gets W_BEFORE 40, W_AFTER 160, RANGE_TOL 12 and THRESHOLD 1
       in bin 4 of rotation 1 and is committed, then gets CODE_TOL 2 and a
       second COMMIT while armed. Once that commit has taken effect, head 2
       gets a pending set with new seeds, THRESHOLD 0 and W_BEFORE 7 that
       is never committed. Head 1 gets 32 new seeds, CODE_TOL 6 and
       THRESHOLD 3 in bin 3 of rotation 2, and its RETURN words keep their
       offsets from the new codes from rotation 3 on
     - every pending register and seed reads back as written. Each commit
       reads armed right after its write with APPLIED_ROTATION unchanged,
       and the second commit finds head 2 armed and leaves it armed. Each
       commit takes effect at the first ROTATION token of its head after
       the COMMIT write (rotations 2 and 3), where the model applies it.
       Head 2 keeps that set, with COMMIT_STATUS 0, for two more rotation
       starts, and head 1 sends points under its new seeds
   * - ``lost_rotation``
     - the ROTATION words of rotation 3 of head 2 and of rotation 2 of head
       3 are dropped
     - one repaired ROTATION token on each of heads 2 and 3, with the
       rotation number of the lost word, and none on heads 0 and 1. Each
       head counts it once as repaired, its good-word count equals its
       tokens other than LOST and repaired ones, it counts no CRC, framing
       or sequence error, and it stays live until the end of the scene
   * - ``lost_rotation_commit``
     - as ``lost_rotation``, and head 3 is committed with new seeds and
       THRESHOLD 1 in bin 5 of rotation 1, its RETURN words following the
       new codes from rotation 2
     - the commit takes effect at the repaired ROTATION of rotation 2, and
       every SHOT token of head 3 from there on carries the code of its new
       seed
   * - ``commit_pair``
     - heads 2 and 3 are committed with new seeds in rotation 1, and their
       RETURN words follow the new codes from rotation 2. Their ROTATION
       words arrive about ten cycles apart
     - both commits take effect at rotation 2, the ROTATION word of head 3
       is sent less than one seed copy (660 ns) after that of head 2, so
       head 3's commit meets head 2's copy with its SHOT queued behind it,
       and every SHOT token carries the code of the seed in force
   * - ``network_registers``
     - the eight registers are read at their reset values, then written
       with other addresses and ports and read back, before the scene plays
     - every frame carries the new MAC addresses, IPv4 addresses and UDP
       ports with correct checksums, and at least one point datagram is
       sent
   * - ``word_errors``
     - head 1 sends four idle link cycles with FRAME high on one edge only,
       rising and falling in turn, one bin apart in rotation 2. Head 2
       repeats one SHOT of rotation 1 and one RETURN of rotation 3, and
       head 3 repeats both RETURN words of one shot of rotation 2
     - head 1 counts 4 framing errors, heads 2 and 3 count 2 sequence
       errors each, and no head counts a CRC error. Heads 1 and 2 stay
       live. Head 3 is flagged lost within 10 us of the end of its second
       repeated word and rejoins at the start of rotation 3. Every head's
       loss counter equals its LOST tokens

The figures below come from runs on the shared build machine of the
testbench of commit 0269ad0 (``commit_pair`` of commit 23d4cad) on the
design of commit ab8a9d0, with the logs in ``build/tbx/tb/logs``. ``make
tb-ci`` ran the 36 tests of the CI set in 5 min 48 s of wall time, four at a
time after a clear of 57.6 s, and all of them passed. The new tests of the
set took 24.3 s to 42.7 s each after the clear, so they add about 50 s to
the set. At commit 23d4cad ``make tb-ci`` passed 36 of 36 again, in 6 min
26 s after a clear of 70.8 s, with the new tests taking 25.9 s to 40.7 s. ``lost_rotation_commit``, then outside the set, failed 8.6 s after
the clear.

.. list-table:: What the tests saw
   :header-rows: 1

   * - Test
     - Time
     - Seen in the run
   * - ``dr9_live_commit``
     - 39.3 s
     - head 2's commit was accepted 226.8 us into rotation 1 and read
       armed, the second commit left it armed, and the set took effect at
       rotation 2, 217.5 us later. Head 1's commit, 171.4 us into rotation
       2, took effect at rotation 3. In rotation 4 head 2 read
       COMMIT_STATUS 0 and APPLIED_ROTATION 2. Head 1 sent 397 points under
       its new seeds, and 3,017 points and 4,096 pixel writes matched. A
       word behind a committing ROTATION reached the port 784.7 ns after it
       ended
   * - ``lost_rotation``
     - 41.7 s
     - repaired ROTATION tokens of rotation 3 on head 2 and of rotation 2 on
       head 3, each counted once as repaired, good-word counts of 2,054 and
       2,036 equal to the tokens, and 3,031 points matched
   * - ``commit_pair``
     - 33.4 s
     - the ROTATION words were sent 272.2 ns apart and their tokens left 34
       cycles apart. The next SHOT of each head was taken 35 and 34 cycles
       after its ROTATION, and 3,031 points matched
   * - ``network_registers``
     - 24.3 s
     - 17 frames, all with the new addresses and ports, and 1,462 points
       matched
   * - ``word_errors``
     - 42.7 s
     - head 1 counted 4 framing errors and heads 2 and 3 two sequence errors
       each. Head 3 was flagged lost 263.7 ns after its second repeated word
       ended and rejoined at rotation 3, and 2,865 points matched

While a commit of a live head was armed, COMMIT_STATUS read 3 in every run,
because bit 1 kept the commit of the lost head at configuration.

The coverage record of commit c35b46d lists 49 lines of ``pg_regs``,
``pg_bridge`` and ``pg_head_rx`` as reachable but not driven, or as errors
that no test injects. The six tests above, built with ``make
coverage-build`` at commit 8a77901 and run alone with ``+coverage``, ran
every one of the 49 (data in ``build/tbx/coverage/newdata``). The whole list
was not run again for a total.

Each new check was seen to fail on a planted fault. The design faults were
planted in copies of the design in ``build/tbx/tb/plants`` by ``make
tb-plant-NAME`` with ``TB_PLANT_LIST`` set to a plant list kept in the build
folder, and the testbench faults in a copy of the testbench in
``build/tbx/tbplant``. None of the plants is committed. The design plants
and ``keep_rotation`` ran with the testbench of commit 0cdb448, and the
other testbench plants with that of commit 23d4cad.

.. list-table:: Planted faults
   :header-rows: 1

   * - Plant
     - Test
     - First mismatch
   * - APPLIED_ROTATION written one above the rotation taken
       (``pg_bridge``)
     - ``dr9_live_commit``
     - APPLIED_ROTATION of head 2 reads 3, but the first ROTATION token of
       the head after the commit was 2
   * - a commit while armed clears armed (``pg_bridge``)
     - ``dr9_live_commit``
     - COMMIT_STATUS of head 2 reads 2 after a second commit while armed
   * - UDP_PORTS not passed to the packer, which keeps the reset value
       (``pg_gate``)
     - ``network_registers``
     - the first frame has UDP ports 8080 to 8081
   * - a lone FRAME sample not counted (``pg_head_rx``)
     - ``word_errors``
     - head 1 counts no framing error, 4 expected
   * - a sequence error kept out of the loss window (``pg_head_rx``)
     - ``word_errors``
     - head 3 not flagged lost within 10 us of its bad words over the loss
       limit
   * - the repaired flag of a repaired ROTATION cleared (``pg_head_rx``)
     - ``lost_rotation``
     - the token of head 3 is not the next word that its receiver must
       forward
   * - the model applies a live commit one rotation late (testbench)
     - ``dr9_live_commit``
     - lane 4 point mismatch at 8.682 ms, a point of head 2 with score 1
       where the model gives a point of channel 1 with score 2
   * - head 2's pending set is committed after all (testbench)
     - ``dr9_live_commit``
     - head 2 ROTATION carries parameters 7 160 2 12 0, in force 40 160 2
       12 1
   * - head 2's ROTATION word of rotation 3 is not dropped (testbench,
       ``keep_rotation``)
     - ``lost_rotation``
     - head 2 shows no repaired ROTATION token, rotation 3 expected
   * - head 3's words 2 us later (testbench)
     - ``commit_pair``
     - the ROTATION word of head 3 was sent 2,272.2 ns after that of head
       2, not within one seed copy

``lost_rotation_commit`` first failed at commit 0cdb448 on the design of
commit ab8a9d0. The SHOT of channel 0, bin 0 of rotation 2 of head 3 (stamp
416685) carried code f2d 9cd, the code of the old seed 0x8955446a, although
the repaired ROTATION one cycle before it (stamp 416684) had applied the
commit and APPLIED_ROTATION read 2. The new seed gives b87 993. The
distributor took the SHOT in the cycle after the ROTATION, before the seed
copy held the head (DR-29). With the head held in that cycle too, the test
passed at commit aeeb68c and joined the CI set, and ``make tb-ci`` passed
37 of 37 there (``lost_rotation_commit`` 42.5 s, ``commit_pair`` 44.1 s,
logs in ``build/lead5/tb/logs``). ``make unit-bridge`` and ``make
plant-front`` passed on the same design.

Command path tests
~~~~~~~~~~~~~~~~~~

These tests were written from the receive path, data formats, registers,
interface and clocks and resets pages before the receive path was built.
The short ones send their commands from the end of the shared power-up with
no head running. ``cmd_flood`` plays ``tb_full_rate`` and ``cmd_commit``
plays ``tb_long``, and both compare every lane with the model as the scene
tests do. Every test ends by comparing the ten receive path counters with
the host's counts.

.. list-table::
   :header-rows: 1

   * - Test
     - How the case is brought about
     - What must be seen
   * - ``cmd_registers``
     - the 31 read-write registers (globals, network registers and the
       pending parameters of four heads) are read, written and read back
       one word per command. The 128 seeds are written by one WRITE and read
       by one READ, then a 365-word WRITE and a 364-word READ from 0x0200
       fill 1,518-byte frames. Every read-only word is read, written with
       its inverse and read again, in blocks, and 16 unused addresses are
       read, written and read
     - every register at its reset value and then at the value written,
       the commands following MAC_LOCAL, IP_LOCAL and CMD_PORT as they
       change, the read-only words unchanged, the receive counters never
       at the written value, the unused addresses at zero
   * - ``cmd_refused``
     - READs of 0 and 365 words and past 0xFFFF, WRITEs of 0 and 366 words,
       with too few data words and past 0xFFFF, COMMIT of heads 4 and
       0x100, RESET of no domain, of core and tx and of mask 0x100,
       TRACE_READ, opcodes 0x00, 0x07, 0x7F, 0x81 and 0xFF, payloads of 8,
       1 and 0 bytes, and a PING with an address and length
     - 0x03 for a length, opcode or payload and 0x04 for an address or
       mask, with no data words and the header fields of the command, a
       short payload's missing bytes read as zero, 0x00 for the PING,
       FLUSH_US and COMMIT_STATUS unchanged and no domain reset
   * - ``cmd_frame_errors``
     - a WRITE of FLUSH_US with each of the 20 faults of the table above,
       then one with TOS 0xB8, TTL 1, no DF and 246 bytes of padding
     - no response to a bad frame and FLUSH_US unchanged, the good frame
       answered and applied, and each frame counted by its first failed
       check
   * - ``cmd_sequence``
     - a WRITE of FLUSH_US with sequence number 7, then a WRITE with other
       data and a READ, both numbered 7. A READ numbered 8, a WRITE numbered
       8 from a second host and the READ resent. Numbers 3, 2, 0xFFFF, 0 and
       0xFFFF. A WRITE and a resend of it numbered 9 back to back, with a
       READ numbered 9 from the second host between them and a READ
       numbered 10 after them
     - the resends not run (FLUSH_US unchanged, no register write) and
       answered with the kept response word for word, the resent READ giving
       the value of the first read, every other number run, every command
       answered in arrival order to its own source, and the resent
       responses counted in 0x061A
   * - ``cmd_arp``
     - ARP requests for IP_LOCAL from two hosts, a request for another
       address, an ARP reply, a request with EtherType 0x86dd and one with
       a bad FCS, a PING between them, then a request for a new IP_LOCAL
       and one for the old address
     - a reply to each request for IP_LOCAL in order with the PING,
       nothing for the others, and the new address answered, the old one
       not
   * - ``cmd_mdio``
     - MDIO reads of PHY 1 registers 2, 4, 31 and 3 and of absent PHY 9,
       writes of registers 4 and 31, and a write of MDIO_CONTROL while a
       read runs
     - the PHY's values in MDIO_STATUS, 0xFFFF from PHY 9, the written
       values in the PHY, seven frames with the timing checks of the PHY
       model passing and the write while busy ignored
   * - ``cmd_flood``
     - 32 commands back to back, 100 us into rotation 1, alternating
       364-word READs and WRITEs of one pending seed of head 3 each
     - at least one dropped and four answered, one response for each
       answered command, a seed changed exactly when its WRITE was
       answered, the drops counted, and every point within 1 ms
   * - ``cmd_commit``
     - head 3 unplugged and head 0 silent from 100 us into its rotation 3.
       COMMIT of head 3, then of live head 2 with two PINGs behind it,
       then of head 1 armed through the debug port, then of head 0 15 us
       before it goes silent
     - 0x01 and APPLIED_ROTATION 0xFFFFFFFF for head 3, 0x00 for head 2
       with the rotation of its first ROTATION token after the write, sent
       after that token and ahead of the PINGs, 0x02 for head 1, and 0x01
       for head 0 within 30 us of its last word
   * - ``cmd_tx_reset_race``
     - a tx reset from the testbench's reset port, timed from a run of it
       alone and of a RESET with tx alone, so that it would be released 3
       cycles before to 9 cycles after the RESET's DOMAIN_RESET write, a
       PING after each
     - the RESET answered at every offset, after tx has left its last
       reset, and every offset from 0 to 6 reached
   * - ``cmd_rx_reset_take``
     - an answered PING in slot 0 and a WRITE of FLUSH_US in slot 1, with
       an rx reset from the reset port that the bench sees 0 to 5 cycles
       after the decoder's take, as probed at the ring's ``take``
     - a WRITE that was taken answered and run, one that was not taken
       neither, no response built from slot 0, the reset seen 2, 3 and 4
       cycles after a take and once ahead of it
   * - ``cmd_resend_sources``
     - WRITEs numbered 50 from five sources, resends from a kept source with
       other data and another MAC, from the replaced first source and from
       another port of a kept address, and two 4-byte payloads followed by a
       WRITE with their number
     - a resend from a kept source not run and answered to its own MAC, the
       fifth source replacing the first although the first was resent, the
       replaced source's resend run, another port a new source, the short
       payloads refused twice and not kept
   * - ``cmd_resend_reset``
     - COMMIT of lost head 3, RESET of rx, RESET of tx and RESET of core,
       each resent once its first run is over, and a PING from a second
       host resent after the core reset
     - the resends answered with the kept responses, no second COMMIT or
       DOMAIN_RESET write and no second reset of any domain, the table kept
       through the core reset
   * - ``cmd_counter_reset_reads``
     - three rx counter reads, then a READ of 0x0610 by command (counter 0
       on the fourth request, tag 0) with rx reset from the reset port in
       the cycle in which its request is accepted. Debug port reads of 0x0610
       with the rx reset requested 2 cycles before to 3 after each. The same
       on head 1, playing 40 us of ``tb_long`` with its clock left running,
       and a READ of head 1's counters 0 and 1 queued behind a RESET of head
       1 by command
     - every read whose domain was reset before its request left the core
       given up at 34 cycles with its last answer and COUNTER_READ_STATUS 1,
       a later reset giving that or the count before the reset, the first
       read after the reset giving the count since it
   * - ``cmd_counter_stale``
     - head 1's clock stopped 20 to 140 ns after a read of its counter 0 is
       accepted, the core reset, and the first read after it, of counter 1
       under the same tag, with the clock restarted two cycles later
     - the read of counter 1 giving its count, which three words with a
       bad CRC have moved since its last answer, or given up with zero and
       COUNTER_READ_STATUS 3, and never the answer stored before the core
       reset

Each new check was seen to fail on a planted fault. ``make tb-plant-NAME``
runs one plant of ``tests/cases/tb_plants.txt`` and passes only when its
test fails with the expected text. The design plants are copies of the
merged design with one edit, and the testbench plants are the switch
``+plant=NAME`` on the normal build. The MDC period check failed on the
design itself, as said below.

.. list-table:: Planted faults of the command path
   :header-rows: 1

   * - Plant
     - Test
     - First mismatch
   * - the first response's UDP checksum, IPv4 checksum or UDP length
       changed (testbench)
     - ``cmd_sequence``
     - a bad UDP checksum, a bad IPv4 header checksum, UDP length 28 in
       IPv4 total length 44
   * - the first response's destination port changed (testbench)
     - ``cmd_sequence``
     - the response goes to port 49153, the command came from port 49152
   * - the first response lost, or checked twice (testbench)
     - ``cmd_sequence``
     - no response within 1 ms, and a response that matches no waiting
       command
   * - UDP checksum not checked (``pg_rx_filter``)
     - ``cmd_frame_errors``
     - a response to the WRITE with a bad UDP checksum
   * - a drop of the window counted as accepted (``pg_rx_filter``)
     - ``cmd_flood``
     - 0x0615 reads 0, the host's frames give 28
   * - ARP reply with operation 1 (``pg_cmd_decoder``)
     - ``cmd_arp``
     - ARP reply with operation 1
   * - COMMIT keeps waiting for a head that went lost (``pg_cmd_decoder``)
     - ``cmd_commit``
     - no response to the COMMIT of head 0 within 45 us
   * - DOMAIN_RESET written before every answer (``pg_cmd_decoder``)
     - ``dr1_reset_core``
     - a PING answered before the RESET ahead of it
   * - tx RESET answered before the tx reset (``pg_cmd_decoder``)
     - ``dr1_reset_tx``
     - a READ answered before the RESET ahead of it
   * - MDC phases swapped, so MDIO changes at the rising edge (``pg_mdio``)
     - ``cmd_mdio``
     - 31 preamble ones, then MDIO changed 0 ps after the rising edge
   * - MDIO sampled at the falling MDC edge (``pg_mdio``)
     - ``cmd_mdio``
     - PHY register 2 reads 0x7ebe, the PHY holds 0x0141
   * - the first register write by command carries the wrong data
       (testbench)
     - ``cmd_registers``
     - BINS reads 0x4d3 after writing 0x4d2
   * - the PING after an rx reset starts one RXC cycle late (testbench)
     - ``dr1_reset_rx``
     - the PING started 8 ns after the release, not in its first cycle
   * - the flood's commands spaced 40 us apart (testbench)
     - ``cmd_flood``
     - no command of the burst was dropped
   * - a receiver reset gives counter number 0 instead of 7
       (``pg_counter_answer``)
     - ``cmd_counter_reset_reads``
     - COUNTER_READ_STATUS reads 0 after the READ that met the rx reset, and
       head 1's counter 0 is answered after 6 cycles although its domain
       was reset before the request left the core
   * - a give-up reads the block RAM whether or not the counter was
       answered since the core reset (``pg_regs``)
     - ``cmd_counter_stale``
     - the read after the core reset given up and reading 3, the answer
       from before the reset

A first plant that only dropped the decoder's wait for ``resp_busy`` before
it writes DOMAIN_RESET did not fail ``dr1_reset_core``, because the
four-word response is committed before the bus write completes. It is
equivalent here and was replaced in the list by the plant above.

The figures below come from ``make tb-ci`` with ``TB_JOBS=3`` on the
shared build machine, with the testbench of this section merged with the
receive path of branch ``rxdec`` at commit c41a8d5. The CI set of 45 tests
passed 45 of 45 in about 7 min of wall time. The eight new tests added 51.5 s
of test time to the set, and the wait for the PHY added 2.6 ms of
simulated time to the shared start. Every test that used commands read its
receive path counters at the end, and each matched the host's counts.

.. list-table:: What the command path tests saw
   :header-rows: 1

   * - Test
     - Time
     - Seen in the run
   * - ``cmd_registers``
     - 2.5 s
     - 31 registers at their reset values and then at the values written,
       the last commands going to MAC 0a:1b:2c:3d:4e:5f, IPv4 10.0.1.5 and
       port 54321, 128 seeds by one WRITE and one READ, the 1,518-byte
       WRITE and READ frames, 174 read-only words unchanged and 16 unused
       addresses at zero, 196 commands in all
   * - ``cmd_refused``
     - 0.3 s
     - every case with its status, a refused READ with length 0, the short
       payloads answered with their missing header bytes as zero
   * - ``cmd_frame_errors``
     - 0.3 s
     - no response to the 20 bad frames, counted 4 FCS errors, 6 ignored,
       5 IPv4 header errors and 3 UDP errors, the two bursts without a
       frame counted nowhere, and the WRITE with TOS, TTL 1, no DF and
       padding taken (run again alone after the two bursts were added)
   * - ``cmd_sequence``
     - 0.1 s
     - every command answered in order, the burst's READs giving 444 and
       555
   * - ``cmd_arp``
     - 0.3 s
     - four ARP replies, none to the four frames that must be ignored
   * - ``cmd_mdio``
     - 1.3 s
     - seven MDIO frames with no timing error, the PHY's values read back
   * - ``cmd_flood``
     - 25.0 s
     - 4 commands answered and 28 dropped in a burst of 21.4 us, 28 in
       0x0615, 7,936 points with the longest latency 53.6 us
   * - ``cmd_commit``
     - 21.7 s
     - head 3 answered 0x01, head 2 answered 0x00 with rotation 2 after its
       token, 336.1 us after the write, head 1 0x02, and head 0 0x01 on
       the wire 5.8 us after its last word
   * - ``dr1_reset_core``
     - 24.9 s
     - the RESET answered although the core reset, PINGs that started 2 ns
       and 2.0 us into the reset dropped and those from 4.0 us on
       answered, with the reset released after 2.7 us
   * - ``dr1_reset_rx``
     - 26.7 s
     - the PING that started in the first RXC cycle after the release
       answered
   * - ``dr1_reset_tx``
     - 25.8 s
     - no frame cut, and the RESET's response on the wire 2.96 us after
       the reset asserted, after the tx release at 2.58 us

``make tb-all`` then ran the whole list of 54 tests on the same design,
three at a time, and all 54 passed. ``reset_values`` ran on the debug port
from the end of the clear, ahead of the wait for the PHY. The resets by
RESET command outside the CI set passed too: ``dr1_reset_sram`` in 102.9 s,
with the clear after the reset done 7.9 ms later, and ``dr1_reset_head0``,
``dr1_reset_head2`` and ``dr1_reset_head3`` in 27 s to 30 s, each RESET
answered. ``pm_sram_reset``, ``pm_dr27_reset_window`` and
``pm_dr26_double_reset``, with their resets on the debug port and every
other access by command, passed in 116.1 s, 103.7 s and 321.8 s.

``make coverage`` then ran the whole list with line coverage on the same
design and passed with 2,613 of 2,631 lines (99.3%). Of the receive path's
610 lines, 605 ran. The MAC's lines for a burst that ends before its SFD
or has a bad preamble byte had not run, so ``cmd_frame_errors`` now sends
both, and it passes. The decoder's default state and the MAC's are the
others. The coverage was not measured again after that. ``make tb-ci`` passed 45
of 45 again with the testbench of commit 8dfb87c, in about 8 min.

Not run on the merged design: the smoke test on the synthesized netlist, whose testbench now carries the MDIO
PHY model and the receive hook but sends no command, and the full-length
runs, whose register writes now go by command. When these figures were
taken, the page defined no check of sequence numbers, so a command that a
host sent again after a lost response was run again. The resend rules of
the receive path page now cover it, with the tests below.

MDC ran at the core clock divided by 20 when these tests were first run,
exactly the 2.5 MHz limit of Clause 22, and ``cmd_mdio`` failed on a
period of 399.988 ns with the oscillator 30 ppm fast. MDC is now divided by
22 and the test passes.

Resets next to commands, counter reads and resends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The six tests from ``cmd_tx_reset_race`` on, and ``cmd_sequence`` as it now
stands, were written from the resend, tx reset and rx take rules of the
receive path and data formats pages and from the counter read rules of the
registers page, before the RTL that meets them. A reset from the
testbench's reset port is a one-cycle pulse on ``tb_domain_reset_req``,
and the bench sees each domain's reset at its status bits, one edge after
the reset asserts. ``cmd_rx_reset_take`` reads the decoder's ``take`` and
the ring's ``read_slot`` after every core edge, and ``cmd_tx_reset_race``
places its reset from two runs that it times itself, so both sweeps report
the offset that they reached and fail when a required one was missed. The
sweeps gather every problem and fail on the first at the end, so you see
every offset of a run.

The host checks a resend against the response kept for its first command.
The response must carry that command's header, status, rotation and data
words, it goes to the resend's own source, and it counts in responses and in
responses resent (0x061A), never in refused commands. A test marks each
resend, so a resend that runs again, or a command that is taken for a
resend, fails on its header, its data, a register or the counters.

Counter reads are made through the debug port where the cycle of the reset
matters, and a read is judged by its edges from acceptance to answer. A
reset that asserts by the edge at which the request leaves the core (a
reset requested up to the cycle after the read's acceptance) leaves the
receiver nothing to answer, so the read must be given up. A later reset can
meet an answer already on its way, and the page then allows either ending,
given up at 34 cycles or answered with the count before the reset, so long
as the value and COUNTER_READ_STATUS agree with the one it had. Only
the first head 1 trial reads counter 0 on the fourth request, where the old
receivers' reset state looked like an answer. The later trials read counter
1 after words with a bad CRC, so that their stored answers are not zero.
In ``cmd_counter_stale`` the restarted head takes about 17 core cycles to
answer, so on the merged RTL every read that met a stale answer was given up
with zero (status 3), which the page allows. The stale answer asked again
and answered within the limit was not reached at the top level. The unit
testbench of the register block covers it.

Each test failed on the RTL of main at e67f01d, as the list below shows.
The figures are of ``make tb-test`` runs of one test, after the shared
power-up.

.. list-table:: The new tests on the RTL of main
   :header-rows: 1

   * - Test
     - Time
     - First mismatch on main's RTL
   * - ``cmd_sequence``
     - 0.0 s
     - FLUSH_US reads 222 after a resend of the WRITE of 111 that carried
       222
   * - ``cmd_tx_reset_race``
     - 2.3 s
     - no response to the RESET with tx when the port's tx reset was
       released 2 cycles after its write (2 of 20 responses lost, every
       other offset from -3 to 9 answered)
   * - ``cmd_rx_reset_take``
     - 0.4 s
     - a response with sequence number 0, which no command carried, when rx
       was seen in reset 2 cycles after the take
   * - ``cmd_resend_sources``
     - 0.1 s
     - the resend from source 0 wrote FLUSH_US
   * - ``cmd_resend_reset``
     - 0.0 s
     - the resend of the COMMIT of head 3 wrote COMMIT again
   * - ``cmd_counter_reset_reads``
     - 0.6 s
     - 0x0610 read by command while rx was in reset gives 0, its last
       answer was 2. Head 1's counter 0 read 0 after 6 cycles with 51 good
       words counted. 13 problems in all, COUNTER_READ_STATUS reading 0
       among them (before the READ by command was cut to one word)
   * - ``cmd_counter_stale``
     - 1.0 s
     - the read after the core reset given up with 3, the answer stored
       before the reset, in the 7 of 13 steps whose read of counter 0 was
       left to the stopped clock

The counter read fix is merged with main, and on it ``cmd_counter_reset_reads``
and ``cmd_counter_stale`` pass in 0.6 s and 1.0 s. Every read that met a
reset was given up at 34 cycles with its last answer, and every read of
counter 1 after a core reset with a request left pending gave up with zero.
``cmd_rx_reset_take`` passed in 0.6 s on a trial merge of the ring's fix
(read_slot loaded at the take), with the reset seen 2 to 5 cycles after a
take and twice ahead of it.

The decoder's fixes (the ring's take, the resend table and the wait for its
own tx reset, branch ``decoder`` at 6a76088) are not merged here, because
that branch conflicts with main in the receive path page, the review table,
``tb/known_failures.txt`` and the register block's unit testbench. The five
tests that need them are listed in ``tb/known_failures.txt``. On a trial
merge of that branch, with the conflicting files left as they are here and
nothing committed, all seven new tests passed.

.. list-table:: The new tests on a trial merge of the decoder's fixes
   :header-rows: 1

   * - Test
     - Time
     - Seen in the run
   * - ``cmd_sequence``
     - 0.1 s
     - the WRITE numbered 7 run once, the resent READ giving 111 after the
       second host wrote 333, 4 responses resent in 0x061A as counted
   * - ``cmd_tx_reset_race``
     - 1.0 s
     - 0 of 23 RESET responses lost over offsets -3 to 9, each on the wire
       374 ns or 378 ns after the last tx release
   * - ``cmd_rx_reset_take``
     - 0.7 s
     - every WRITE taken answered and run, the reset seen 2 to 5 cycles
       after a take and twice ahead of it
   * - ``cmd_resend_sources``
     - 0.1 s
     - FLUSH_US 103, 103, 901, 901, 903, 904 and 905 through the steps, 2
       responses resent
   * - ``cmd_resend_reset``
     - 0.5 s
     - no second COMMIT, DOMAIN_RESET write or reset, 2 responses resent
       after the core reset
   * - ``cmd_counter_reset_reads``
     - 0.6 s
     - as on this branch
   * - ``cmd_counter_stale``
     - 1.0 s
     - as on this branch

``make tb-ci TB_JOBS=2`` on that trial merge passed 57 of 57 in 7 min 6 s,
with the five listed tests passing.

The six testbench plants of the response checks act on the first response
of ``cmd_sequence``, the WRITE numbered 7, which the rewritten test still
sends first, and ``make tb-plant-NAME`` passed for each of them on this
state.

``make tb-ci TB_JOBS=2`` on this state ran the 57 tests of the CI set in
7 min 9 s of wall time. 52 passed and the 5 listed ones failed, each on the
mismatch given above.

Counter reads asked again after a stale answer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tests in ``tb/tests_counter_reask.cpp`` reach the stale answer of the
registers page at the top level and measure its cycles. Each step reads
counter A of the receiver (head 1's good words, or the rx FCS errors) as the
first read after a core reset, under tag 1, and stops the receiver's clock
at the first edge after the receiver takes it, so the read is given up. The
core is reset again, and the first read after that reset asks for counter B
(head 1's CRC errors, or the rx frames) under the same tag. The clock
restarts at a planned time from that read's acceptance. A head's clock
restarts at its link, and RXC is held by one long cycle of the PHY model,
which ends at the restart. The register block's read and each receiver's
answer logic are sampled through probes in ``tb/tb_top.sv``. The probes
place the stop and time the stale answer, and the expected value comes from
the words with a bad CRC that the test sent or from the host's frames.
Every step ends with a plain read of counter B with the clock running. Each
step is judged as follows:

* A read that sees a stale answer must show counter A in it, see only one,
  and be answered 7 to 11 cycles (head) or 5 to 9 cycles (rx) after the
  stale answer's edge. It may be given up only when that range would end
  after the 34th cycle.
* An answered read must give counter B's count, which lies between the
  count before the read and that count plus the words ended by the answer.
  Every other head step sends four bad words from the restart on. A given up
  read must give zero with COUNTER_READ_STATUS 3.
* A read that saw no stale answer and asked at once must be answered in 8
  to 12 (head) or 6 to 10 (rx) cycles, and every pending read must be given
  up at 34.

.. list-table::
   :header-rows: 1

   * - Test
     - Set
     - Restart from the acceptance
   * - ``counter_reask_head``
     - CI, 1.1 s
     - 8 steps from 25 ns to 149 ns after
   * - ``counter_reask_rx``
     - CI, 1.0 s
     - as ``counter_reask_head``, RXC stopped, all reads on the debug port
   * - ``counter_reask_early``
     - CI, 5.0 s
     - head from 4 ns before to 14 ns after, rx from 24 ns before to the
       acceptance, and head 1 stopped after it has answered from 24 ns
       before to 14 ns after, in 2.9 ns steps
   * - ``counter_reask_sweep``
     - outside CI, 63 s
     - both receivers from 200 ns before to 700 ns after, in 2.9 ns steps
       (311 steps each)

``counter_reask_sweep`` gave the figures below once ``pg_counter_answer``
set its counter number with the answer (DR-54).

.. list-table::
   :header-rows: 1

   * - Figure
     - Page
     - Head 1
     - rx
   * - plain read, from acceptance
     - 8 to 12, 6 to 10
     - 8 to 11 (341 reads)
     - 7 to 9 (354 reads)
   * - stale answer to answer
     - 7 to 13, 5 to 12
     - 7 to 11 (168 reads)
     - 7 to 10 (178 reads)
   * - read asked again, from acceptance
     - 34 at most
     - 11 to 34
     - 11 to 34
   * - given up
     - 34
     - 34 (396 reads)
     - 34 (383 reads)
   * - restart at which a stale answer was asked again and answered
     -
     - 34.4 ns before to 493.4 ns after
     - 25.7 ns before to 493.4 ns after
   * - stale answers given up
     -
     - 39
     - 28
   * - wrong value returned
     -
     - none (6 steps before the fix)
     - none (15 steps before the fix)

Before the fix, a restart within about a core cycle of the acceptance gave
a wrong value.
The restarted receiver answers the request left over under tag 1 with
counter A, and then takes the core's reset tag 0 with counter B, because its
request synchronizer still shows that tag. ``pg_counter_answer`` sets
``counter_served`` at that take, so until tag 0 is answered the receiver
shows tag 1, counter B and counter A's value. The register block has asked
tag 1 for counter B by then, so it takes counter A's count as the answer, in
5 or 6 cycles and with COUNTER_READ_STATUS 0, and ``counter_reask_early``
and ``counter_reask_sweep`` failed on it. The probes showed this in the
head step with the restart 2.0 ns before the acceptance at core edge
526318:

.. code-block:: text

   after edge 526319: receiver idle, tag 1, answer 1, counter 0, request 0
   after edge 526319: receiver busy, tag 0, answer 1, counter 1, request 0
   after edge 526320: register block request 1, answer 1, counter 1 for 1, answered

``pg_counter_answer`` now keeps the number it took in a register of its own
and sets ``counter_served`` from it with the answer's tag and value, so in
that cycle the receiver shows counter A, the register block sees a stale
answer and asks again, and the receiver answers counter B after it has
answered tag 0. That extra answer made the receive path's re-asked read 10
cycles in the early restarts, one over the 9 that the registers page gave,
so the page now derives 7 to 13 and 5 to 12 cycles for a receiver that has
taken tag 0. The probes read the taken number as well. With the fix, the
early test and the sweep pass, and no step returns a wrong value.

The request left over is needed. When head 1 is stopped after it has
answered the read of counter A, its answer tag 1 differs from the core's
tag 0 after the reset, so the read waits to ask until the receiver has taken
and answered tag 0. Those 14 steps of ``counter_reask_early`` were answered
with the current count in 12 to 17 cycles, asking first 5 to 7 cycles after
the acceptance. The registers page names such a wait only after a domain
reset.

For a head this sequence needs only port events. A head's clock stops, a
RESET of core arrives by command, and the clock returns as the first READ
after the reset asks for another counter of that head. For the receive path
it does not. In the image a register read comes only from a command. A core
reset drops every command that the decoder has not taken, and the ring takes
no frame until both its sides have left reset, which needs RXC. The first
read after the reset therefore comes from a frame that arrives after RXC
has restarted, more than 72 RXC cycles later. By then the restarted
receiver has answered the request left over and settled on tag 0. An rx reset makes a
stale answer by port events too (its counter number 7), but it holds the
receiver for 128 cycles, so the read asked again is always given up, as in
``cmd_counter_reset_reads``. ``counter_reask_rx`` and the rx steps of the
other two tests reach the path only through the testbench's debug port.

Each check was seen failing once. The testbench plants ``reask_plain_low``,
``reask_stale_low`` and ``reask_give_up`` move a bound of the page by a
cycle, ``reask_count`` the expected count by one, and ``reask_held``,
``reask_stale_counter``, ``reask_one_stale``, ``reask_answer_edge`` and
``reask_settled`` one expectation of the probes. ``reask_late`` places the
restarts of ``counter_reask_head`` 600 ns later, past the path. The design
plant ``stale_not_asked_again`` drops the register block's second request,
so the stale answer is seen in every cycle (27 or 28 times in one read) and
each read is given up although the page answers it by edge 15 or 16.
``make tb-plant-NAME`` runs each against ``counter_reask_head``. The checks
that the core enters and leaves reset, that the clock was stopped and that
the plan left time for the read were not planted.

``make tb-ci TB_JOBS=2`` ran the 60 tests of the CI set in 10 min 24 s of
wall time before the fix, with ``counter_reask_early`` failing as listed.

Lane jump
---------

The ``lane_jump_stall_`` tests hold lane 0's history requests while head 0
runs alone at 2 bins a rotation, so a lane has 32 positions a rotation. Both
input queues fill about 400 us into the stall, because lane 1 waits at the
halo for lane 0, and from then on the distributor refuses the SHOTs of both
lanes. After a stall of 700 us or more both lanes have more than 32
positions refused in a row, so each skips some and fills the 32 before its
next SHOT. In these runs a ROTATION also waits for room in both lanes from
about 830 us into the stall, and the head's words wait in its FIFO, where
the receiver drops whole shots once it is nearly full (see the head
receiver page, Word FIFO room). The tests therefore let words wait from the
start of the stall to 100 us after it and be dropped for room up to 50 us
after it, and they print how many were. Points of
returns that arrived from 50 us before the stall to its end may exceed the
1 ms latency, and schedule overruns are not compared with the model,
because the lane's schedule store loses the oldest shots in a long stall.

Each test prints the first refusal of each lane, every skip in a lane's
completed positions, and at the end a line per lane with the SHOTs refused
(with counter 10), the longest refused run, counter 13, the queue's peak,
the positions completed after the stall and the records sent with GAP.

The model test ``jump_in_both_lanes_past_skipped_halo_positions`` (``make
model-test``) refuses lane 0 from (8, 0) of rotation 11 to (6, 0) of
rotation 13 and lane 1 from (23, 1) of rotation 11 to (31, 0) of rotation
14, so that without the skip report lane 0's fill of (15, 1) of rotation 12
and lane 1's fill of (16, 1) of rotation 13 wait for each other. Every token
must be processed, the visits of each lane must be exactly its shots and
the 32 positions before each jump, and GAP must be set on rotations 11 to
13 of lane 0 and 11 to 14 of lane 1.

The tests were run on the design before the lane jump fix (f1fd2bb) and on
a copy with the design and model of 935b6d4, which has the fix. Times are
wall times after the shared clear, two tests at a time.

.. list-table:: Lane jump tests, seed 1
   :header-rows: 1

   * - Test
     - Before the fix
     - With the fix
   * - ``jump_in_both_lanes_past_skipped_halo_positions``
     - fails, 142 items left, lane 0 stopped before its fill of (15, 1) of
       rotation 12 and lane 1 before (16, 1) of rotation 13
     - passes
   * - ``lane_jump_stall_300``
     - passes, no refusal
     - passes in 11.2 s, no refusal
   * - ``lane_jump_stall_500``
     - passes, 34 SHOTs of lane 0 and 19 of lane 1 refused in a row
     - passes in 11.5 s, as before the fix
   * - ``lane_jump_stall_700``
     - fails at 11.342 ms, lane 0 reads pixel 0 (head 0, channel 0, bin
       0) 0.88 us after an earlier read of it whose write has not been
       accepted
     - passes in 12.8 s, runs of 95 and 78 refusals, 62 and 45 positions
       skipped
   * - ``lane_jump_stall_1100``
     - fails at 12.359 ms, lane 0 waits at the halo before (15, 0) of
       rotation 13 with 447 tokens queued, lane 1 stopped after (28, 0) of
       rotation 11 with 408
     - passes in 14.9 s, runs of 102 and 134 refusals, 553 words lost in
       the head's FIFO
   * - ``lane_jump_stall_1200``
     - fails at 12.341 ms on the read order check, lane 0 reading pixel 1
       (head 0, channel 0, bin 1) twice within 1.16 us
     - fails the same way at 935b6d4. From acd37ab, where every visit that
       breaks the sequence of positions waits for the earlier write-backs,
       the read order check holds, and the test fails at 12.351 ms on lane
       0's points (a point of channel 1, bin 1 where the model has one of
       channel 8, bin 1)

``lane_jump_stall_1200`` failed for a reason outside the lane jump until
the word FIFO room rule. The ROTATION waited long enough that the head's
FIFO, then written without regard to its room, lost the ROTATION words of
rotations 16, 17 and 18. A lane takes the rotation of a SHOT from the last
ROTATION token that it got, so the SHOTs that followed the loss were placed
in rotation 15, positions repeated and the position that a lane reported
went back, and from acd37ab lane 0's points differed from the model's. With
the room rule of 9d6d026 the receiver drops 844 words as whole shots, no
ROTATION word, and the test passes (see Word FIFO room below).

The CI set was run with the read order check on the design before the fix,
in two parts after their own clears (the first part cut short after 30
tests), two tests at a time. The 69 tests other than
``lane_jump_stall_1100`` passed and the check did not fire, and the second
part of 40 tests took 6 min 15 s. On the design of 935b6d4 with these tests
the whole CI set of 70 tests passed in one run of 11 min 43 s, two at a
time, with no firing of the check.

Word FIFO room
--------------

The ``fifo_room_`` tests hold lane 0's history requests from 80 us after
head 0's first word, with the head alone at 2 bins a rotation as in the lane
jump tests. Once both input queues are full, a ROTATION waits for room in
both lanes and the head's word FIFO fills. The receiver then drops whole shots and writes
only ROTATION words into the entries that it keeps free, so each rotation
still reaches the lanes. Besides the front-end rule for words dropped for
room, each test follows the ROTATION and LOST tokens that lanes 0 and 1
take. Every SHOT that a lane takes must be of the rotation of its last
ROTATION token, and the records of each lane must be exactly the closes of
those tokens, one record for every rotation that the head sent while live.

``fifo_room_restart`` must use up the kept entries. The last shot written
leaves 16 to 20 entries free, one ROTATION word takes one entry a rotation
(111 us), so the first ROTATION without room is sent 17 to 21 rotations
(1.9 to 2.3 ms) after the first shot dropped, which comes about 1 ms into
the stall. A stall of 3,600 us therefore leaves more than two rotations
after the latest such ROTATION, and the test fails unless the ROTATION
without room was sent at least a rotation before the stall ended. The scene
``fifo_room_long`` runs to rotation 46, so that rotations follow the rejoin.

The tests were run on the RTL of a62f5e8, before the room rule, and of
9d6d026, with it, at seeds 1 and 2, two at a time. Times are wall times
after the shared clear.

.. list-table:: Word FIFO room tests
   :header-rows: 1

   * - Test
     - a62f5e8
     - 9d6d026
   * - ``fifo_room_stall_1500``
     - fails at 11.372 ms: the receiver writes into its full FIFO. With
       ``+excuse_fifo_writes`` it fails at 12.114 ms: the ROTATION word of
       rotation 15 was lost and the head's next token is a SHOT of rotation
       21
     - passes in 19.3 s and 23.8 s. The first shot is dropped 764 us into
       the stall and the ROTATION words of rotations 15 to 21 take kept
       entries. 2,048 words dropped, 48 records, 1,512 points
   * - ``fifo_room_restart``
     - fails at 11.595 ms on the FIFO write. Excused, it fails at 14.212 ms
       on the lost ROTATION word of rotation 17
     - passes in 30.6 s and 37.3 s. Rotations 17 to 34 take kept entries,
       the ROTATION of rotation 35 finds no room 3,031 us into the stall,
       the good-word rule flags the head 23 us after the stall and it
       rejoins at rotation 41. Each lane closes rotation 34 with LOST and
       sends a FIRST record of rotation 41
   * - ``lane_jump_stall_1200``
     - fails at 11.482 ms on the FIFO write. Excused, it fails at 11.793 ms
       on the lost ROTATION word of rotation 16
     - passes in 13.9 s and 17.2 s, 844 words dropped
   * - ``lane_jump_stall_1100``
     - fails as ``lane_jump_stall_1200``, on rotation 16 when excused. It
       passed before the front-end rule for room
     - passes in 15.4 s at both seeds, 571 words dropped

``lane_jump_stall_300``, ``500`` and ``700`` pass at both seeds on 9d6d026.
Each new check was seen failing on ``fifo_room_stall_1500`` with a checker
plant (``+plant=NAME``): ``room_shot_hidden``, ``room_return_hidden`` and
``room_rotation_hidden`` hide the first SHOT with returns, RETURN or
ROTATION token of the loss window from the front-end check, which then
fails on the SHOT lost without its RETURN words, the RETURN lost while its
SHOT was forwarded and the ROTATION lost before a token that is not a LOST
token. ``room_rotation_missed`` hides the ROTATION token of rotation 9 from
lane 0's watch, which then fails on a SHOT of rotation 9 taken while
rotation 8 was open, and ``room_record_lost`` hides lane 1's first record,
which fails both record checks. The FIFO write check failed on a62f5e8, as
the table shows. The rule that a rejoin after a ROTATION without room comes
from a rotation start sent at or after it was not seen failing, and the
plants are not in the plant list of ``make tb-plants``.

``make tb-ci TB_JOBS=2`` on 1c4c7c7 ran the 72 tests of the CI set, both
``fifo_room_`` tests among them (24.8 s and 34.8 s), in 14 min 1 s of wall
time on the shared build machine, and all passed. No test saw a word
written into a word FIFO that was not ready.

Per-head interferer count
-------------------------

The count records are checked at five levels. Each check was written from
the interferer count, lane, packer and trace capture pages, and each must
be seen failing on a planted fault before it counts.

.. list-table::
   :header-rows: 1

   * - Check
     - Run by
     - What it compares
     - Planted faults that it must catch
   * - bit-exact model
     - ``make model-test``, ``make plant-model``
     - hand-built streams: two other heads, a neighbor and another head, a
       code mismatch, 32 and 33 interferers with the bound without the
       overflow rule, GAP from fills and drops, the late fill of IC-16,
       LOST and FIRST, ``points_before``, COUNT_ENABLE at a rotation and of
       a lost head, bit 28, the record word and saturation. ``pg_rates
       --records`` checks each lane's own-head count against counter 4
     - faults planted in copies of the model, each caught by its own test
       or by ``pg_rates --records`` (model page)
   * - ``pg_lane_interferers`` alone
     - ``make unit-interferers``, ``make plant-interferers``
     - the counts, flags and record against a reference count written in
       the testbench: events in every cycle and in bursts, closes next to
       events, 131,100 events to one count (saturation), gap pulses of the
       closed rotation after a close, a core reset in mid-traffic and an
       event in the first cycle after it
     - head bits swapped, an event lost after a close, no saturation, an
       ungated gap pulse
   * - lane harness
     - ``make unit-lane``, ``make plant-lane``
     - each lane's records and their place among its points against the
       model in every run without a port outage and in the runs with
       exact drops. Run 12, whose drops the model does not know, compares
       the rotations without a drop and checks GAP and counts at most the
       model's in the others. Runs 22 to 24 force a refusal on a
       rotation's last position in lanes 0 and 1, run 25 runs with
       COUNT_ENABLE clear for head 2, run 26 drops the late fill of a
       refused last position with a port outage (the late drop of IC-16),
       and in run 27 head 1 stops right after a ROTATION word
     - an ungated gap pulse, drops without GAP, swapped mask bits, a record
       over a waiting point, a fill pulse at a close, a send that ignores
       COUNT_ENABLE
   * - packer testbench
     - ``make unit-packer``, ``make plant-packer-records``
     - the scenarios ``records``, ``records_ring``, ``records_pair`` and
       ``records_reset``: records between points, header byte 7, the point
       count without the record, counters 0x0601 to 0x0603, the slot order
       at tx after record frames, a ROTATION and LOST pair on one head with
       six other records and the response ring full against the port and
       response waits of the interferer count page, and resets aimed at
       datagrams that end with a record
     - a record that is not the last item, the response ring's turn after
       a record frame, the record counted in 0x0601, the packer's lane
       register cleared by a tx reset
   * - lane pipeline model
     - ``make model``, ``make model-plant``
     - every record's count and GAP against the model's reference, with
       BACK_CLOSE held for any number of cycles (protocol models page)
     - ``CLOSE_HOLDS_TAKE``, ``GAP_OPEN_ROTATION_ONLY``
   * - top-level testbench
     - the ``ic_`` tests above and every test that compares datagrams
     - each lane's points and records in order against the model, the
       datagram rules with records, counter 0x0603 against the wire, and
       the trace capture's datagram entries
     - see the runs of the change in runs/

The bounds of the port wait (116.0 us with ten closes, 119.0 us in all)
and of the response wait (135.3 us behind ten record frames) are derived on
the interferer count page. A test can show a wait below them, but no test
shows that they are the largest waits.

Unit tests written from the pages
---------------------------------

The tests below were written from the crossings, model and head receiver
pages before the code was read, so a difference between page and code makes
a test fail. Each has a script that plants faults in a copy of the code in
your build folder and fails unless the test catches every fault. You run it
from the top of the checkout with your build folder as its argument, for
example ``tests/unit/cdc/plant_registered_read.sh build``. The scripts are
not part of ``make test``.

.. list-table::
   :header-rows: 1

   * - Test
     - Run by
     - Checks
     - Planted faults, each caught
   * - ``tests/unit/cdc/tb_registered_read.sv``
     - ``make unit-cdc``
     - ``pg_async_fifo`` with ``REGISTERED_READ`` at 164 bits x 16 words in
       groups of 4 (the SRAM wrapper's request queue), 40 x 8 in groups of
       6, 37 x 4 in groups of 4, 12 x 32 in one group of 16 and 9 x 2 in
       groups of 4, each beside a default-read FIFO that reads at the same
       edges and one that reads each word one read edge later. Clocks of 50
       and 133.33 MHz both ways, half periods of 3.57 and 5.65 ns both
       ways, one side 4.5 times faster both ways, and a writer exactly three
       times faster (3 ns against 9.01 ns), with random valid and ready.
       Every word is read once and in order, ``rd_valid`` is low after
       every read and ``rd_data`` still shows the word just read, a word is
       shown no earlier than the second and no later than the third read
       edge after its write and exactly when the default read shows it,
       ``wr_ready`` and ``wr_count`` equal those of the later default read,
       and neither output follows ``rd_ready`` within a cycle. Each reset alone, both together and both overlapping are
       asserted in mid-traffic, and both outputs must be low during a reset
       and for three edges of their side after it. ``make unit-cdc`` also
       requires Verilator and ``read_slang`` to stop at ``DEPTH_LOG2`` of 6
       and 9 and to elaborate at 5
     - the address copy loaded from the pointer without its cycle of
       delay, the bubble removed, the copy loaded only at a read edge, the
       slot released at the read edge
       (``tests/unit/cdc/plant_registered_read.sh``)
   * - ``window_*``, ``rejoin_*``, ``refused_shot_*``,
       ``held_rotation_*``, ``loss_limit_change_*`` and
       ``one_word_in_ten_*`` in ``model/tests/test_model.cc``
     - ``make model-test``
     - the receiver model's window of the last 32 words (bit order, the
       word classes that enter it, words taken while lost, no clearing at a
       rejoin or at ``set_lost()``), the refusal with exactly the loss
       limit and one over for limits 0 to 31, the page's worked cases, a
       refused SHOT, a changed limit, and a head of 4 bins whose link
       corrupts every tenth word. For each of the 10 phases of that pattern
       the head is refused at every rotation start for 20 rotations, and
       once the link is clean it rejoins at the first rotation start at
       which the ROTATION and the 31 words before it hold no more bad words
       than the limit
     - the window read after the SHOT enters it, the refusal removed, the
       window cleared at a rejoin or at ``set_lost()``, an orphan counted
       as bad (``model/tests/plant_window.sh``)
   * - ``tests/unit/rx/tb_rx.sv``
     - ``make unit-rx``
     - ``pg_rx`` with a frame builder (FCS, IPv4 header checksum, UDP
       checksum over the pseudo-header) and a model of the ring's write
       side. A good command of 1 to 1,472 payload bytes and an ARP request
       for IP_LOCAL are written into the free slot in the slot format and
       committed at most two rx cycles after the last byte. Each failing
       case of the frame check table is counted in exactly its counter and
       nothing is committed: bad FCS, ``gmii_rx_er`` in a byte, 63 and 1,519
       bytes, other, group and broadcast MAC, other EtherTypes, each ARP
       field, IPv4 version, IHL 4 and 6, MF, offset, total length 27, 1,501
       and past the frame, header checksum, destination IP, protocol, port,
       UDP length, zero and wrong checksum, and pairs that test the order
       of the checks. A checksum that computes to zero and is sent as
       0xFFFF is accepted. With every slot taken, only a frame that would be
       accepted counts as dropped, and no slot word is written. Padding
       after the total length, changed addresses, one preamble byte, none,
       a preamble with no SFD, ``gmii_rx_er`` in the preamble, 24 frames
       with 12 idle bytes, 300 mixed frames with late slot releases, and an
       rx reset in mid-frame. Every counter is read by request, the answer
       tag steps one bit at a time except the first answer after an rx
       reset, and the value changes only with the tag
     - expected slot word, a UDP length error not sent, a free slot shown
       while all four are taken, a commit expected before the last byte,
       an answer tag that steps two bits, a full ring not expected (``make
       plant-rx``)
   * - ``tests/unit/rx/tb_cmd_ring.sv``
     - ``make unit-rx``
     - ``pg_cmd_ring`` with rx at 125 MHz 100 ppm fast and slow and core at
       50 MHz. Every committed frame is taken once, in order, from its
       slot, with each word read one cycle after ``rd_en``. A commit is
       seen within four core cycles, four slots are the window with one of
       them held, and a slot offered for writing never holds a command. An
       rx reset with a slot held and two committed, a core reset with a
       commit offered during it, and both resets overlapping each way:
       neither port is ready in a reset, the committed frames are dropped,
       and the held slot still reads back after three new frames. A take
       in the core cycle at whose end an rx reset asserts, in each of the
       four slots, is read whole through ``read_slot``. A take
       while ``available`` is low changes no count
     - expected slot word, a phantom slot in use, a one-cycle commit bound,
       a longer reset, a write into the held slot, two frames swapped,
       ``read_slot`` from the ring counts (``make plant-rx``)
   * - ``tests/unit/rx/tb_cmd_decoder.sv``
     - ``make unit-rx``
     - ``pg_cmd_decoder`` and ``pg_reg_arbiter`` against a ring model that
       scrambles ``rd_data`` outside the cycle after ``rd_en``, a register
       block model with random ready and answer delays, and a response
       port model with random ready and ``resp_busy``. READ and WRITE at
       their length and address limits, PING, TRACE_READ, unknown opcodes,
       payloads of 0 to 11 bytes, COMMIT to a live, armed and lost head and
       to a head that goes lost while armed, RESET of each refused mask and
       of sram, head, rx, tx, rx and tx, and core, and ARP requests. Every
       command gets exactly one response with its sequence number, the
       status and fields of the page and the register accesses it implies,
       and a refused command makes none. The RESET order against
       ``resp_busy`` and the tx release, the counters, and the arbiter's
       turns with the debug port always waiting. A core reset and a tx
       reset in the middle of a long response, and an rx reset with one
       command held and three in the ring, each followed by commands from
       the first cycle after it. A tx reset from the reset port ending 0 to
       4 cycles after the grant of a RESET-with-tx write, ten times.
       Resends against a model of the resend table: WRITE, a 364-word READ
       after its registers changed (first and last word 16 and 383 cycles
       after the take), refused and busy answers, RESET of core and of tx,
       payloads of 11 bytes, an ARP request between, two ports of one
       address, replacement of the oldest source, and the board reset
     - a wrong status, a wrong sequence number, a late ``resp_busy`` fall,
       no turns allowed, ``rd_data`` a cycle late, a refused count too
       high, a written word, the tx reset level alone, no resends, the
       table cleared by a core reset, entry 0 always replaced (``make
       plant-rx``)
   * - ``tests/unit/rx/tb_mdio.sv``
     - ``make unit-rx``
     - ``pg_mdio`` against a PHY model on the line with its pull-up, and
       the MDIO_CONTROL fields held from each write as the register block
       holds them. Read
       and write frames bit by bit (at least 32 driven preamble ones, 01,
       the operation, PHY and register addresses, turnaround, 16 data
       bits), the master off the line from the turnaround of a read, MDC
       period at least 400 ns with high and low times at least 160 ns,
       MDIO changed only while MDC is low and at least 10 ns before its
       rising edge, busy during the frame, a write during a frame ignored,
       and the read data in MDIO_STATUS
     - a wrong PHY address, wrong read data, a 480 ns period bound, a
       change bound, busy expected low, a second write after the frame
       (``make plant-rx``)

At commit 1cadd2a the added part of ``make unit-cdc`` took 41 s on the
shared build machine (31 s to build, 9 s for the six runs, 1 s to
elaborate), and ``make unit-cdc model-test`` took 1 min 40 s in all. A word
written into an empty FIFO was shown after exactly 2 read edges in every
run, and the write side was ready 5 to 17 write cycles after a reset. The 12
model tests take under 0.3 s with the other 56.

The run with 2 ns write and 9.01 ns read half periods failed until the
registered read released a slot one read edge after its read. Released at
the read edge, the slot could be filled at the write side's fourth edge
after it, so ``rd_data`` in the bubble showed the word that refilled the
slot whenever three write periods were shorter than one read period (2.99
and 3 ns against 9.01 ns failed, 3.01 ns passed). The run at 3 ns against
9.01 ns was added at that boundary, and every registered-read run of ``make
unit-cdc`` now passes with no listed failure. The fourth planted fault puts
the release back at the read edge, which the write side's comparison with
the later default read catches at the SRAM wrapper's clocks.

The receive path testbenches were written from the receive path page of
commit 9a22fca, before the receive path was built, and connected to the
built modules by their port lists only. They differ from the tests above
in two ways. ``make plant-rx`` runs each testbench with ``+plant=N``,
which corrupts one expected value or one stimulus, and passes only if the
named check fails more often than in the plain run. ``make unit-rx`` and
``make plant-rx`` are part of ``make checks``. A receive path run that
fails only on checks listed for its testbench in
``tests/unit/rx/known_failures.txt`` is reported and passes.

Against the design merged from the receive path branches (commit 2fa9ffd
for the rx side, 4842342 for the decoder, arbiter and MDIO master),
``tb_cmd_decoder`` passes with 167 commands sent, 164 taken (three lost to
the rx reset), 162 responses checked word by word and one cut by each of
the core and tx resets, 1,091 debug port requests beside the decoder, and
two core, three tx and three rx resets. ``tb_mdio`` passes with 10
frames, an MDC period of 440 ns and high and low times of 220 ns. ``tb_rx`` passes every check but the commit
time, over 393 frames and 84 commits, and ``tb_cmd_ring`` passes every
check but the window after an rx reset, with 465 and 475 frames committed
and 28,392 and 27,532 slot words read in its two runs. Seeds 2 to 16 gave
the same results. Two faults of the ring testbench itself were found that
way and fixed: a reader that went on checking a slot after a core reset
had cleared it, and a window check that ran while the reader could still
free its slot. ``make -j3 unit-rx`` took 2 min 23 s from an empty
build folder, nearly all of it to build the four testbenches, which then
run in under a second each, and ``make plant-rx`` caught all 25 plants in
5.3 s.

With the resend table, the tx reset state and the registered ``read_slot``
(DR-50 to DR-52), ``tb_cmd_decoder`` passes with 213 commands sent, 210
taken and 208 responses checked, 27 of them in the resend cases, and both
``tb_cmd_ring`` runs fail only their listed check. ``make plant-rx`` caught
all 32 plants. The new checks were first run on the RTL before the fixes:
tx-reset-race failed in 6 of its 10 rounds (with only the decoder's new
ports added) and take-at-rx-reset failed 990 times.

.. list-table:: Receive path checks that fail
   :header-rows: 1

   * - Check
     - First mismatch
     - Cause
   * - ``tb_rx`` commit-latency
     - the first command is committed 3 rx cycles after its last byte
     - The page of 9a22fca asks for the commit in the rx cycle after the
       frame's last byte, which the testbench takes as at most two rx
       edges after the edge that takes the last FCS byte. ``pg_rx``
       commits from the third edge, and the receive path page was since
       rewritten to say so. Every accepted frame is committed at 3, well
       inside the 20 byte times to the next frame's first byte, and every
       other check of ``tb_rx`` passes.
   * - ``tb_cmd_ring`` window-after-rx-reset
     - no free slot 400 ns after an rx reset with only the held slot in use
     - After an rx reset while the decoder holds a slot, ``pg_cmd_ring``
       keeps ``ring_write_free`` low until that slot's ``done``, so a
       command that arrives meanwhile is dropped with one command in the
       decoder. The page of 9a22fca drops a command only while four are in
       the ring or the decoder. The rewritten page describes the hold. The
       held slot is never overwritten and reads back whole.

These checks are weak or missing:

* The receive path testbenches model the ring, the register block and the
  packer's response port, so they do not show that ``pg_cmd_decoder``
  works with the real ring and packer. The decoder's ring model presents
  ``available`` one cycle after a command is queued, not after a crossing.
* ``tb_cmd_decoder`` resets rx and tx only as the decoder's reset inputs
  see them, and a core reset during a COMMIT wait and a COMMIT whose head
  goes lost after its armed flag cleared are not tested. The words of a
  response cut by a tx reset are not checked, only that it ends and is
  counted. The arbiter is tested only with the register
  block's ready low while a request is outstanding, which the arbiter
  relies on because it passes the request straight through.
* ``tb_mdio`` accepts any number of driven preamble ones from 32 up,
  because an idle line driven high cannot be told from the preamble, and
  it checks the MDIO edges against MDC at the master's ports, with no
  board delay.
* ``tb_rx`` drives each frame with ``gmii_rx_dv`` high throughout.

* The hold of ``rd_valid`` in the first read cycle after the read side's
  release cannot be seen at the ports, because the two-flop synchronizer
  of the write side's state keeps ``rd_valid`` low for longer. A copy
  without that hold passes, and so does a copy whose registered read does
  not wait for the write side. The test only checks the three edges that
  the page implies.
* The testbench builds pass ``-Wno-fatal`` to Verilator, which turns the
  ``$error`` at ``DEPTH_LOG2`` of 6 into a warning, so a testbench built
  that way with the registered read on block storage would run without the
  bubble. ``make unit-cdc`` checks the stop with the lint flags and with
  ``read_slang``.
* Icarus was not run on the new testbench, and the model's ``FrontEndModel``
  loss rule is not part of these tests.

Register fields written at any time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three crossings carry register fields that the host can write while their
domain runs: LOSS_LIMIT and BINS into each head, the local addresses and
command port into rx, and the header addresses and ports into tx. Each
unit has a step that drives the field at the synchronizer's input from the
old value to a mix of old and new bits for exactly one destination clock
cycle and then to the new value, as a write whose bits arrive one
destination cycle apart would. Each step failed on the plain two-flop
crossing and passes with ``pg_sync_agreed``.

.. list-table::
   :header-rows: 1

   * - Step
     - Run by
     - Checks
     - Planted fault, caught
   * - ``tb_head_rx``, skewed loss limit changes
     - ``make unit-head``
     - with one bad word in the window, the limit goes 1 to 0 (one head
       cycle) to 2 and 2 to 0 to 1. The error window flag must not rise, and
       the limit of 2 must then hold two bad words
     - the agreement removed from ``pg_sync_agreed`` (``PLANT_16`` of
       ``make plant-front``)
   * - ``tb_rx``, address fields changed through a mixed value
     - ``make unit-rx``
     - 24 commands addressed to the mix, each with the change one rx cycle
       later, from 10 cycles before its last byte to 13 after. None may be
       accepted (check ``field-change``). A command to the new value is
       then accepted, one to the mix is ignored, and one to the old value
       is accepted after the change back
     - the filter fed from the synchronizer without the agreement
       (``+plant=9``, check ``field-change``, ``make plant-rx``)
   * - ``tb_packer``, scenario ``fields``
     - ``make unit-packer``
     - 2 ms of point bursts with responses, so a slot waits at most frame
       ends. Near the end of every frame the fields change between the old
       and the new set, one tx cycle later at each frame, from eight bytes
       before its last byte to 88 cycles after it. This covers the next
       slot take and the reads of the frame that it starts. Every frame's
       source MAC and IP, and for a point frame its destination MAC, IP and
       ports, must all be of one set, with good checksums, and frames of
       both sets must be seen
     - ``register_fields_unagreed`` in ``tests/cases/packer_plants.txt``
       (``make plant-packer-records``)

On the old crossing, ``tb_rx`` accepted the command whose mix was driven
one rx cycle before its last byte, and the packer run sent 89 of 223
frames with a header of neither set, some with bad IPv4 and UDP checksums.
With the planted fault the packer run sends 6 such frames. An earlier form
of the step, which changed the fields only after each slot take, also
failed with the agreement and no hold, because ``pg_udp_tx`` takes the host
fields at the start of a frame and reads the local ones later, so a change
between them gave a header of neither set.

Trace capture
~~~~~~~~~~~~~

``tests/unit/trace/tb_trace.sv`` was written from the trace capture page,
the trace rows of the registers page and the TRACE_READ rows of the formats
page, through the unit's ports alone and without reading the RTL. It drives
every source port, the register bus with the handshake of the registers
page, and the SRAM side from its own clock (half period 3.757 ns against
the core's 10 ns). Each capture is compared with a model of the page in the
same file. ``make unit-trace`` runs the eleven tests below and ``make
plant-trace`` its 30 plants, and both are part of ``make checks``. A test
that fails passes ``make unit-trace`` only if every check that failed is
listed for it in ``tests/unit/trace/known_failures.txt`` with its cause.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - ``registers``
     - reset values, unused addresses, writes in range read back, writes
       out of range (TRACE_PRE, TRACE_POST, a bin of 1,800 or more) and to
       read-only registers and the window ignored, and on every access an
       answer exactly two cycles after the accept with no accept between
   * - ``formats``
     - every verdict cause of every lane, every token kind of every head
       with its flags and with noise in the fields that the entry drops,
       every head link kind of every head with 1 and 2 steps, SRAM reads
       and writes of every lane and both clear events, reset requests,
       datagrams with 1 to 122 points across the wrap of the low 7 bits,
       and a mark. Every stamp is exact, the SRAM ones within 16 cycles
       after the pulse
   * - ``filters``
     - each class off in turn, random lane and head masks on every kind of
       event, the pixel range with events on and next to both bounds for
       verdicts, SHOT and RETURN tokens and SRAM accesses, a single pixel,
       FIRST above LAST, a mark with everything off, and the cycle from
       which a filter write and an arm apply
   * - ``trigger``
     - the page's neighbor reject example with a second match after it,
       the trigger off, mark bits set in mask and match, a match on the
       shot number, a match that the filters block, and trigger writes
       while armed, triggered and done
   * - ``depths``
     - seven cases of TRACE_PRE and TRACE_POST, among them the limit by
       4,095 minus TRACE_POST, zero depths, the reset depths with 4,096
       entries kept, a ring of 5,000 entries and a stop after the trigger
   * - ``depth_writes``
     - a write of TRACE_PRE or TRACE_POST with a trigger match in every
       cycle from five before to two after its accept, in four series
       (TRACE_POST raised from 0 to 10 and lowered from 10 to 0 with
       TRACE_PRE at 4,095, TRACE_PRE raised from 100 to 300 and lowered from
       300 to 100 with TRACE_POST at 10), and a TRACE_POST write three cycles
       before and three cycles after a trigger write, the later one accepted
       in the cycle in which the mark entry is written. Every capture is
       compared entry by entry, and TRACE_ENTRIES must never exceed 4,096
   * - ``control``
     - trigger and stop while idle, arm, trigger, arm again, stop and
       trigger while done, several bits in one write, a stop in
       mid-traffic and the capture number after 256 arms, with
       TRACE_ENTRIES, TRACE_TRIGGER_INDEX, TRACE_WRITTEN and a zero window
       while a capture runs
   * - ``loss``
     - one lane at one verdict a cycle with no loss, two lanes at that
       rate, every source in every cycle, a lane at one verdict in 14
       cycles beside 12 full sources with no loss, and head link counts
       past 7
   * - ``readout``
     - TRACE_READ run on the bus as the command decoder runs it: busy while
       armed and triggered, entries, entries beyond TRACE_ENTRIES, the last
       entry, refused lengths and addresses
   * - ``sram_reset``
     - an SRAM reset in mid-traffic during a capture, with its reset
       request and the clear start in the first cycle after the release,
       and events in the reset handshake
   * - ``core_reset``
     - a core reset in mid-traffic during a capture with a read waiting
       through it, reset values after it, a capture of every source after
       it, and an arm waiting through a reset taken in the second cycle
       after the release

A capture with its events at least 20 cycles apart is compared entry by
entry: every bit, the order, TRACE_ENTRIES, TRACE_TRIGGER_INDEX,
TRACE_WRITTEN, TRACE_LOST and TRACE_STATUS. An event in the 16 cycles
before a stop, or in the accept cycle of a filter write, may be missing. A
capture of sources faster than the merge is checked per source: its entries
must be its own events in order, the loss bit is set exactly when events of
that source were skipped since its previous entry, and TRACE_LOST equals
the skipped events plus the head link steps that no entry stands for. Each
plant corrupts an expected value or the stimulus, and ``make plant-trace``
requires the check that it aims at to report more errors than in the clean
run. The bench is a class, because Verilator inlines every task of a module
at each of its call sites, and the module form of the bench took over half
an hour to compile.

At commit 82b9406 on the shared build machine the testbench builds in 13 s,
``make unit-trace`` runs the ten tests in 2.2 s, all passing with no listed
failure, and ``make plant-trace`` catches all 29 plants in 5.4 s. Seeds 1
to 6 pass. In the dense captures 99 of 200 verdicts are lost with two lanes
at full rate and 4,733 of 5,301 events and head link steps with every source in
every cycle, each counted and marked. Beside 12 full sources the lane at
one verdict in 14 cycles loses none of its 30, while each full source loses
about 387 of 420.

The model takes the depths in the cycle in which the trigger entry is
written, three cycles after its event is at the port, since every trigger
of ``depth_writes`` is alone in the slots. On the unit as it was before
design review row DR-53, ``depth_writes`` failed in each of its four
series exactly for the match two cycles before the accept, whose trigger
entry is written in the cycle after it, and passed for the other seven
offsets and the two mark cases. With TRACE_POST raised from 0 to 10 the
unit kept 4,106 entries with TRACE_TRIGGER_INDEX 4,095 against 4,096 and
4,085, and its ten post-trigger entries overwrote the oldest kept ones.
After the fix it passes, and plant 34, which makes the model take the
old pre-trigger limit in that cycle, fails it with 8 count errors. The
test takes about 5 s, most of it reading back the 16 full buffers of the
TRACE_POST series.

The first run found that the unit applied a TRACE_CLASSES or TRACE_SELECT
write already to the event at the port in the accept cycle, where the page
said from the next cycle, and it was listed as the RTL's fault. The page
now says that an event in that cycle can see either setting, and the test
accepts both there. The test also follows the page's head link stamp of
three cycles after the change.

These checks are weak or missing:

* The hold register's loss in the SRAM event FIFO (a second event during a
  reset handshake) was not reached. At the wrapper's spacing of four SRAM
  cycles the FIFO was ready before the second event in every run, so the
  test only requires the count to agree with whichever way it went.
* The filter and arm cycle of an SRAM event is not checked, because the
  cycle in which it leaves the FIFO is not seen at the ports. The tests
  keep SRAM events 20 cycles away from every register write.
* SRAM stamps are held to 16 cycles after the pulse, because the page
  gives only "a few core cycles".
* The write order across sources is checked only for sparse events, and
  how head link steps are grouped under load only through their sums. The
  loss bit of a head link entry is checked to be clear when no step was
  lost, and to be set on some entry when steps are lost throughout a
  capture, not on the entry that follows each loss.
* The verdict stimulus keeps the score and the explaining fields zero where
  the page says they are zero, so whether the unit clears them is not
  tested.
* Out-of-range writes are tested for TRACE_PRE, TRACE_POST and the pixel
  bounds only, because the page gives no range for the other fields.
* Depth writes are run only with the trigger event alone in the slots, so
  that the cycle of its trigger entry is known. A depth write while the
  trigger event waits in the merge is run only at the top level, by
  ``trace_depth_merge``.
* The stamp wrap after 2^32 cycles, other SRAM clock ratios and a core
  reset during a bus answer are not run. The test resets
  the counters that reset with the core to zero.
* Icarus was not run on the testbench.

Trace capture at the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from ``make tb-test`` runs of the ``trace_`` tests on
the shared build machine, at the commit that added this section, with seed
1. Each took the wall time below after a power-up clear of 28 to 31 s.
Every test passed.

.. list-table::
   :header-rows: 1

   * - Test
     - Wall time
     - Seen in the run
   * - ``trace_pixel_trigger``
     - 10.0 to 13.7 s
     - head 0, channel 3, bin 4 of ``short_crosstalk``: 19 entries in two
       visits, among them the head's rejoin and loss, and 4 verdicts equal
       to the model's, a point, a neighbor reject naming channel 4, which is
       the trigger entry 7, a code mismatch and a reject by head 2. 1,108
       verdicts at the lane ports matched the model
   * - ``trace_depth``
     - 14.2 to 17.3 s
     - A kept 151 of 383 written with the mark at 100, B 256 with the
       trigger at 55, the entries written before it, and D stopped with 207
   * - ``trace_depth_full``
     - 29.3 to 35.7 s
     - A kept 151 of 492, B 328 with the trigger at 127, D 4,096 of 5,017
       written with the oldest kept entry the 922nd token after the arm,
       and C 4,096 of 4,325 with the trigger at 3,095
   * - ``trace_loss``
     - 35.0 to 40.3 s
     - 5,788 entries written and 316 events lost in the 251 us of the
       capture. In the 4,096 kept entries 233 events are missing, each
       marked on the next entry of its source: 1,570 accepted verdicts,
       1,795 tokens, 724 SRAM accesses, 6 datagrams with the point counts
       of their datagrams on the wire, and the mark. No verdict is a reject,
       because the scene rejects none
   * - ``trace_readout``
     - 22.9 to 26.0 s
     - the whole buffer read by 34 TRACE_READ commands in 1.258 ms, while
       47 point datagrams with 5,734 points (4.56 M points/s) left. The
       longest point latency was 53.3 us in that time and 53.4 us outside
       it, where one response frame (12.3 us) more is allowed
   * - ``trace_reset``
     - 83.5 to 87.2 s
     - 22 entries across the SRAM reset for head 0, channel 0, bin 4: its
       4 visits, 3 of them dropped, whose 3 returns have verdicts of cause
       7, 2 SRAM accesses before the reset, the reset
       request, the clear start and the clear done 7.864 ms later.
       TRACE_STATUS read zero at the first access after the core reset

``trace_depth_full`` failed on the design of b7aab62, where capture A
lost one token to the mark of its trigger write. The page allows that
loss, and the test now predicts it (DR-46). At f97fbf7 the test passes in
30.8 s with A 151 of 493 written and one token lost, B 328 with the
trigger at 127, D 4,096 of 5,018 written and C 4,096 of 4,324 with the
trigger at 3,095, none lost in B, C or D.

Every token reached the unit six cycles after its stamp, as the trace
capture page gives, and every SRAM entry was stamped 2 to 6 cycles after
the wrapper's event. The read-out time is close to the trace capture
page's 1.2 ms for the decoder alone, at five core cycles a read-window
word, and each response also waits for its turn on the wire behind the
point frames.

The CI set gained ``trace_pixel_trigger`` and ``trace_depth``. With them
``make tb-ci TB_JOBS=3`` passed 47 of 47 in 5 min 4 s and 5 min 9 s in two
runs, against 4 min 46 s for the 45 tests before. The others take a full-rate scene or an SRAM clear
and are in the whole list only.

The checks were seen to fail on the planted faults below with ``make
tb-plant-NAME``. The plants are in ``tests/cases/tb_plants.txt``, those with
a file in copies of the design and the others as testbench switches. Three
of them first failed on another check than the one they aim at
(``trace_pre_limit`` on a refused TRACE_READ of 4,097 entries,
``trace_read_word_three`` on the READ comparison, ``trace_clear_start_dropped``
on the lost count), and two were not caught at first. ``trace_window_beyond``
read an entry of a buffer slot that no capture had written, which reads
zero anyway, and ``trace_drop_last`` left out only the newest entry, which
fell within the 16 cycles before the stop that the page lets go missing.
``trace_depth`` now checks the depths before it reads a capture and reads
the entry beyond TRACE_ENTRIES in capture B, whose next slot capture A
wrote, the tail plant leaves out ten entries, and the other two plants
expect the check that caught them. The table gives the runs after these
changes.

.. list-table::
   :header-rows: 1

   * - Plant
     - Fault
     - Caught by
   * - ``trace_token_stamp``
     - tokens stamped with the unit's count instead of their arrival stamp
     - ``trace_pixel_trigger``: entry 0, a ROTATION token, matches no event
   * - ``trace_match_ignored``
     - the trigger fires on marks only
     - ``trace_pixel_trigger``: the capture did not trigger
   * - ``trace_pre_limit``
     - the pre-trigger limit 4,096 minus TRACE_POST
     - ``trace_depth_full``: capture C keeps 4,097 entries with the trigger at
       3,096
   * - ``trace_loss_forgotten``
     - a loss never marked on the next entry of its source
     - ``trace_loss``: an SRAM entry passes over an event without the loss bit
   * - ``trace_reset_value``
     - TRACE_PRE reset to 2,047
     - ``trace_reset``: 0x070C reads 0x7FF after the core reset
   * - ``trace_clear_start_dropped``
     - the SRAM side of the event FIFO drops an event while the FIFO is
       not ready, in place of holding it
     - ``trace_reset``: the capture across the SRAM reset counts one lost
       event and lacks the clear start, so in this run the clear start came
       while the FIFO was not yet ready
   * - ``trace_read_word_three``
     - the command decoder steps to word 3 after word 2 of an entry
     - ``trace_readout``: entry 1 differs between READ and TRACE_READ
   * - ``trace_entry_payload``
     - bit 40 of entry 4 flipped as read
     - ``trace_pixel_trigger``: entry 4 matches no event
   * - ``trace_verdict_stamp``
     - the stamp of the first verdict entry raised by one as read
     - ``trace_pixel_trigger``: that entry matches no event
   * - ``trace_model_cause``
     - the cause of the model's first verdict of the pixel changed
     - ``trace_pixel_trigger``: verdict 0 of the pixel differs from the model's
   * - ``trace_drop_entry``
     - an entry three quarters into the capture left out as read
     - ``trace_depth``: entry 114 passes over a token without the loss bit
   * - ``trace_loss_bits``
     - every loss bit cleared as read
     - ``trace_loss``: entry 4 passes over an SRAM event without the loss bit
   * - ``trace_verdict_port``
     - the score of the hundredth verdict at the lane ports changed as sampled
     - ``trace_loss``: verdict 24 of lane 6 differs from the model's
   * - ``trace_window_word``
     - a bit of entry 2,047 flipped as READ gives it
     - ``trace_readout``: entry 2,047 differs between READ and TRACE_READ
   * - ``trace_count_offset``
     - the unit's count starts at 5 after a core reset, ahead of the
       distributor's
     - ``trace_depth``: tokens reach the unit 11 cycles after their stamp
   * - ``trace_window_running``
     - the read window no longer reads zero while a capture runs
     - ``trace_depth``: the window reads 0x31814009 while capture A is armed
   * - ``trace_window_beyond``
     - entries beyond TRACE_ENTRIES read from the buffer
     - ``trace_depth``: entry 256 beyond TRACE_ENTRIES of capture B reads
       an entry of capture A
   * - ``trace_range_ignored``
     - a TRACE_PRE write out of range taken
     - ``trace_depth``: TRACE_PRE reads 0 after a write of 4,096
   * - ``trace_wrap_first``
     - a stop before any trigger keeps the oldest entry at buffer address 0
       after a wrap
     - ``trace_depth_full``: capture D's oldest entry is the 4,097th token
       after the arm, not the 922nd
   * - ``trace_read_stamp``
     - the stamp of the first SRAM read entry raised by 100,000 as read
     - ``trace_pixel_trigger``: visit 0 is stamped SHOT, write, read
   * - ``trace_datagram_flush``
     - the flush bit of the first datagram entry flipped as read
     - ``trace_loss``: a datagram of 122 points marked flushed
   * - ``trace_interferer``
     - the first verdict entry of a cause from 0 to 4 names explaining
       channel 1 as read
     - ``trace_loss``: a point dropped by the two-point limit names an
       interferer
   * - ``trace_stop_done``
     - an arm written in place of the stop to a done capture
     - ``trace_depth``: the capture number stepped
   * - ``trace_single_arm``
     - the second arm of capture B left out
     - ``trace_depth``: two arms stepped the capture number by one
   * - ``trace_drop_last``
     - the ten newest entries of capture D left out as read
     - ``trace_depth``: capture D lacks a token 94 cycles before the stop
   * - ``trace_wrong_shot``
     - the trigger of capture B set on the SHOT after the one that the check
       expects
     - ``trace_depth``: the trigger entry is not the SHOT expected
   * - ``trace_dropped_cause``
     - the lane gives cause 3 in place of 7 for the returns of a dropped
       visit
     - ``trace_reset``: a dropped visit of the pixel has a verdict of cause 3
   * - ``trace_head_stamp``
     - the stamp of the first head link entry raised by one as read
     - ``trace_pixel_trigger``: the head's rejoin matches no event
   * - ``trace_wire_count``
     - the point count of every datagram on the wire lowered by one as
       taken
     - ``trace_loss``: a datagram entry gives one point more than its
       datagram carried
   * - ``trace_readout_latency``
     - 13 us added to the longest point latency during the read-out
     - ``trace_readout``: a point waited 66.3 us against 53.4 us outside it
   * - ``trace_mark_cycle``
     - the mark of capture A given to the prediction of lost tokens one
       cycle after the write
     - ``trace_depth_full``: capture A lost one token where the prediction
       gives none

The other checks of these tests have no plant of their own: the state read
after each arm, trigger and stop, the trigger bit and index of the pixel
capture, status bit 3 against TRACE_LOST and the missing events against
TRACE_LOST, the order and spacing of the control entries across the SRAM
reset, and the window, TRACE_READ and capture number after the core reset.

Four more tests, in ``tb/tests_trace_more.cpp``, check head receiver
errors, filter writes during a capture, a core reset in mid-traffic and the
cycle in which a pixel bound reaches the SRAM event filter. The pins cannot
show these to the cycle, so the testbench samples three more points at the
unit's boundary after every core edge: every register write that the unit
accepts, the two terms of each Gray count at its head counter port (bit 0
and the parity of bits 31 to 1), and each word that leaves the SRAM event
FIFO on the core side (the output of ``pg_trace_sram``). The last is the
cycle in which the filters and the arm take an SRAM event, so these tests
take SRAM events from it in place of the wrapper's pulses, and their SRAM
stamps are checked exactly.

.. list-table::
   :header-rows: 1

   * - Test
     - CI
     - What it checks
   * - ``trace_head_errors``
     - yes
     - ``tb_long`` with the edits of ``word_errors`` (sequence errors on
       heads 2 and 3, two of them among 32 words of head 3, which flag it
       lost), a lost ROTATION word on head 2, four lone FRAME samples and
       one word in 40 corrupted for half a rotation on head 1, and the same
       corruption on head 0, which the head mask leaves out. Every head
       link entry must stand for the next steps of its head and kind at the
       port, stamped no earlier than three cycles after its last step, and
       exactly three cycles after it when the step reached the port alone,
       with rising stamps. The steps of each kind must add up to the steps
       at the port, to the counter's change read by command and to the
       errors injected
   * - ``trace_filter_change``
     - yes
     - ``short_crosstalk`` captured with verdicts, tokens, SRAM accesses and
       datagrams, and six changes by WRITE command while it plays: the lane
       and head masks, both pixel bounds, the classes, the masks back, the
       bounds again and the classes again, then 200 writes of TRACE_CLASSES
       through the debug port, 0 to 5 cycles apart, alternating between
       every class and tokens with accepted verdicts. Every entry must be
       the next event of its source that the filters in force at its port
       cycle pass, with an event in the accept cycle free to see either setting
       and a pixel bound's index applied to SRAM events a cycle later. No
       event that must pass may be missing, the verdicts at the lane ports
       must equal the model's, and each change must alter the outcome of
       some event before the next
   * - ``trace_core_reset_traffic``
     - yes
     - ``tb_long`` with a capture of verdicts, tokens, SRAM accesses and
       control events running when a RESET command resets the core in the
       second rotation. TRACE_STATUS must read zero at the first access
       after the release, every register its reset value, and the window
       and TRACE_READ zero. After the gate is configured again the next
       capture must be number 1, and a capture of 60 us once the heads have
       rejoined must hold exactly the events after its arm. Every word that
       leaves the event FIFO from the reset on must be an event that the
       wrapper made since the reset, in order
   * - ``trace_bound_cycle``
     - yes
     - ``tb_full_rate`` with tokens and SRAM accesses of heads 0 and 1
       captured while TRACE_PIXEL_FIRST is written 1,200 times through the
       debug port, 0 to 5 cycles apart, alternately opening the range to
       every pixel and closing it to the last one. For each event within
       two cycles of a write that the two bounds decide differently, the
       capture shows which bound the event saw

The page gives the token and verdict filters a change from the cycle after
the accept cycle A, with A itself free to see either setting, and the SRAM
filter a bound's index one cycle later, from A + 2. ``trace_bound_cycle``
reads this as the same rule one cycle later, with A + 1 free for SRAM
events. It therefore requires the old bound for an SRAM event that leaves
the FIFO up to A and the new one from A + 2, and requires an SRAM event in
A + 1 to see what a token at the port in A sees, so that the index is
exactly one cycle behind the bound. The first two limits are what DR-45
asks for, and the planted fault of DR-45 (the index taken in the same cycle
as the bound) breaks the first.

The figures below come from the ``make tb-ci TB_JOBS=2`` run of the commit
that added this paragraph, seed 1, in which every test of the CI set forks
from one power-up. The wall time is that after the shared power-up. Run
alone, a test takes about 36 s more for its own power-up and command path
(``trace_filter_change`` took 50.9 s in all). The CI set passed 51 of 51 in
7 min 5 s, and the four tests passed with seed 2 too.

.. list-table::
   :header-rows: 1

   * - Test
     - Wall time
     - Seen in the run
   * - ``trace_head_errors``
     - 19.1 s
     - 26 entries. Heads 1 to 3 each with their losses and rejoins (two of
       each for head 3), head 1 with 6 CRC errors, 4 framing errors and 3
       orphan RETURN words left by SHOT words that failed CRC, heads 2 and
       3 with 2 sequence errors each and head 2 with one repaired ROTATION,
       all equal to the counters and to the steps at the port. Head 0's 9
       CRC errors and 8 orphans are left out. 19 entries reached the port
       alone and were stamped exactly three cycles after it
   * - ``trace_filter_change``
     - 15.2 s
     - 2,975 entries, none lost, of 727 verdicts, 1,061 tokens, 1,181 SRAM
       accesses and 6 datagrams. The six changes decided 162, 174, 134, 97,
       102 and 1,059 events otherwise than the settings before them. Of the
       events that a toggle of TRACE_CLASSES decides, 15 in the cycle
       before the accept cycle saw the old setting, and 9 in the accept
       cycle and 10 in the cycle after it the new one. 1,108 verdicts at
       the lane ports equal the model's
   * - ``trace_core_reset_traffic``
     - 19.7 s
     - the capture before the reset had written 5,495 entries and lost 11.
       TRACE_STATUS read zero at the first access after the release. The
       capture after the reset kept 741 entries with none lost (155
       verdicts, 300 tokens and 286 SRAM accesses), every token six cycles
       after its stamp. 1,414 words left the event FIFO after the reset,
       each made by the wrapper since it
   * - ``trace_bound_cycle``
     - 4.1 s
     - 701 entries (499 tokens, 202 SRAM accesses), every SRAM entry
       stamped in the cycle in which it left the FIFO. The table below
       counts the events that the two bounds decide differently

.. list-table:: Bound seen by events near a write accepted in cycle A
   :header-rows: 1

   * - Cycle
     - Tokens, old
     - Tokens, new
     - SRAM events, old
     - SRAM events, new
   * - A - 1
     - 129
     - 0
     - 51
     - 0
   * - A
     - 0
     - 135
     - 61
     - 0
   * - A + 1
     - 0
     - 152
     - 0
     - 44
   * - A + 2
     - 0
     - 130
     - 0
     - 52

The unit applies a bound to tokens at the port in the accept cycle itself
and its index to SRAM events that leave the FIFO in A + 1, both in the
cycle that the page leaves open, and exactly one cycle apart.

.. list-table::
   :header-rows: 1

   * - Plant
     - Fault
     - Caught by
   * - ``trace_head_parity``
     - the head link path counts only steps that change bit 0 of a Gray
       count
     - ``trace_head_errors``: head 1's CRC entries stand for 3 steps, the
       counter changed by 6
   * - ``trace_select_frozen``
     - a TRACE_SELECT write is ignored while a capture runs
     - ``trace_filter_change``: entry 654, a SHOT token of lane 4, matches
       no event that the filters in force pass
   * - ``trace_reset_keeps_capture``
     - the core reset no longer clears the capture's counts and slots
     - ``trace_core_reset_traffic``: TRACE_STATUS reads 0x00000008 (a loss
       in this capture) at the first access after the reset
   * - ``trace_fifo_cleared``
     - the wrapper's first event after the core reset left out as the
       testbench records it
     - ``trace_core_reset_traffic``: a word left the event FIFO after the
       reset that the wrapper made no event for since it
   * - ``trace_index_early``
     - a bound's index taken in the same cycle as the bound (DR-45)
     - ``trace_bound_cycle``: 61 SRAM events that left the FIFO in the
       accept cycle saw the new bound

Each plant was run with ``make tb-plant-NAME`` and each test passes without
its plant.

Three more tests, in ``tb/tests_trace_gaps.cpp``, reach what the tests above
left out: a head link entry that stands for several steps, the loss in the
hold register of the SRAM event FIFO, and a core reset at the full rate with
an event in the FIFO. They use the same probes. The two core resets come
from the testbench's reset port, because only the port can place a reset in
a chosen core cycle or hold it for as long as a clear takes.

.. list-table::
   :header-rows: 1

   * - Test
     - CI
     - What it checks
   * - ``trace_head_grouped``
     - yes
     - ``tb_long`` with 90 lone FRAME samples in consecutive idle link
       cycles of head 1 after each of three SHOT words (channel 20, bins 2
       to 4 of rotation 1), and a capture of head link events of every
       head. The receiver publishes these framing errors from its backlog
       at one a head cycle, so up to two steps reach the port in a core
       cycle, faster than the head link slot is served. The steps of each
       head and kind must add up to the steps at the port, to the
       counter's change and, for the framing errors of head 1, to the
       samples sent. Every entry is checked as in ``trace_head_errors``,
       some entry must stand for more than one step, and none may be lost,
       because one waiting count is taken at least every other cycle and
       gains at most four steps meanwhile
   * - ``trace_hold_loss``
     - no
     - an SRAM and a core reset together from the reset port, with the
       core's request held until the clear after the SRAM reset is done.
       The wrapper must make the clear start and the clear done while the
       core is in reset, and no word may leave the event FIFO then. After
       the release the held clear start must be the first word to leave
       and the clear done must never leave. A capture of SRAM and control
       events armed after the release must count one lost event in
       TRACE_LOST and hold the words that leave the FIFO in order, each
       stamped in the cycle in which it leaves, with the loss bit on the
       first entry only
   * - ``trace_core_reset_full``
     - no
     - ``tb_full_rate`` with a capture of verdicts, tokens, SRAM accesses
       and control events running when the reset port resets the core,
       asked for in the cycle after the wrapper made two events within
       40 ns. An event made more than one SRAM cycle before the bench sees
       the reset that has not left the FIFO by then must never leave it.
       Every later word must be an event made since the reset, in order,
       except that the first may be one made in the last SRAM cycle before
       it, which the hold register keeps while the FIFO is not ready. At
       least one event must have been in the FIFO. A word that leaves in
       the core cycle after the bench sees the reset counts as one that
       left before it, because the unit's copy of the reset can assert an
       edge later. TRACE_STATUS must read zero at the first access, and a
       capture after the gate is configured again must hold exactly the
       events after its arm, as in ``trace_core_reset_traffic``

The figures come from runs of one test each, with the command line of
``make tb-test`` and seed 1, on the shared build machine. The wall time is
that after the power-up clear.

.. list-table::
   :header-rows: 1

   * - Test
     - Wall time
     - Seen in the run
   * - ``trace_head_grouped``
     - 5.7 s
     - passes. 96 entries, and the 270 framing steps of head 1 are in the
       entries, at the port and in the counter alike. 90 entries stand for
       more than one step, and the 2 entries alone at the port are stamped
       exactly three cycles after it. It failed first on entry 4, three
       framing steps stamped 538,683, two cycles after the last of them
       reached the port in cycle 538,681, where the trace capture page gave
       three cycles or later for every step. A step that joins a count
       already chosen is taken in the next cycle, so the page now gives two
       cycles or more for such a step and three after the first step of an
       entry, and the check follows it
   * - ``trace_hold_loss``
     - 68.7 s
     - the core was held in reset for 7.871 ms. The clear start was made
       2.6 us after the core reset asserted and the clear done 7.864 ms
       after the clear start, and the held clear start left the FIFO
       130 ns after the release. The capture after the reset kept 204 entries, TRACE_LOST
       read 1 and the first entry carried the loss bit. No clear done
       left the FIFO, and the 3,031 points of the scene matched the model
   * - ``trace_core_reset_full``
     - 27.3 s
     - the reset was asked for 37.5 ns after the second of two events. One
       event (0x1AAA09, made 47.5 ns before the bench saw the reset) was in
       the FIFO and never left it, and the 2,550 words that left later were
       all made since the reset. The capture after the reset kept 1,538
       entries (106 accepted and 466 rejected verdicts, 684 tokens and 282
       SRAM accesses), 32 events lost and each marked, every token six
       cycles after its stamp

Each new check was seen to fail once, on a copy of the test with a wrong
input or expectation that was then taken out again:

.. list-table::
   :header-rows: 1

   * - Change
     - Failure
   * - ``trace_head_grouped`` with one sample in each gap in place of 90
     - no head link entry stood for more than one step
   * - ``trace_head_grouped`` expecting one sample more than it queued
     - head 1 sent 270 of the 271 lone FRAME samples
   * - ``trace_head_grouped`` with one step added to head 1's framing count
     - the entries stand for 270 steps, the counter changed by 271
   * - ``trace_hold_loss`` with the core released 100 us after the resets,
       before the clear done
     - the wrapper made no clear start and clear done while the core was in
       reset, so the hold register's loss was not reached
   * - ``trace_hold_loss`` expecting two lost events
     - TRACE_LOST reads 1 in the capture after the core reset
   * - ``trace_hold_loss`` with one bit of the sixth word that left the FIFO
       flipped as recorded
     - trace entry 5 is not the word that left the event FIFO 5 after the
       arm
   * - ``trace_hold_loss`` with ``+plant=trace_loss_bits`` (every loss bit
       cleared as read)
     - trace entry 0 lacks the loss bit
   * - ``trace_core_reset_full`` with the reset asked for once the wrapper
       had made no event for 300 ns
     - no SRAM event was in the event FIFO at the core reset. A first
       version of the test also failed here on a word that it read after
       it was freed, because one of its waits captured a shared pointer,
       which gcc 12 releases twice. Its waits now capture a plain pointer
   * - ``trace_core_reset_full`` with the first event made since the reset
       left out as recorded
     - an SRAM event (0x11C908) left the event FIFO after the core reset
       reached the unit, and the wrapper made no such event since the reset

These checks are weak or missing:

* The pixel of ``trace_pixel_trigger`` has two visits and four verdicts,
  because ``short_crosstalk`` plays two rotations. The comparison of the
  verdict ports with the model covers every verdict of the scene.
* Verdicts of cause 7 are checked against the RETURN tokens of the
  dropped visits of one pixel, not against the model, and only for visits
  dropped during the clear after an SRAM reset.
* Only ``trace_head_errors`` and ``trace_head_grouped`` follow the head
  receivers' error counts. The orphans of ``trace_head_errors`` come from
  SHOT words lost to CRC errors, not from an edit of their own. Entries of
  several steps are reached only for the framing errors of one head at a
  time. Counts past 7 are reached by ``trace_head_saturation`` below, and
  the framing backlog of the head receiver never saturated. In the other
  tests head link entries of error kinds are checked only for their fields.
* Triggers by an event match are tried on a verdict and on tokens only.
  The trigger, match and mask registers are not written while a capture
  runs. The setting seen in the accept cycle itself is shown for
  TRACE_CLASSES and TRACE_PIXEL_FIRST only, by their toggles.
* ``trace_bound_cycle`` writes TRACE_PIXEL_FIRST only. The index of
  TRACE_PIXEL_LAST is checked only by ``trace_filter_change``, whose two
  writes of it are not placed to meet SRAM events in the cycles around
  them.
* A word in the event FIFO at a core reset is reached only with the reset
  port (``trace_core_reset_full``), with one such word. The RESET command
  at the full rate is run by ``trace_reset_command_full`` below. The event
  in the hold register at the moment a core reset reaches the unit is not
  placed on purpose.
* TRACE_ENTRIES while triggered, a capture number past 255 and stamps near
  the wrap of the count are not tried at the top level.
* ``trace_core_reset_traffic`` takes every word that leaves the event FIFO
  after the reset as an event made since the reset, so an event kept in the
  hold register from the last SRAM cycle before the reset would fail it,
  although the page allows it. No run has placed an event there.
* Each test ran with seed 1 only.

Four more tests, in ``tb/tests_trace_cases.cpp``, run the cases that the
list above left open: a core reset by RESET command at the full rate, the
hold register's loss with lane accesses, head link counts past 7, and depth
writes while the trigger entry waits in the merge. Besides the probes
above, the testbench samples the unit's trigger (``fire`` of ``pg_trace``)
after every core edge, which gives the cycle in which the trigger entry is
written, and it can hold the SRAM event FIFO alone in reset by forcing the
FIFO's joint reset (``both_rst_n``) low while control bit 24 is set.

No reset of the design lets lane accesses meet a full hold register. The
lane side of the SRAM wrapper (``lane_rst_n``) takes the core reset
asynchronously, as the FIFO does, so the wrapper loads no lane request once
the FIFO is not ready. After the release the lanes send no request until
the heads have rejoined, long after the FIFO's handshake. This agrees with
the trace capture page, which says that the case does not occur in
operation. ``trace_hold_lanes`` therefore holds the FIFO in reset by force
while the lanes run at the full rate.

.. list-table::
   :header-rows: 1

   * - Test
     - CI
     - What it checks
   * - ``trace_reset_command_full``
     - no
     - ``tb_full_rate`` with a capture of verdicts, tokens, SRAM accesses
       and control events that has wrapped the buffer, and a core reset by
       RESET command 200 us after the heads are live. The command must be
       answered, TRACE_STATUS must read zero at the first access, every
       trace register its reset value, and the window and TRACE_READ zero.
       Every word that leaves the event FIFO after the reset must be an
       event made since it, except that the first may be the one that the
       hold register kept from the SRAM cycle before it. A capture after
       the gate is configured again must hold exactly the events after its
       arm, of every class. The test shares its steps with
       ``trace_core_reset_full``
   * - ``trace_hold_lanes``
     - no
     - ``tb_full_rate`` with a capture of SRAM accesses, and the event FIFO
       held in reset for 2 us. No word may leave the FIFO while it is held.
       The first word after the release must be the first lane event made
       while it was held, the second an event made after the release, and
       every later word the next event made, with at least two events lost
       in between. TRACE_LOST must read 1, and every entry must be the next
       word to leave the FIFO, stamped in its cycle, with the loss bit on
       the entry of the second word alone
   * - ``trace_head_saturation``
     - yes
     - no scene. The head clocks run, every head gets 200 lone FRAME
       samples in consecutive link cycles at the same time, and head 2
       gets one more 10 us later, with a capture of head link events. For
       each head the samples, the framing counter and the steps at the port
       must agree. TRACE_LOST must equal the steps at the port less the
       steps in the entries, and some steps must be lost. Some entry must
       stand for 7 steps, and some must carry the loss bit, none of them
       stamped before a count could reach 8. The last entry must be head
       2's lone step without the loss bit, stamped three cycles after the
       port
   * - ``trace_depth_merge``
     - yes
     - ``tb_full_rate`` with 20 captures of every class. Each is armed as
       the history ports are released after a hold of 30 us, so that the
       lanes' verdicts make the entry of the next SHOT token, which
       triggers, wait in the merge. Until the trigger fires, TRACE_POST is
       toggled between 2 and 9 (TRACE_PRE at 6) or TRACE_PRE between 6 and
       1 (TRACE_POST at 3) through the debug port every 3 to 7 cycles.
       TRACE_TRIGGER_INDEX and TRACE_ENTRIES must follow the depths of the
       last write accepted before the cycle of the trigger entry, and the
       trigger entry must be that token. Some write must have been accepted
       while the entry waited, and in some trial the last write must fall in
       the cycle of the entry or the one before

The figures come from runs of one test each with ``make tb-test`` and seed
1, at commit 3c175c2, on the shared build machine.
The wall time is that after the power-up clear. The two tests in the CI
set add about 26 s to it, and ``make tb-ci TB_JOBS=2`` at that commit
passed 69 of 69 tests in 10 min 46 s. Each passes, so none is listed in
``tb/known_failures.txt``, and in all four the RTL does what the trace
capture page says.

.. list-table::
   :header-rows: 1

   * - Test
     - Wall time
     - Seen in the run
   * - ``trace_reset_command_full``
     - 25.7 s
     - the capture before the reset had written 5,026 entries. TRACE_STATUS
       read zero at the first access after the release. The capture after
       it kept 1,538 entries (106 accepted and 466 rejected verdicts, 684
       tokens and 282 SRAM accesses) with 32 events lost and each marked.
       No SRAM event was in the event FIFO when the reset came, and 2,527
       events made since the reset left it in order
   * - ``trace_hold_lanes``
     - 26.3 s
     - the held event was made 157 ns after the hold began and the flagged
       word 112 ns after the release, with 10 lane events lost between them.
       TRACE_LOST read 1 and the 334 entries matched the words that left the
       FIFO, the loss bit on the flagged word's entry alone. All 7,936 points
       of the scene matched the model
   * - ``trace_head_saturation``
     - 1.2 s
     - 801 steps at the port and 479 in 71 entries, TRACE_LOST 322. 66
       entries stand for 7 steps and 65 carry the loss bit. Each head had
       about 120 of its 200 steps recorded
   * - ``trace_depth_merge``
     - 24.9 s
     - the trigger entry waited 0 to 9 cycles (4 trials 0, 2 one, 4 two, 1
       three, 3 four, 1 five, 3 seven and 2 nine). In 8 trials a depth
       write was accepted while it waited, and in 3 of those the last write
       fell in the entry's cycle or the one before. Every capture kept the
       depths of the last write accepted before that cycle

Each check was seen to fail on a planted fault, run with ``make
tb-plant-NAME``. The first three are faults in a copy of the RTL, and the
last is a testbench switch.

.. list-table::
   :header-rows: 1

   * - Plant
     - Fault
     - Caught by
   * - ``trace_command_reset_keeps``
     - the core reset no longer clears the capture's counts and slots
     - ``trace_reset_command_full``: TRACE_STATUS reads 0x00000008 at the
       first access after the reset
   * - ``trace_hold_flag_dropped``
     - the hold register drops the loss flag of the next word
     - ``trace_hold_lanes``: TRACE_LOST reads 0 after 10 lane events were
       lost in the hold register
   * - ``trace_head_overflow_uncounted``
     - a step that would take a pending count past 7 is not counted as lost
     - ``trace_head_saturation``: TRACE_LOST reads 64, and the entries stand
       for 479 of the 801 steps at the port
   * - ``trace_depth_late``
     - the check expects a depth write to apply from the second cycle after
       its accept
     - ``trace_depth_merge``: in trial 4 of the TRACE_PRE series the trigger
       entry came a cycle after the write, and the capture kept the new
       depth

These checks are weak or missing:

* The hold register's loss is reached only by forcing the FIFO's reset,
  because no reset of the design reaches it with lane accesses.
* ``trace_head_saturation`` checks the totals and the loss marks, not which
  steps of a count were lost, nor the stamps and order of the entries while
  counts saturate. The round robin between waiting counts is not followed
  entry by entry.
* In ``trace_depth_merge`` the trigger entry waited at most 9 cycles, the
  limit by 4,095 minus TRACE_POST is not reached, and the trigger is a
  token match. The mark of a trigger write did not wait in the merge in
  any of 8 trials of a first version of the test, so no mark trigger is
  used.
* ``trace_reset_command_full`` had no SRAM event in the event FIFO at the
  reset, because the command lands where its frame ends.
* Each test ran with seed 1 only.

Reset window tests
~~~~~~~~~~~~~~~~~~

The figures below come from runs of the testbench of commit d3f0372 on the
design of commit 293b6ff, before the DR-27 fix, on the shared build machine, with their logs in ``build/tb/logs``. Both tests are left out of
CI, because each simulates at least one 7.87 ms clear after its own reset
on top of the power-up's, which takes about a minute of wall time alone.
``pm_dr27_reset_window`` took 142.8 s and ``pm_dr26_double_reset`` 139.1 s
after a power-up clear of 43.8 s, run side by side. At the same commit
``make tb-ci`` ran its 31 tests in 6 min 41 s, with 30 passing and
``pm_control_held`` failing as listed, and the change of the protocol
tests' waits to plain pointers changed no result.

``pm_dr27_reset_window`` fails at all 24 command times, as DR-27 expects.
Each window opens with the ports still ready in the request cycle and the
two cycles after it, until the cleared state reaches the core through its
two-flop synchronizer. At four command times a lane offered a request in
the request cycle, and the request was taken at the edge that asserts the
SRAM reset.

.. list-table:: ``pm_dr27_reset_window``
   :header-rows: 1

   * - Item
     - Seen in the run
   * - Requests offered in the 256 cycles before each request
     - 22 to 24, from 4 to 7 lanes
   * - Reset edge after an SRAM edge
     - 0, 2.5 and 5.0 ns, eight command times each
   * - First failure
     - command time 0: lane 0 history port ready in core cycle 419335, the
       request cycle, whose edge falls 2.5 ns after an SRAM edge
   * - Requests taken
     - at the edge that asserts the reset, at command times 9 (lane 5,
       2.5 ns), 10 (lane 1, 0 ns), 16 (lane 2, 0 ns) and 20 (lane 7, 5.0 ns)
   * - Last command time, whole window
     - 393,348 cycles, no request taken, 24 port-ready cycles (three per
       lane), ports ready again 7.867 ms after the reset
   * - After the clear
     - 3,006 visits dropped and 2 writes discarded, all passed to the model.
       1,924 points and 1,600 pixel writes matched, 1,024 reads of pixels
       not written since the clear returned zero

``pm_dr26_double_reset`` fails at three of its four points. Every second
reset that arrives during the clear cuts off a clear write whose command
the SRAM has already registered, so the SRAM takes that write from an
undriven bus. The clear that the second reset starts rewrites the word.

.. list-table:: ``pm_dr26_double_reset``
   :header-rows: 1

   * - Second reset
     - Result
     - With ``+excuse_undriven_writes``
   * - 40 cycles into the sequencer's hold
     - came back once
     - came back once
   * - at the release of the SRAM reset
     - the SRAM model saw a write to word 00006 with the data bus not
       driven (first failure of the test)
     - came back once, 2 writes excused
   * - 1 ms into the clear
     - the same at word 208e0
     - came back once, 2 writes excused
   * - 64 SRAM cycles before the clear ends
     - the same at word fffcb
     - came back once, 2 writes excused

In every branch that came back, one clear finished after the first request,
with at least 1,048,576 words written after the second reset, the SRAM reset
was released 131 cycles after the second request, every port reopened once
and no read data reached a lane before it, and 1,920 points and 1,599 pixel
writes matched the model. The run with ``+excuse_undriven_writes`` took
453.5 s after the power-up clear.

The plant ``second_clear`` starts one more clear after the clear that
follows a reset during a clear. It was caught at the three points that fall
in a clear, each with two clears finished after the first request and the
ports ready again only after the second one (15.7 ms to 23.6 ms after the
first reset). The point in the sequencer's hold came back once, because the
plant acts only on a reset during a clear. The plant run uses
``+excuse_undriven_writes``, because without it the test fails at the same
three points on the design as it stands, and took 12 min 3 s with its build.

Turnaround cycle, reset at the pins and per-clock reset checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM controller leaves an idle cycle at every read-write turnaround
(DR-30), the SRAM I/O cells are set by the SRAM reset without a clock edge
(DR-31), and the testbench takes each port's reset on its own clock
(DR-32). With these changes the following were run on the shared build
machine, three jobs at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``make tb-ci`` with the turnaround cycle alone (commit c7ad8cc)
     - 37 of 37 pass, no driver overlap at the SRAM pins
     - 330 s with the build
   * - ``make tb-ci`` with all three changes
     - 37 of 37 pass, and again after the SRAM model's messages were
       reworded
     - 321 s with the build, 357 s two at a time
   * - ``dr1_reset_sram``
     - pass, 660 points matched
     - 89.2 s
   * - ``pm_sram_reset``
     - pass, 1,024 reads of pixels not written since the clear checked
     - 110.1 s
   * - ``pm_dr27_reset_window``
     - pass, 24 command times, none failed
     - 105.0 s
   * - ``pm_dr26_double_reset``, without ``+excuse_undriven_writes``
     - pass, all four points came back once
     - 260.6 s
   * - ``make sram-tb-plants``
     - both plants caught: ``SRAM model: read of 1a5e3 launched while the
       SRAM domain was in reset`` and ``RGMII TX_CTL high in a cycle
       launched while the tx domain was in reset``, each at 8.388 ms, in
       the reset that the test commands
     - two runs
   * - ``make xcheck-top`` (300 us)
     - pass, 569,961 checks, no unknown output, no write check with both
       sides driving, 4 unknown values before the board reset release
       (12 before the I/O cells took the reset)
     - 36 s of vvp
   * - ``make xcheck-top XCHECK_END_US=8300 XCHECK_ARGS=+expect_reads``
     - pass, 15,976,025 checks, no unknown output, 16,304 history reads
       after the clear and no write check with both sides driving
     - 1,216 s of vvp
   * - the same with ``XCHECK_END_US=8400 XCHECK_DEFINES=-DPG_TB_REG_PORT
       XCHECK_ARGS=+expect_frames``
     - pass, 17,429,870 checks, no unknown output, 18,052 history reads
       and one frame, no write check with both sides driving (130 in the
       same run of commit a3bc0e9)
     - 1,132 s of vvp

The planted read was also run through ``pm_sram_reset``, which fails on
any counted access in reset, on this testbench and on a copy in the build
folder whose SRAM model takes the reset state from the bench at core edges,
as before DR-32. The copy passed the test with the planted read counted as
no access in reset. This testbench failed it 71 ns after the reset command
(``read of c6a22 launched while the SRAM domain was in reset``).

``pm_dr26_double_reset`` now passes without ``+excuse_undriven_writes``,
because the writes that a reset cuts off after their command reach the
SRAM model while the reset is at the pins. The other tests of the whole
list, the netlist smoke test and ``make tb-plants`` were not run with these
changes.

Four-state run of the whole design
----------------------------------

``make xcheck-top`` runs ``pg_top`` in Icarus Verilog, which keeps unknown
and high-impedance values that Verilator folds to zero or one. The
testbench ``tests/xcheck/tb_xcheck_top.sv`` drives the pins of the image
as it is built, with the register bus tied idle, and fails if an output
port shows an unknown or floating value at any launching edge after the
board reset is released.

.. code-block:: text

   make xcheck-top BUILD=build/you                     # 300 us, about 2 minutes
   make xcheck-top BUILD=build/you XCHECK_END_US=8300  # through the history clear
   make xcheck-top-plant BUILD=build/you               # a flop without reset must be caught

``XCHECK_END_US`` sets the simulated time and ``XCHECK_TIMEOUT`` the wall
time in seconds (3,600 by default). ``XCHECK_DEFINES=-DPG_TB_REG_PORT``
builds the design with the testbench register port, through which the
testbench then writes a seed for every channel. ``XCHECK_ARGS=+expect_frames``
makes a run fail unless a frame reaches the RGMII pins, and
``XCHECK_ARGS=+expect_reads`` unless the history clear finishes and a pixel
is read. The log is ``run.log`` in ``xcheck_top`` of your build folder.
``make xcheck-top-long`` runs to 8,300 us with ``+expect_reads`` and a
two-hour limit, through the history clear into history reads, and
``make release`` runs both.

Stimulus
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin group
     - Driven with
   * - ``osc_clk``, ``reset_n``
     - 25 MHz, reset pin low for the first 2 us
   * - Head links
     - 150 MHz at +40, -25, +10 and -60 ppm, starting 0.40 to 0.85 us after
       time zero. Each head repeats the SHOT words of bin 1,799 of rotation
       0 until 50 us (plus 0.7 us per head number), then sends the ROTATION
       word of rotation 1 and the shots of bins 0 on in firing order, each
       followed by 0 to 3 RETURN words, with three idle cycles after every
       eighth shot
   * - SRAM bus
     - a pipelined NoBL model behind the clock, output and read data
       delays of the board delay table above. Its contents start unknown, read data is driven from
       tCO (4.2 ns) after the edge that follows the command until tDOH
       (1.5 ns) after the next one, and the bus is unknown in between
   * - RGMII receive
     - RXC at 125 MHz and -70 ppm from 1 us, with RXD and RX_CTL low
   * - ``mdio``
     - the board's pull-up

A RETURN word carries its channel's code for the seed that the register
port mode writes, and the range of a flat surface per head, so that with the
seeds written its neighbors vote for it. With the seeds at their reset
value of zero, every channel has the same code, the shots of the neighboring
channels explain every return, and no point is made.

Check rule
~~~~~~~~~~

Each value that an edge of the launching clock puts on a pin is checked a
quarter of that clock's period after the edge, where it has settled. An
output of a DDR cell is checked after both edges.

.. list-table::
   :header-rows: 1

   * - Output
     - Launching clock and edges
     - Must be known
   * - ``sram_ce_n``, ``sram_we_n``
     - ``sram_clk``, rising
     - always
   * - ``sram_dq`` output enables (the 36 enable registers of
       ``pg_sram_io``)
     - ``sram_clk``, rising
     - always, and all 36 alike
   * - ``sram_a``
     - ``sram_clk``, rising
     - while ``sram_ce_n`` is low
   * - ``sram_dq`` as driven by the FPGA
     - ``sram_clk``, rising
     - while the enables drive the pins
   * - ``sram_clk_out``
     - ``sram_clk_fwd``, both
     - always
   * - ``rgmii_tx_ctl``, ``rgmii_txd``
     - ``tx_clk``, both
     - always
   * - ``rgmii_txc``
     - ``tx_clk90``, both
     - always
   * - ``led``, ``eth_rst_n``, ``mdc``, ``mdio`` and the enable of its
       buffer
     - ``core_clk``, rising
     - always
   * - ``tb_reg_ready``, ``tb_reg_rvalid``, ``tb_obs_token_valid``, and
       ``tb_reg_rdata`` while ``tb_reg_rvalid`` is high (register port
       mode only)
     - ``core_clk``, rising
     - always

Two data outputs may be unknown. The address is ignored by a NoBL SRAM in
a cycle whose chip enable is high, and the value behind a released data
pin never reaches the bus. The run counts both cases and prints the counts
but does not fail on them. It also counts the write checks at which the
data pins are unknown while the FPGA drives a known value, which happens
only when the SRAM drives them too, and the run fails if the count is not
zero.

The check starts when the board reset is released, 2 us into the run, when
both PLLs have locked and every clock has run for over a microsecond.
Before that the simulation lacks the state that the device configuration
gives every flop. A reset that is low from time zero gives Verilog no edge,
so a flop takes its reset only at the first edge of its clock, and an I/O
register samples its still unknown input at that same edge. The run prints
the first five such values and their count, and does not judge them. For
the same reason the testbench gives the sequencer's own reset one edge at
1 ps, because its flops would otherwise stay unknown until the first core
clock edge, and the head and tx synchronizers, clocked earlier, would take
the unknown reset as a release.

A run passes only if no checked output was unknown and it saw both PLLs
lock, every domain leave reset, the first history clear write and every
head go live. It fails on the first unknown output and names it with its
value, time and clock. A copy that does not build, a time-out or a run
that ends without its verdict fails too.

Icarus rewrites
~~~~~~~~~~~~~~~

Icarus 13 cannot compile a few constructs of the design and of the cell
models. ``scripts/icarus_copy.py`` copies every source into the build
folder and rewrites them there into equal forms, keeping each file's line
count, and prints every rewrite. The sources are never changed. Every
copied file without a time unit gets 1 ns, on its first line.

.. list-table::
   :header-rows: 1

   * - File and lines
     - Construct
     - Form in the copy
   * - ``pg_bridge``, 504 and 564
     - named assignment pattern of ``lane_token_t`` and ``sched_entry_t``
     - concatenation of size casts in field order
   * - ``pg_bridge``, 473 to 476, 510 and 557
     - bit select of a function result, ``word_channel(w)[4]``
     - ``1'(word_channel(w) >> 4)``
   * - ``pg_bridge``, 118, 119 and 329
     - a select behind a loop-variable index of a two-dimensional packed
       array (``fifo_data[h][97]``)
     - size cast of the whole vector shifted by the bit offset
   * - ``pg_regs``, 107 to 111, 118, 121 and 127
     - the same with a member or a second index (``pending_params[head].w_before``)
     - the same
   * - ``pg_regs``, 170 to 174
     - write to a member behind a variable index
     - a case on the index with one constant-index write each
   * - ``pg_sram_arbiter``, 89
     - member behind a loop-variable index (Icarus accepts this one)
     - shift and size cast
   * - ``pg_head_rx``, 33 and 43
     - two-dimensional packed localparam and the constant function that
       fills it
     - one 704-bit vector, indexed by part selects
   * - ``pg_packer_response``, 139
     - conditional of two enum constants into an enum variable
     - cast of the conditional to the enum
   * - ``pg_udp_tx``, 197
     - ``'{default: '0}`` on an unpacked array
     - a loop over its four entries
   * - ``DELAYG`` model
     - forked delay with an automatic copy of the value
     - delayed nonblocking assignment (the branch is used only with a user
       delay, which no instance sets)
   * - ``EHXPLLL`` model
     - unpacked localparam arrays of divides, phases and enables
     - a conditional on the output index at the use

Before the copy is simulated, ``scripts/icarus_equiv.sh`` proves with yosys
(``equiv_make``, ``equiv_simple`` and ``equiv_induct``) that each rewritten
module of the design equals its source, with the modules below it as black
boxes, and the cell model checks of ``tb/cells_test.sv`` run in Icarus on
the copied cell models. A copy of ``pg_regs`` that read W_BEFORE one bit
too low failed the proof. The proof has two states, so it cannot see the
one difference in unknown values. A rewritten read of an index beyond the
array gives zero, where the source gives an unknown value. Every rewritten read in ``pg_regs`` is guarded by
the address decode, and the loop indexes of ``pg_bridge`` stay in range.
Icarus also ignores ``unique`` on a case, so a case with no matching item is
not reported, and it makes an ``always_comb`` with a constant select
sensitive to the whole vector, which changes no result.

Results
~~~~~~~

The figures below are from ``runs/xcheck_top_a3bc0e9.md``. The default run
and the plant ran at commit a3bc0e9, the two long runs at commit 6d18476,
whose testbench differs only in one printed line and one unused variable. Every run passed, with no
unknown output.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated time
     - Checks
     - Wall time of vvp
   * - ``make xcheck-top``, image
     - 300 us, 36,648 of 1,048,576 clear writes
     - 569,961
     - 118 s
   * - ``XCHECK_END_US=8300``, image, ``+expect_reads``
     - 8.30 ms, clear done at 7,889.5 us, 16,307 reads
     - 15,976,027
     - 3,812 s
   * - ``XCHECK_END_US=8400``, register port, ``+expect_frames``
     - 8.41 ms, first frame at 8,173.4 us
     - 17,433,629
     - 3,496 s

Every domain left reset between 25.113 and 25.140 us and the heads went
live between 50.6 and 52.7 us. ``make xcheck-top-plant`` failed its run at
the first check, 2,002 ns, on ``rgmii_tx_ctl`` (clock ``tx_clk``), as
it must.


What the run leaves out
~~~~~~~~~~~~~~~~~~~~~~~

* Icarus runs the RTL, whose ``if`` and ``case`` take a branch on an
  unknown condition. An unknown select can therefore give a known output
  here where a netlist or the device would not. No four-state run of the
  synthesized netlist was made.
* The image configuration makes no point, so its RGMII pins are checked
  only while idle. Frames are checked only in the register port mode, whose
  design has the testbench port in place of the tied register bus.
* No domain is reset alone, and the board reset is pressed once. The
  receive side stays idle, the command path is not built, and MDC and MDIO
  are constants.
* The head words are framed and carry correct CRCs and firing order, but
  no word errors, clock stops or losses are sent.
* The state before the board reset release is not judged, for the reason
  given above.
* After the clear of a power-up with the heads running, each lane completed
  only 42 to 50 shots in the 522 us that the register port run reaches
  after the clear, with 863 to 971 schedule overruns, and only 2 points
  reached the wire. The testbench's heads send words back to back, a shot
  every 403 ns with 1.5 returns on average, 4.3 times the specification's
  shot rate, so the lanes fell behind their schedule stores and each scan
  read the whole store, which is the fault of DR-36. With its fix the
  register port run of the same length refuses no SHOT, its lanes complete
  634 to 646 shots after the clear and 4,270 points reach the wire, but
  the lanes count an overrun on almost every shot, because that rate is
  outside their sizing (``runs/clear_recovery_1463b72.md``). At the
  specification's rate ``clear_recovery`` shows no refusal and no overrun
  through the clear.

Full-length runs
----------------

The full-length tests play two rotations of 1,800 bins on all four heads at
the full return rate, starting right after the power-up's history clear, so
the second rotation votes with every pixel's own candidates. They judge the
rates as well as the data. They are in neither the CI set nor
``+tests=all``, and you run them as their own set:

.. code-block:: text

   make tb-full

The target writes the five scenes with the scene generator and the model's
rates for each (``pg_rates --lanes``) into ``build/tb/full``, then runs the
tests three at a time after one shared power-up, with ``+timeout_ms=260``
and a wall limit of 6 hours (``TB_FULL_WALL``). The five tests take two
rounds, about two and a half hours. You can run some of them with, for
example, ``TB_FULL_TESTS="full_length_static full_length_noise"``. Every
10 minutes the target prints the last progress line of each test, and at
the end each test's rate table. It fails if a test fails, times out or
cannot start. A scene is some 55 MB in the binary form, so none is
committed. Every scene takes these options
and the ones in the table:

.. code-block:: text

   --bins 1800 --rotations 2 --drift 0:40 --drift 1:-25 --drift 2:10 --drift 3:-60 --binary

.. list-table::
   :header-rows: 1

   * - Test
     - Scene options
     - Content
   * - ``full_length_static``
     - ``--seed 201 --static-layers 4 --static-hit 1``
     - four static surfaces, every return kept
   * - ``full_length_interference``
     - ``--seed 202 --static-layers 2 --static-hit 1 --interference 2``
     - two surfaces, and two returns of every shot carry another head's code
   * - ``full_length_crosstalk``
     - ``--seed 203 --static-layers 2 --static-hit 1 --crosstalk 2``
     - two surfaces, and two returns of every shot carry a neighboring
       channel's code
   * - ``full_length_noise``
     - ``--seed 204 --static-layers 2 --static-hit 1 --noise 2``
     - two surfaces, and two returns of every shot have random intervals
   * - ``full_length_moving``
     - ``--seed 205 --static-layers 4 --static-hit 1 --moving 400``
     - four surfaces and 400 moving targets

A test fails at once on a scene that lacks a head or has other than 1,800
bins. Every check of the scene tests applies: the front end, the lane and
history write comparison with the model, the datagram checks and the
counters.
FLUSH_US stays at its default of 250, where the short tests use 50. Each
test prints its progress at every simulated millisecond of the first five
and every 5 ms after that, with the wall time.

At the end the test prints a table of rates and fails on any bound that is
missed. A rate is the count of its events over the time from the first to
the last of them. The target column repeats the figure of the rates page
beside each measurement. A target is not a bound, because the scene decides,
for example, how many returns are accepted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured at
     - Bound
   * - Returns sent by the heads
     - RETURN words of the scene
     - at least 9.216 M/s less 100 ppm, the largest head offset of the
       testbench
   * - Returns accepted by the receivers
     - RETURN tokens at the observation port
     - every RETURN word of the scene
   * - Shots at the gate
     - SHOT tokens at the observation port
     - every SHOT word of the scene
   * - Points on the wire
     - points in the datagrams
     - the model's points for the observed tokens, at most two a shot
   * - Points over the two-point limit
     - lane counter 9
     - none, reported only
   * - SRAM history accesses
     - reads and writes at the SRAM model, from the first after the scene
       starts to the last
     - 4 reads and 4 writes a visit (lane counters 0 and 13), at most
       93 M/s
   * - SRAM busy fraction
     - accesses per SRAM clock cycle over the same time
     - at most 70%
   * - Point datagrams
     - datagrams on the wire
     - no more datagrams under 122 points than the timer flushed
       (DATAGRAMS_FLUSHED)
   * - RGMII wire rate
     - bytes of every frame with preamble, FCS and gap
     - under 1 Gb/s
   * - Point latency
     - from the end of the RETURN word at the pins to the end of the frame
       that carries its point
     - under 1 ms, and every point traced to its RETURN word
   * - Drops and losses
     - lane counters 10 to 13, head counters 1 to 4, refused SHOTs, excused
       words and points, cut frames, head losses
     - none, apart from the one loss of each head after its last word
   * - Latency of points in full datagrams
     - as the point latency, for datagrams of 122 points only
     - none, reported only

To trace the latency, the front-end check keeps the end time of every
RETURN word of the last 4 ms under its token's stamp. A stamp names one
token, because the distributor takes one word a core cycle. The
``+latency_bound_us=N`` option lowers the latency bound of the table, which
is how the table was seen to fail (see the run record).

Results
~~~~~~~

The static, interference and moving tests passed at commit 8937669
(``runs/full_length_8937669.md``), and the crosstalk and noise tests at
commit 7eb6dc1 (``runs/full_length_7eb6dc1.md``). Three in parallel on the
shared build machine, a simulated millisecond at the full rate took about
21.5 s of wall time, and each test 68 to 73 minutes after a power-up of
about 66 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured in the three tests
   * - Returns accepted by the receivers
     - 9.216 M/s
     - 9.2155 M/s, every RETURN of the scene
   * - Points on the wire
     - 4.608 M/s at most
     - 4.6023 to 4.6028 M/s, equal to the model's on the observed tokens
   * - SRAM history accesses
     - 18.4 M/s
     - 18.431 M/s, 13.82% of the SRAM cycles
   * - Point datagrams
     - 37,770/s
     - 37,721 to 37,726/s
   * - RGMII wire rate
     - 465 Mb/s
     - 464.1 Mb/s
   * - Longest latency, pins to last byte
     - under 1 ms
     - 255.9 to 264.2 us, set by the last datagram, which the timer flushes
   * - Longest latency, points of full datagrams (7eb6dc1 only)
     - reported
     - 43.6 and 43.9 us
   * - Drops and errors
     - none
     - none


What is not covered
-------------------

* The command path is not built, so no command, response or ARP datagram is
  sent or checked, DR-10 (a command flood) has no test, and the rx reset has
  no access in its first cycle because the receive port is idle. For DR-9
  the commits go through the register port, so the busy status that the
  command decoder reports for a commit while armed and the rotation in the
  response are not seen. ``dr9_live_commit`` checks the register side of
  both. CMD_PORT is only read back.
* The registers page does not say when bit 1 of COMMIT_STATUS clears after
  a commit of a lost head. The design keeps it set while a later commit of
  the live head is armed and clears it at the ROTATION token, so the tests
  check only bit 0 while armed and both bits after the commit took effect.
* The network registers are changed only before the scene plays, with no
  datagram in flight. The page gives no rule for a change during a frame.
* A committing ROTATION that waited for a full lane with words of its head
  queued behind it is not run. ``commit_pair`` covers the wait for another
  head's seed copy.
* The lone FRAME samples of ``word_errors`` are a bin apart, over 32 words,
  so whether the receiver counts one in the loss window of the last 32
  words is not seen. The head receiver page does not say.
* A SHOT that the distributor refuses for a full lane queue is shown on the
  observation port with bit 128 set and passed to the model, but its RETURN
  tokens are not shown, so the front-end check cannot see whether the
  distributor dropped exactly those. ``dr3_clock_stop`` checks that no
  refusal happens while the heads run normally.
* The protocol tests other than ``pm_sram_reset`` run head 1 alone, so they
  do not show that the other heads are unaffected by the case.
* For a lane whose read data had arrived when the SRAM reset fell, the
  protocol models page expects the shot to be dropped and counted in
  counter 11. The lane page processes such a visit and discards its write,
  which the lanes do, and ``pm_sram_reset`` checks the lane page's rule: the
  model is told of the discarded writes and the points of those visits are
  compared. The two pages disagree on this case.
* ``stall_recovery`` compares no lane with the model, because the shots
  whose windows left the store while the lanes were held lose interferers
  that the model keeps. It checks the wire, the 1 ms latency and the
  queues only.
* In ``pm_dr27_reset_window`` only the last of the 24 command times is
  watched to the end of its clear and compared with the model. The others
  are watched until 200 cycles after the SRAM reset is released, so the
  reopening of the ports is seen at one command time only. The core edges
  reach only three positions in the SRAM period, so the 24 command times
  cover each of them eight times and no other phase can be reached.
* After the clear, ``pm_dr27_reset_window`` and ``pm_dr26_double_reset``
  play two rotations of head 1 only, so the other heads' points after an
  SRAM reset are not compared. Neither test makes an access in the first
  cycle after the ports reopen.
* ``pm_dr26_double_reset`` puts its second reset at four points. A second
  reset in the last cycles of the sequencer's hold, and a third reset, were
  not run.
* An SRAM reset that asserts while a write is in the SRAM pipeline leaves
  that write to take its data from the released bus.
  ``pm_dr26_double_reset`` exercises it at three points, where every reset
  during the clear does it, and the unit four-state run
  (``make sram-xcheck``) resets at every cycle of a write and of both
  turnarounds. A single SRAM reset in mid-traffic of the top-level
  testbench can do the same when a lane write is two edges from its data
  phase, but no run has been shown to hit that case.
* GCC 12 destroys a lambda that is a temporary of a ``co_await`` expression
  twice, so a ``std::shared_ptr`` captured by value in a wait loses a
  reference at every wait and its object can be freed while a per-cycle
  hook still uses it. This was seen in a first version of
  ``pm_dr26_double_reset``, whose log then printed a freed label, and in a
  small program built with ``-fsanitize=address``. Every wait now captures
  a plain pointer. Built with ``-fsanitize=address``, ``pm_stale_halo`` of
  commit 293b6ff reads freed state at its third wait, so the protocol tests'
  runs before that change read freed state and passed by chance. With the testbench
  of commit ff443a6 on the design of commit 293b6ff the same build ran ``pm_stale_halo`` (pass),
  ``pm_dr27_reset_window`` (its listed failure) and ``pm_dr26_double_reset``
  with ``+excuse_undriven_writes`` (pass) with no sanitizer error.
  The other protocol tests were not run with it.
* In ``dr1_reset_sram`` every point of a shot stamped from 200 us before the
  reset to 12 ms after it is excused and the history write comparison is
  off, and in ``dr1_reset_core`` the comparison is off too. In
  ``dr1_reset_tx`` the points of the last millisecond before the reset are
  excused and the datagram sequence may restart once.
* The head counters are printed at the end of a test, not compared with a
  model, and a stale bit is only checked against the losses of the last
  millisecond.
* The SRAM busy fraction under saturation is not measured here. At the
  specified rates the history takes about 14% of the SRAM cycles, so no
  scene saturates it, and the stall of ``dr4_window_stall`` is forced.
* Verilator has two states, so unknown values are not seen here (the
  four-state run above covers the outputs after reset).
* The full-length set runs five of the six scenes that the model runs at
  full length, leaving out the three-rotation static scene. No full-length
  scene carries link errors, outages, resets or parameter commits, and one
  SRAM seed was run.
* In the crosstalk scene the model behind the ideal front end
  (``pg_rates``) gives three points more than the design, which matches
  the model fed with its own observed tokens. ``pg_stream_diff`` traces all
  three to one pair of SHOTs of heads 0 and 1 that reached the pins 100.4
  core cycles apart, against windows of 100 cycles, and whose codes lie
  within the code tolerance of each other. The ideal front end stamps them
  101 cycles apart and the bridge 100, so the design explains three returns
  by the other head that the ideal model accepts (DR-35,
  ``runs/full_length_crosstalk_cf9310e.md``).
* The arbiter's rule of at least 80% bus use while requests wait is not
  measured at full length. The bus is about 14% busy there, and the SRAM
  page's saturation test covers the rule.
* Only ``reset_values`` and ``cmd_clean`` run on the synthesized netlist,
  and the netlist run leaves out the checks listed under Netlist smoke
  test. Link errors, outages, domain resets, stalls, a commit to a running
  head, refused commands and MDIO are not run on it.


Netlist smoke test
------------------

``make netlist-smoke`` runs two tests of this testbench on the synthesized
netlist of the image with the command path, ``reset_values`` and
``cmd_clean``. It takes the JSON netlist that ``make synth`` writes in your
build folder (the script of CI and release, ``synth_ecp5 -nowidelut``), writes it
as Verilog with ``write_verilog -noattr`` to ``netlist/pg_top.v`` there, and
verilates it with the testbench compiled with ``PG_TB_NETLIST``. The heads
drive the LVDS pins, the SRAM model sits on the SRAM pins behind the board
delays, and the PHY model checks every frame on the RGMII pins, as in the
RTL runs. The netlist is never committed.

.. list-table:: Cell models of the netlist run
   :header-rows: 1

   * - Cells
     - Model
   * - ``LUT4``, ``CCU2C``, ``TRELLIS_FF``, ``TRELLIS_DPR16X4``
     - yosys's own ``ecp5/cells_sim.v``, read in place from
       ``yosys-config --datdir``
   * - ``EHXPLLL``, ``CLKDIVF``, ``ECLKSYNCB``, ``DELAYG``, ``IDDRX1F``,
       ``IDDRX2F``, ``ODDRX1F``
     - ``tb/sim_cells``, because yosys leaves them as black boxes
   * - ``DP16KD``
     - ``tb/sim_cells/DP16KD.v``
   * - ``TRELLIS_IO``
     - ``tb/sim_cells/TRELLIS_IO.v``

Yosys's file declares ``DP16KD`` with its ports and parameters but gives it
no behavior, so every block RAM would read zero. The project's model covers
the three modes that the synthesized netlist uses. It stops the simulation
on any other width pair, on output registers, inverted clocks, nonzero
initial contents or write-through at 18 bits.

.. list-table:: Block RAM modes of the image with the command path
   :header-rows: 1

   * - Widths A and B
     - Cells
     - Word address
     - Byte enables of a write
     - Use
   * - 36 and 36
     - 78
     - ``AD[13:5]``
     - ``ADA[3:0]``, byte k on ``ADA[k]``
     - written on port A, read on port B, the low half on ``DIA``/``DOA``
   * - 18 and 18
     - 2
     - ``AD[13:4]``, ``AD[3:2]`` unused
     - ``AD[1:0]``, byte k on ``AD[k]``
     - both ports, read before write (the response buffer)
   * - 9 and 9
     - 8
     - ``AD[13:3]``
     - none
     - both ports, read before write (the point buffer)

Byte 0 of a word is ``DI[8:0]`` in every mode. The Lattice memory
documentation of ECP5 was not found in the reference search, so the
mapping is the one that yosys's ECP5 memory mapping expects, and
``make tb-cells-mapped`` shows it. That target maps the four memories of
``tests/cases/ram_modes.sv`` (512 x 36 and 1,024 x 18 with a write enable
per byte, 1,024 x 32 as the response buffer and 2,048 x 32 as the point
buffer, on two clocks) with ``synth_ecp5 -nowidelut``, and runs the mapped
netlist against its source through this model, with random writes and reads
on 28 words whose addresses move every address bit. The x36 byte order is
tested there, although the image drives all four enables of its x36 cells
from one signal. ``make tb-cells`` checks each mode on the model alone,
read before write on port A at 18 bits included, which the mapped memories
do not use. Each check failed on copies of the model with a bad mapping:

.. list-table::
   :header-rows: 1

   * - Bad mapping in a copy of the model
     - ``make tb-cells``
     - ``make tb-cells-mapped``
   * - x18 byte enables swapped
     - caught
     - caught
   * - x18 word address from ``AD[12:3]``
     - caught
     - caught
   * - x18 bytes of a read swapped
     - caught
     - caught
   * - x18 port A without read before write
     - caught
     - not caught, port A is not read there
   * - x36 byte enables in reverse order
     - not run
     - caught

Yosys's ``TRELLIS_IO`` tests its ``T``
input against z, which Verilator refuses (tristate in top-level IO). Both
project models are therefore listed ahead of yosys's file, and Verilator
ignores the later declarations with a ``MODDUP`` warning. The build fails if
any other module has two models, and a cell without a model fails it too.

Registers of the image
~~~~~~~~~~~~~~~~~~~~~~

``pg_top`` has no debug register port and no observation port unless
``PG_TB_REG_PORT`` is defined, so in the image the registers are reached
by command only. An image built with ``PG_IMAGE_COMMANDS_OFF`` also holds
the receive path idle, and every register keeps its reset value for good.
``reset_values`` runs at reset values and ``cmd_clean`` by command, and
``make netlist-smoke`` stops before its build when ``SYNTH_DEFINES`` holds
``PG_IMAGE_COMMANDS_OFF``, because ``cmd_clean`` cannot run on such an
image. The default image holds the command path, so ``make netlist-smoke``
runs on the netlist of the release routes.

.. list-table:: Registers that ``clean`` writes
   :header-rows: 1

   * - Register
     - Image (reset value)
     - ``clean``
   * - BINS
     - 1,800
     - 8
   * - Loss limit
     - 1
     - 1
   * - Flush time
     - 250 us
     - 50 us
   * - W_before, W_after, code tolerance, range tolerance, threshold
     - 100, 100, 4, 8, 2
     - 100, 100, 4, 8, 2
   * - Seeds
     - all zero (cleared after reset)
     - 32-bit values from the scene, committed per head

``clean`` cannot run at reset values. Its heads wrap their rotation after 8
bins, which a receiver set to 1,800 bins takes as sequence errors, so the
heads are flagged lost at the start of their second rotation. Its returns carry the codes
of the scene's seeds, which match none of the zero seeds, so every return
fails the code match. Recoding the returns for seed zero does not help
either: with every seed zero, channels c and c + 1 of a head have the same
code at every shot, so the SHOT of a neighbor explains every return, and no
point would leave. Every test of the CI set writes registers in the same
way.

``reset_values`` is the nearest test that works at reset values. Its scene
is built by the test itself and starts at 8 ms of simulated time in every run, so that the RTL and netlist runs send the same
words at the same times although they see the end of the clear at different
polls. It holds the ROTATION word and bins 0 to 3 of rotation 0 on four
heads at +40, -25, +10 and -60 ppm, each SHOT of an even channel carrying
three RETURN words at ranges R, R + 16 and R + 8 with the code of seed zero. Odd channels do not fire, so no neighbor's
shot explains a return, and the heads start 60 us apart, more than a bin,
so no two heads fire the same shot number inside a window. From bin 1 on,
the last two returns of each shot agree with both candidates of the
pixel's own predecessor and reach the threshold of 2. Against ``clean`` it
leaves out the following:

* a rotation wrap, the previous rotation's own candidates and the tag
  cleaning, because only rotation 0 runs
* the code hash on nonzero seeds, and any return rejected by a neighbor or
  by another head, because the scene avoids them
* the commit of a parameter set and every register read and write
* the odd channels and the halo pixel of channel 15

``cmd_clean`` brings in the commands. It plays ``short_clean`` as ``clean``
does. BINS, the loss limit, the flush time and every head's parameter set
and seeds are written by WRITE commands, each head is committed by a write
of its COMMIT register while it is lost, and at the end the head counters
are read, the lane counters compared with the model and the packer's
datagram and point counters compared with the wire, all by command. The
netlist shows no reset, so the test does not wait for the rx release as the
other command tests do. It sends its first command, a PING, at 10.6 ms of
simulated time, 114 us after the rx release of the RTL run (10.486 ms), and
starts its scene at 11 ms. The RTL and netlist runs therefore send the same
frames and words at the same times, and the RTL run fails if the rx domain
is still in reset at the first command. A commit to a running head (DR-9)
is left out, because its checks need the core cycle in which the register
block took the COMMIT write, which only the RTL shows.

Model input
~~~~~~~~~~~

The model starts at the distributor, and the netlist has no observation
port. ``make netlist-smoke`` therefore first runs each test on the RTL
build of the testbench with ``+record_tokens=FILE``, which writes every token
of the observation port with its core cycle and time, and it stops if such a
run fails. The netlist run plays the recording back with
``+replay_tokens=FILE``. Each token goes to the front-end check and the
model at the core edge where the RTL showed it, and the run fails if a token
does not fall on a core edge of the same number and time, or if a token is
left over at the end. The model's points and history writes are then
compared with what the netlist put on the RGMII and SRAM pins. A front end
of the netlist that differs from the RTL shows as points or pixel writes
that do not match, because every point carries its arrival stamp and every
visit writes its pixel.

The netlist has no probe on the data pins either. In the netlist run the
SRAM model drives its read data onto the pins with weak strength, so the
FPGA's own drive wins wherever it drives and the pins show its word. The
FPGA is taken to drive a pin that is not z while the model releases it, and
every pin once its word differs from the model's while the model drives.
The FPGA therefore reads its own word rather than a conflict during an
overlap, which the RTL runs do not allow at all.

In the netlist run the bench takes its core edges from its own copy of the
core PLL model (``bench_pll`` in ``tb_top``, with the parameters of
``pll_a``), because the netlist has no core clock to probe. The RTL runs
compare the rising edges of the copy with those of the design's
``core_clk`` at every falling edge of the copy and fail on a difference.

Checks in the netlist run
~~~~~~~~~~~~~~~~~~~~~~~~~

These checks stay on, because they are judged at the pins:

* the SRAM model's timing checks (setup, hold, a write from an undriven
  bus, a read of a pixel with a write still pending), the history clear of
  at least 1,048,576 words, all zero, with no read before it, and the
  comparison of each lane's pixel writes with the model
* every frame on the RGMII pins (preamble, SFD, FCS, gap, addresses, IPv4
  and UDP headers and checksums, datagram sequence, count and header)
* every point against the model, lane by lane in order, and its 1 ms
  latency from the stamp of its return
* in ``cmd_clean``, every response against its command (sequence, opcode,
  address, length, status, data and addresses), the head counters read,
  the lane counters against the model and the packer's datagram and point
  counters against the wire, all by command
* the PLL lock LEDs and the clear done LED at power-up

These checks are off, or judge less than in an RTL run:

.. list-table::
   :header-rows: 1

   * - Check
     - In the netlist run
     - Reason
   * - Front end against the stimulus (every word once, in order, stamps,
       loss and rejoin rules)
     - runs on the recorded RTL tokens, so it judges the RTL, not the
       netlist
     - no observation port in the image
   * - Stale mask of each datagram, heads lost 20 us after their last word
     - judged against the losses in the recorded tokens
     - no observation port in the image
   * - Lane counters against the model, the packer's datagram and point
       counters against the wire, the head counters
     - in ``cmd_clean`` only, by command
     - no register port in the image
   * - The ID register and the HEAD_STATUS poll of the power-up
     - off
     - the power-up runs before the PHY leaves its reset
   * - The rx release before the first command, the core cycle in which a
       command's write was taken
     - off, the first command goes at a fixed time
     - the resets and the register block are not seen at the pins
   * - FPGA and SRAM driving the data pins together for more than 2 ns
     - sees the FPGA's drive during the model's only from the first edge at
       which the two words differ in some bit
     - the drive is read at the pins, where the SRAM model drives weakly, so
       the FPGA's word wins but its enable is not seen
   * - FPGA driving only some data pins
     - only while the SRAM model releases the bus
     - as above
   * - SRAM access while the SRAM domain is in reset
     - off
     - the domain resets are not seen at the pins
   * - Stalls, closed lane ports, lane and history samples, SRAM edge
       timing, write shadow counts
     - off, and no test of the netlist run uses them
     - they read or force signals inside the design
   * - Core out of reset at power-up, each history port ready
     - replaced by the PLL LEDs and the clear done LED (all ports ready)
     - the resets and single ports are not seen at the pins

``make netlist-smoke-plant`` runs the netlist with the fifth and sixth points
of lane 0 swapped as they come off the wire, as ``make tb-dr8`` does on the
RTL, and passes only when the run fails on the lane 0 comparison.

Running the netlist
~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   make netlist-smoke SYNTH_DEFINES=          # synthesis, RTL recordings, netlist runs
   make netlist-smoke-plant SYNTH_DEFINES=    # the swapped points must be caught
   make netlist-smoke SYNTH_DEFINES= NETLIST_TESTS=cmd_clean NETLIST_WALL_LIMIT=8h

The target synthesizes the image when its inputs changed, builds the
netlist with the testbench once, records every test of ``NETLIST_TESTS``
on the RTL, and then runs the tests on the netlist, ``NETLIST_RUNS`` (2) at
a time. Each run prints the power-up, the clear every 65,536 words with its
wall time, and the scene every 50 us of simulated time, each line after the
name of its test, and ends with ``netlist-smoke: NAME PASS`` or ``FAIL``.
The target ends with ``netlist-smoke: PASS`` only when every test passed. A
failed build, a missing model, a missing recording, a time-out in simulated
time (60 ms) or in wall time (``NETLIST_WALL_LIMIT``, 5 h per test), a crash
or a log without a verdict fails. The logs are ``netlist/build.log``,
``netlist/rtl_NAME.log``, ``netlist/run_NAME.log`` and
``netlist/plant_run.log`` in your build folder, and the recordings are
``netlist/tokens_NAME.txt``. ``make netlist-smoke-plant`` runs
``NETLIST_PLANT_TEST`` (``reset_values``).

Netlist results
~~~~~~~~~~~~~~~

The figures below come from ``make netlist-smoke SYNTH_DEFINES=`` at commit
a813d20, on the image with the command path, on the shared build machine,
recorded in ``runs/netlist_smoke_a813d20.md``. The earlier image without
the command path passed ``reset_values`` at commit 534dc1e
(``runs/netlist_smoke_534dc1e.md``), where the first netlist run had failed
at the first read-to-write turnaround of the SRAM bus because the
testbench read the FPGA's drive only while the SRAM model released the pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Netlist
     - 85,266 cells (39,557 LUT4, 36,102 TRELLIS_FF, 8,405 CCU2C,
       1,025 TRELLIS_DPR16X4, 88 DP16KD), 81.9 MB of Verilog
   * - Verilator build
     - 2,039 s, 4.6 GB peak
   * - ``reset_values``
     - pass: 384 points and 504 pixel writes matched the model, 4 frames,
       longest point latency 254.47 us, 295.7 s of wall time
   * - ``cmd_clean``
     - pass: 1,462 points and 2,048 pixel writes matched the model, the
       lane and packer counters equal to the model and the wire, 183 frames,
       17 datagrams, longest point latency 63.64 us, 413.9 s of wall time
   * - History clear on the netlist
     - 246 s of wall time for 7.864 ms of simulated time, against 27 s on
       the RTL

``make netlist-smoke-plant`` caught the swapped points of lane 0 on this
netlist, and ``cmd_clean`` caught a planted wrong register write
(``+plant=write_data``) on it.
