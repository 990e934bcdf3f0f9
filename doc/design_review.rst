Design review
=============

Every fault that the review of the plan showed with a concrete case is one
row below, with its severity, the fix now in the design or the reason for
none, and the test or run that exercises it. Severity S is serious, M
moderate and m minor. Rows DR-1 to DR-15 come from the review of the plan,
DR-16 to DR-20 from a second reading of it, DR-21 to DR-27 from the
protocol models, DR-28 and DR-29 from the top-level testbench, DR-30 from
the SRAM timing budget and the four-state run, DR-31 and DR-32 from a
reading of the SRAM reset and of the testbench, DR-33 from the release
routes, DR-34 from a unit test, and DR-35 and DR-36 from the full-length
and four-state runs, DR-37 and DR-38 from the routes of the image with
the command path, DR-39 and DR-40 from the routes of the whole image, and
DR-41 to DR-45 from a review of the changes that cut the image's area,
DR-46 from a failing trace test, DR-47 to DR-52 from a reading of the
counter reads and of the command decoder, DR-53 from a reading of
trace capture's RTL, DR-54 from the top-level tests of a counter read
asked again, DR-55 and DR-56 from a case worked through the lane with a
long history port stall, DR-57 and DR-58 from a reading of the
register fields that cross into other clock domains, and DR-59 from a
longer stall of the same kind.
Where the last column says "no test yet", the row is still open for
verification. Whether a named test passes is recorded on the verification
page and in the run records, not here.

.. list-table::
   :header-rows: 1
   :widths: 6 4 32 32 26

   * - ID
     - Sev
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - S
     - A reset of one domain clears only its own side of a crossing. An SRAM
       reset with the lane queue pointers at 20 replays 20 old requests and
       misaligns every later read, a head reset repeats stale words, a core
       reset sees the rx toggle still set and runs the reset command again,
       and a tx reset sends the last datagram twice.
     - The reset is passed by handshake to the far side of every crossing it
       touches, both sides clear together, and both ports stay not-ready
       until both have left reset. A lane drops a shot whose read was lost.
       The response to a reset command is handed to tx before the reset
       asserts.
     - testbench ``dr1_reset_core``, ``dr1_reset_tx``, ``dr1_reset_rx``,
       ``dr1_reset_head1`` (CI), ``dr1_reset_sram``, ``pm_sram_reset`` and
       the other head resets (outside CI). ``make model``:
       ``history_crossing``, and its planted copy without the core-side
       clear
   * - DR-2
     - S
     - Head 1 is lost at bin 900 of rotation R and rejoins at R + 1. Lane 2
       at (15, 0) waits for (16, 1799) of R and lane 3 at (16, 0) waits for
       (15, 1799) of R, neither of which was processed, so both wait for
       ever. The first bin after power-up and a SHOT dropped at channel 15
       or 16 hang the same way.
     - Progress is a position (epoch, rotation, bin, channel) compared at
       or past. A wait for a position before the epoch began is released,
       and a missing predecessor is an absent neighbor.
     - ``make model``: ``lane_pipeline``, and its planted copy without the
       release. Testbench ``outage``, ``dr2_boundary``, ``pm_first_bin``
   * - DR-3
     - S
     - Head 0's clock stops and lanes 0 and 1 stop. The other heads' SHOT
       broadcasts fill their queues in under 0.3 ms, the distributor
       blocks, and the 512-word FIFOs of heads 1 to 3 overflow about 180 us
       later.
     - Schedule stores are written from the broadcast without
       back-pressure, a lost head's lanes drain their tokens, the
       distributor never waits for one lane, and a full lane queue drops a
       shot with a count.
     - testbench ``dr3_clock_stop``
   * - DR-4
     - S
     - The front stage decides on what a count-limited store holds when the
       clock passes T + W_after. A shot stamped T + 499 still in the
       pipeline, a backlog that evicts entries inside the window, or a store
       fed behind the held SHOT each gives the RTL another interferer set
       than the model.
     - The store keeps shots by stamp and is sized for the largest windows
       and the front stage's latency. A SHOT is released on the
       distributor's delivered-stamp watermark.
     - testbench ``windows``, ``dr4_window_stall``
   * - DR-5
     - S
     - An update touches only the matched or replaced candidate, so a
       candidate last hit at rotation r reads as the previous rotation
       again at r + 17 with a 4-bit tag and votes. At power-up the SRAM
       holds tags that the model cannot know.
     - Every visit invalidates candidates tagged neither current nor
       previous. The wrapper clears every SRAM word (7.9 ms) after power-up
       and after an SRAM reset. A rejoin rebuilds the pixels for one
       rotation.
     - testbench ``dr5_vanish`` (outside CI). ``make model-test``: tag
       invalidation after 17 rotations
   * - DR-6
     - S
     - After a mid-rotation loss and rejoin, the bin b - 1 slot of the line
       buffer still holds bin 899 of the earlier rotation, and after a
       dropped SHOT it holds b - 3. Both count as neighbors, so points
       differ from the model.
     - Line buffer entries carry their position, and a neighbor counts only
       when its last visit was exactly the predecessor in the same epoch.
     - testbench ``dr6_dropped_shots``, ``dr2_boundary``. ``make model``:
       ``lane_pipeline``
   * - DR-7
     - S
     - The heads send 300 Mb/s per pair through X1 DDR inputs, which the
       ECP5 data sheet rates to 250 Mb/s, so no budget from data sheet
       figures can close.
     - X2 gearing: each head's PCLK pin drives its own ECLKSYNCB, IDDRX2F
       and CLKDIVF, and the head logic runs at 75 MHz.
     - head input budget on the I/O timing page, ``make pack``
   * - DR-8
     - S
     - Points of different lanes reach the packer in an order set by SRAM
       arbitration and halo waits, which the model cannot see, so a
       byte-exact datagram comparison cannot pass.
     - The order across lanes is free and stated so. The testbench compares
       each lane's points in order and checks every datagram against its
       own contents.
     - ``make tb-dr8`` (a planted swap of two points of lane 0)
   * - DR-9
     - M
     - A host write of the vote threshold in mid-rotation reaches lanes that
       trail the distributor by different amounts, so it applies at no
       defined token.
     - Parameters and seeds are shadowed and take effect at the head's next
       ROTATION token, which the response reports.
     - ``make unit-bridge`` (commits of live and lost heads). ``make
       model-test``: parameters switch at the ROTATION token. Testbench
       ``dr9_live_commit`` (CI), and ``lost_rotation_commit`` (CI) for a
       commit that a repaired ROTATION applies (DR-29)
   * - DR-10
     - M
     - Two commands 1 us apart, or a flood of trace reads, overrun a single
       rx buffer, so a command gets no response or is overwritten.
     - A command ring with a gray-coded count, a response queue, an
       outstanding-command window and a counted drop beyond it.
     - testbench ``cmd_flood`` (CI): 32 commands back to back, 364-word
       READs and seed WRITEs in turn, while points flow at the full rate.
       At least one must be dropped and four answered, a response that
       matches no waiting command fails, and each seed must have changed
       exactly when its WRITE was answered. ``make unit-rx``:
       ``tb_cmd_ring`` checks the four-slot window. A flood of TRACE_READ
       commands has no test yet
   * - DR-11
     - M
     - ``IO_TYPE=LVDS25`` passes nextpnr but ecppack cannot pack it.
     - ``IO_TYPE=LVDS`` with ``DIFFRESISTOR=100`` in the 2.5 V banks.
     - ``make pack``
   * - DR-12
     - M
     - A pair that corrupts 10% of words is never flagged, because eight bad
       words in a row are rare. An open data pair passes CRC-8 once in 256
       words and starts false rejoins.
     - A bad-word count over the last 32 words, a sequence check on every
       SHOT word, and a rejoin only at a ROTATION word followed by bin 0's
       shots in order.
     - testbench ``dr12_errors10``, ``dr12_errors33``, ``dr12_stuck``
   * - DR-13
     - M
     - SRAM-domain trace events and the ARP reply from rx to tx cross clock
       domains without a listed crossing.
     - An SRAM event FIFO to trace capture, and ARP replies through the
       core response path.
     - crossing list on the crossings page, checked on a routed image by
       ``scripts/crossing_check.py``
   * - DR-14
     - m
     - A dead head's schedule entries return into the window when the
       32-bit stamp wraps after 85.9 s.
     - Entries are no longer cleared at a loss (DR-16). The store age rule
       empties every store when the broadcast stamp jumps by more than
       8,192 cycles, so no entry lives until the wrap.
     - ``make model-test``: an entry 2^24 cycles older is flushed, and a
       window across the 32-bit stamp wrap. ``make unit-bridge`` (the flush
       rule)
   * - DR-15
     - m
     - A 4 us no-good-word timer flags a healthy head that drops two SHOT
       words in a row.
     - The timer is 6 us, beside the windowed rule, still within 10 us.
     - ``make unit-bridge`` (loss rules), testbench ``dr12_errors10``
   * - DR-16
     - S
     - Clearing a lost head's schedule entries lets its interference
       through on other heads. Head 0 fires at 0 us and its clock stops.
       Head 2 fires at 0.5 us and sees head 0's pulse. Head 0 is flagged
       at about 1 us and its entries are cleared, so head 2's SHOT,
       released at 1.5 us, misses head 0's entry, and the result depends
       on when the flag comes.
     - Entries stay when a head is lost and leave the store only by the
       store age rule.
     - ``make model-test``: an entry of a lost head still explains a return
   * - DR-17
     - M
     - A parameter commit for a stopped or unplugged head has no ROTATION
       to wait for, so its command is never answered or reports a wrong
       rotation.
     - A commit of a lost head applies at once and answers with status
       0x01, applies from the head's rejoin.
     - ``make unit-bridge`` (commits of lost heads). Testbench
       ``cmd_commit`` (CI): a COMMIT of an unplugged head must be answered
       with status 0x01, and one of a head that goes silent while armed
       with status 0x01 within the loss bound and 20 us
   * - DR-18
     - S
     - After a seed change, the lanes of other heads cannot switch at the
       right shot, because they do not see head 0's ROTATION token.
     - The distributor computes each SHOT's code once, with the seed in
       force for its head at that token, and carries the intervals in the
       token and the schedule entry.
     - ``make model-test``: the seed switching at the ROTATION token. No
       top-level test yet
   * - DR-19
     - S
     - A SHOT missed in the rejoin rotation leaves its pixel unvisited, so
       history from before the loss votes again 16 rotations later, when
       the 4-bit tag comes round.
     - When the firing order shows a missing SHOT, the lane visits that
       pixel with no returns, so it is still cleaned and rewritten.
     - testbench ``dr6_dropped_shots``. ``make model-test``: filled visits
   * - DR-20
     - S
     - Points queued while the SRAM is cleared leave about 7.9 ms after
       their arrival, against the specification's 1 ms.
     - While the history port is not ready after a reset, the back stage
       drains and drops queued shots with a counted error and resumes with
       new shots.
     - testbench ``dr1_reset_sram`` (outside CI)
   * - DR-21
     - S
     - After a rejoin, lane 2h releases its wait at (15, 0) at once while
       lane 2h + 1 is still on the previous epoch. The new halo pixel
       pushes (15, b - 1) of the old epoch out of lane 2h + 1's two halo
       entries before lane 2h + 1 votes (16, b), which loses a neighbor
       that the model counts.
     - A wait for a position before the epoch began is released once the
       other lane reports the same epoch or a later one.
     - ``make model-plant``: ``lane_pipeline`` without the rule.
       ``make unit-lane`` run 17 (a rejoin with a slow lane). Testbench
       ``pm_slow_rejoin``
   * - DR-22
     - M
     - A head that restarts its rotation count at each rejoin repeats
       positions across epochs. A halo pixel of the old epoch that arrives
       after the rejoin counts as the neighbor of the new epoch's shot when
       the new pixel was dropped.
     - A halo entry keeps the epoch reported with it and counts only in
       that epoch, as the lane design does.
     - ``make model-plant``: ``lane_pipeline`` without the epoch tag.
       Testbench ``pm_stale_halo``
   * - DR-23
     - S
     - A SHOT is admitted with 6 free entries and takes 5, so it can leave
       1. A restarted receiver gives a LOST token followed at once by the
       rejoin, which needs 2, and the bridge drops the rejoin for that
       lane, which then takes SHOTs of a head it sees as lost.
     - A ROTATION or LOST token is sent only when both lanes of its head
       have a free entry, and waits otherwise, holding back only its head.
     - ``make model-plant``: ``lane_pipeline`` with the old drop rule.
       ``make unit-bridge`` (held ROTATION, held LOST, rejoin behind a LOST
       that took the last entry). Testbench ``pm_control_full`` and
       ``pm_control_held`` (see DR-28)
   * - DR-24
     - S
     - SHOTs (16, b - 1) to (31, b - 1) are lost, (15, b) arrives and the
       head stays lost. If only a rejoin ended an epoch, lane 2h would wait
       at (15, b) for ever and its points would never leave.
     - A LOST token completes the lane's epoch, which releases every wait
       of the other lane in it.
     - ``make model-plant``: ``lane_pipeline`` with two SHOTs lost and the
       rule removed. Testbench ``pm_lost_halo_wait``
   * - DR-25
     - S
     - A lane fills (16, b + 1) without waiting and pushes (16, b - 1) out
       of lane 2h's halo entries while lane 2h is still on (15, b).
     - A filled visit of channel 15 or 16 waits like a shot.
     - ``make model-plant``: ``lane_pipeline`` without the wait. Testbench
       ``pm_filled_halo``
   * - DR-26
     - m
     - A second SRAM reset during the reset handshake, if it sends a second
       reset message to the core side, is answered twice, and the second
       answer reaches an SRAM side that is already running.
     - A reset during a handshake restarts the SRAM side without a new
       message.
     - ``make model``: ``history_crossing`` with two resets. Testbench
       ``pm_dr26_double_reset`` (outside CI), a second SRAM reset at four
       points of the first one's handshake
   * - DR-27
     - m
     - The core side can accept a request between an SRAM reset and the
       arrival of the reset message. The request is discarded and the lane
       drops its shot, but the specification says no port accepts a
       transfer while the logic behind it is in reset. In the design the
       reset reaches the request queues' core side only through
       asynchronous clears, so a queue can take a request at the edge at
       which the reset asserts and until the reset net has settled.
     - The SRAM domain is reset alone only by the core's reset command.
       ``pg_clocks`` drives ``sram_reset_window`` from the cycle of the
       request (``domain_reset_req[1]``) to the end of the sequencer's hold,
       and the wrapper holds ``hist_port_ready`` and ``hist_req_ready`` of
       every lane low while it is high. The port reopens only after the
       history clear (SRAM wrapper page, SRAM reset by command).
     - testbench ``pm_dr27_reset_window``. Murphi
       ``history_crossing_reset_command``, and its copies without
       ``CLOSE_AT_COMMAND`` or ``HOLD_DRAINS``, in
       ``make model`` and ``make model-plant``
   * - DR-28
     - S
     - Since DR-23 a rejoin waits in the distributor while a lane of its
       head has no free entry, which has no bound. The receiver ignored
       ``head_lost`` for only 512 head cycles (6.8 us) after its rejoin.
       With the rejoin held 12 us, the receiver saw the head still lost,
       searched again and forwarded nothing more, and the good-word rule
       flagged the healthy head lost 7 us after the rejoin was taken.
     - The bridge sends each receiver a two-bit Gray-coded count of the
       changes of ``head_lost`` and a ready level that is low from a core
       reset until its seed tables are cleared. The receiver keeps the
       count at its rejoin and leaves the rejoin only when the count shows
       a loss two or more steps later, so only a loss flagged after the take
       undoes it. The 512-cycle guard is removed.
     - Testbench ``pm_control_held`` (the rejoin held 10 us after its word)
       and ``pm_control_full``. ``make mutants`` row M03 (a loss one step
       later ignored) on ``make unit-head``
   * - DR-29
     - M
     - A ROTATION that applies an armed commit can reach the word FIFO
       directly ahead of the SHOT of channel 0, bin 0, as a repaired
       ROTATION does. The distributor took that SHOT in the cycle after the
       ROTATION, before the seed copy held the head, so the SHOT carried the
       code of the old seed while APPLIED_ROTATION named its rotation.
     - Fixed. The head is also held in the cycle after the take of its
       committing ROTATION, until the seed copy holds it.
     - Testbench ``lost_rotation_commit`` (failed before the fix) and
       ``commit_pair``, both in CI
   * - DR-30
     - M
     - The controller issued a write in the cycle after a read and a read in
       the cycle after a write. At 240 degrees the SRAM budget gave 1.65 ns
       (read to write) and 1.88 ns (write to read) in which the FPGA and the
       SRAM drove the data pins together, and the four-state run of the
       whole design saw the SRAM still driving 1.875 ns after an FPGA edge
       that launched write data. The overlap draws current through the
       series resistors at every turnaround.
     - The controller leaves one idle cycle where the direction changes
       between adjacent commands, and the arbiter stages the next request a
       cycle later after such a load. The budget then gives 5.85 and
       5.62 ns of free bus and fails on a negative figure. The bus stays at
       least 80% busy while requests wait, 80% when every pixel turns the
       bus around.
     - ``make sram-budget``, ``make sram-xcheck`` (fails on any SRAM cycle
       with both sides driving) and ``make sram-xcheck-plants`` (the same
       without the idle cycle), the saturation phase of ``make sram-test``,
       the SRAM model of the top-level testbench, which fails on any
       overlap, and ``make xcheck-top``, which fails on any write check
       with both sides driving. ``make sram-test`` also fails a turnaround
       cycle that does not follow a word of the other direction, and
       catches ``make mutants`` rows M15 to M17 on the turnaround lines
   * - DR-31
     - M
     - The SRAM reset asserts asynchronously, and the delay of the data
       enable took no reset. With the reset at the edge of a write command,
       the strobes and the two delay stages could each take either value,
       so a write could reach the pins without its data enable, or the
       enable could drive the bus two cycles later for a command that never
       left, against a read in flight. The I/O registers held the last
       command until the next clock edge, which never comes if the reset
       follows a loss of PLL lock.
     - Fixed. The strobe and tristate registers of the I/O cells are set by
       the SRAM reset without a clock edge, from a reset buffer of their
       own, and both delay stages of the data enable are reset with the
       strobes. A write that the SRAM registered before the reset takes its
       data from the released bus, and the clear after the reset rewrites
       that word.
     - ``make sram-xcheck`` asserts the reset at every cycle of a write and
       of both turnarounds, at the edge and half a cycle after it, and
       checks the pins at once and at every edge of the reset, and ``make
       sram-xcheck-plants`` runs it on I/O cells without the reset. ``make
       sram-iocheck`` checks the asynchronous set of the placed I/O cells
   * - DR-32
     - m
     - The top-level testbench took the SRAM domain's reset from the bench,
       which samples it at core edges, so a command registered up to one
       core cycle after the reset asserted was not counted as an access in
       reset, and only two tests looked at the count.
     - The testbench takes each domain's reset on the port's own clock. The
       SRAM reset is taken at every launching edge of ``sram_clk`` and
       carried across the board with the command, and any command that left
       in reset fails the test at once. TX_CTL is checked on ``tx_clk``
       against the tx reset in both halves of every cycle. The register port
       was already checked at every core edge.
     - ``make sram-tb-plants`` (a read command planted at the SRAM pins in
       the first SRAM cycle of a reset, and TX_CTL raised in the first tx
       cycle of a reset, each must fail its test), and every top-level test
   * - DR-33
     - S
     - On seed 1 of the release routes of 4f9594d the SRAM clock misses by
       0.32 ns (127.96 MHz) on the round-robin pick into a grant copy, with
       3.47 ns of wire from x = 47 to x = 82. Each lane had its own request
       and read-data queue across the crossing, and the 133 MHz arbiter
       chose and muxed 8 lanes x 163 bits straight from 328 LUT RAM cells.
       The SRAM domain held 400 LUT RAM cells and 1,739 flops, at least 617
       tiles, so it spread across the top of the device, and a placement
       region as dense as that volume made router2 diverge. Three local
       changes to the pick had missed on one seed in four.
     - The crossing moves. The round robin runs in the core domain and
       takes at most one request per core cycle into one request queue,
       with the lane number and a hazard mark formed on the single stream.
       The SRAM side keeps one write shadow (five cycles), stages and loads
       one request at a time, gathers the four words of a read and returns
       the pixel with its lane through one read-data queue, which the core
       drains faster than the SRAM side can fill it. The per-lane read
       credit is gone. The SRAM domain holds 79 LUT RAM cells and 744 flops,
       constrained by ``scripts/floorplan.py`` to a box of 288 tiles under
       the middle of the SRAM pins (regions still off by default). The
       saturated bus is 88.8% busy instead of 92.4%.
     - ``make model`` (``history_crossing`` and
       ``history_crossing_reset_command`` with the shared queues) and ``make
       model-plant`` with ``MARK_FROM_STAGE``. ``make sram-test``,
       ``sram-faults``, ``sram-xcheck``, ``sram-ooc`` and
       ``sram-ooc-region``. Top-level ``pm_same_address`` and the CI set.
       Not yet covered: a routed whole design with the new wrapper, with or
       without the box
   * - DR-34
     - m
     - The registered read of ``pg_async_fifo`` released a slot to the write
       side at the read edge, while its address copies still pointed at it
       through the bubble. With 2 ns write and 9.01 ns read half periods
       the write side filled the slot again inside the bubble, so
       ``rd_data`` there showed the new word, not the word just read as the
       crossings page says. This happens whenever three write periods are
       shorter than one read period. The SRAM wrapper's request queues,
       written at 50 MHz and read at 133.33 MHz, never sample the bubble.
     - Fixed. The slot is released one read edge after its read, through
       one more register of ``DEPTH_LOG2`` + 1 bits on the read side, so
       ``wr_ready`` and ``wr_count`` follow a default read that reads every
       word one read cycle later. The whole design with the change missed
       the SRAM clock on two seeds by more than before, on paths outside
       the new register, which is not resolved.
     - ``make unit-cdc``: ``tb_registered_read`` at 2 and 3 ns against
       9.01 ns (failed before the fix), and its planted release at the read
       edge in ``tests/unit/cdc/plant_registered_read.sh``
   * - DR-35
     - m
     - In the full-length crosstalk scene heads 0 and 1 fired shot 4889 on
       channels 14 and 6, whose codes at that shot lie within the code
       tolerance of each other, with their SHOT words 100.4 core cycles
       apart at the pins against windows of 100 cycles. The ideal front end
       of the model stamps them 101 cycles apart and the bridge 100, so the
       design explains three returns by the other head that the model
       behind the ideal front end accepts (921,184 points against 921,187).
     - None. The window is specified on the stamps, and the stamp is the
       core cycle of the distributor's take, whose latency from the pins
       varies with the clock phases (246.7 to 333.2 ns). The model fed with
       the observed stream agrees with the design on every point, so the
       ideal front end's rates are exact only up to pairs of SHOTs within a
       few cycles of a window edge.
     - ``make tb-full`` with ``full_length_crosstalk`` and
       ``+record_tokens``, and ``pg_stream_diff`` on the recording
   * - DR-36
     - M
     - A lane whose SHOT windows have left the schedule store (behind by
       more than 512 entries, 222 us at the specification's rates) had no
       valid hint, so every scan started at the newest entry and read the
       whole store, about 520 cycles a shot. A lane receives a shot every
       173.6 cycles on average, so it never caught up while its head ran.
       With every lane's history requests held for 300 us under four heads
       at the full rate, the queues filled and 4,437 SHOTs were refused
       until the scene ended 3 ms later. The long four-state runs, whose
       heads send 4.3 times the specification's shot rate, showed the same
       slow lanes after the history clear.
     - Fixed. When a scan finds every stored entry newer than its window,
       the next scan without a hint starts forward from the oldest entry
       and ends after a few cycles with an overrun while the lane is still
       behind. After the same 300 us stall no SHOT is refused, the last
       overrun comes 47 us after the release, and every lane queue is back
       within the lane page's 56 tokens 168 us after it. The four-state run
       now refuses no SHOT, and its lanes complete 634 to 646 shots after
       the clear instead of 42 to 50.
     - Testbench ``stall_recovery`` (outside CI) and its plant
       ``scan_from_newest`` in ``make tb-plants``. ``clear_recovery``
       (outside CI) shows no refusal and no overrun through the 7.9 ms clear
       at the full rate
   * - DR-37
     - M
     - Every lane took the bridge's token, SHOT broadcast and watermark
       (about 230 bits) from one set of flops, so the placer drew the
       lanes' front stages to the bridge. On seed 3 of 4f9594d five lanes
       met there and router2 diverged after coming down to 5 overused
       wires.
     - Fixed in structure. Each lane pair takes its own copy of those
       registers, kept apart in synthesis, with no added cycle. The image
       without the command path routes on all four seeds with it; the
       image with the command path still diverges, beside the SRAM pins
       (``runs/image_route_6994586.md``).
     - ``make unit-bridge`` checks every lane's copy against lane 0's every
       cycle; release routes of 6994586
   * - DR-38
     - M
     - The core-side round robin took all eight lanes' request buses (8 x
       163 bits) at one stage, where router2's overuse sat on the image of
       3fbda6d.
     - Fixed in structure. Each lane pair is merged into its own
       registered stage with a skid register, and the stage takes the four
       pairs round robin, so at most four request buses meet. Each lane's
       requests stay in order, and a lane pair is taken at most once a core
       cycle (SRAM page).
     - ``make sram-test`` (bus at least 80% busy while requests wait, per
       lane order, one take per pair a cycle), ``make sram-faults`` plants
       ``pair_takes_both`` and ``pair_skid_ignored``
   * - DR-39
     - S
     - With its block RAMs placed freely, the whole image of 9213257 had each
       lane's ten block RAMs scattered over the device, lanes 6 and 7 spread
       from x = 10 to 119, and row 46 full with the lanes' queues and the
       trace buffer, and router2 stayed above 13,000 overused wires. With
       one vertical strip per lane, the middle lanes' back stages met the
       SRAM wrapper's core side below the SRAM pins and router2 diverged
       there.
     - Fixed in structure. ``scripts/ebr_plan.py`` fixes every block RAM,
       with the lanes' back stages at the left and right edges of rows 22
       and 46 and their front stages below them, so the wrapper's core side
       sits alone in the middle. With the area cuts of the lanes, the
       register block, the counter crossings and trace capture, the image
       fell from 64,133 to about 47,000 LUT4 equivalents.
     - ``runs/floorplan_846ecbb.md`` and the release routes
   * - DR-40
     - M
     - In the routed whole image, single LUTs drove wide clock enables and a
       ready ran across the device: the SRAM staging window (166 flops over
       23 columns, sram_clk 127.3 MHz), the read gather's word valid (147
       flops over 38 columns, 119.4 MHz), the packer's point_ready, formed
       from every lane's valid and taken back into the lanes (core_clk 48.9
       to 49.2 MHz), and the receive filter's ring write and last-byte
       compare (rgmii_rxc 109 to 124 MHz).
     - Fixed. Registered copies of the window and of the word valid drive
       the enables, each lane hands its point to a register of its own in
       the packer, and the receive filter forms its last-byte flag and its
       header writes a cycle early.
     - ``make sram-test`` checks the enable copies every cycle,
       ``make unit-rx`` checks the last-byte flag and the counter fold's
       select every cycle, ``make unit-packer``; release routes
   * - DR-41
     - M
     - A read of a stopped head's counter returned the last answer of any
       counter of that head, with nothing to say so, where each counter had
       kept its own frozen value before the counters were read by request.
     - Fixed. Every answer is kept in a block RAM of the register block, and
       a read that gives up returns that counter's own last answer.
     - ``make unit-regs`` (stopped head returns each counter's own value)
   * - DR-42
     - m
     - A head that took a counter request just before its clock stopped and
       restarted after a core reset answered the first read after the reset,
       which asked for another counter under the same tag, with the old
       counter's value.
     - Fixed. The far side returns the counter number it served, and the
       register block takes an answer only when tag and number both match.
     - ``make unit-regs``, ``make unit-head`` (clock stopped with a request
       pending, restarted after a core reset), ``make plant-front``
   * - DR-43
     - m
     - A read that gave up sampled the 32-bit value bus without waiting for
       the answer tag to cross, so a clock restarting in that cycle could
       tear the value.
     - Fixed with DR-41. A give-up never samples the value bus.
     - ``make unit-regs``, planted fault 8 of ``make plant-front``
   * - DR-44
     - m
     - The register, receive and head receiver pages gave wrong counter read
       figures (33 cycles for a give-up, 7 to 12 for a live head, 24 x 31
       cycles for a READ of every head counter).
     - Fixed on the pages: 34, 8 to 12, and 24 x 32 = 768 cycles.
     - ``make unit-regs`` measures 2, 3 and 34 cycles
   * - DR-45
     - m
     - The trace page said that a written pixel bound's index applies from
       the same cycle as the bound, but it reaches the SRAM event filter a
       cycle after the verdict and token filters.
     - Fixed on the page, which now states the cycle of each.
     - ``trace_bound_cycle``, with a probe at the exit of the event FIFO
   * - DR-46
     - m
     - ``trace_depth_full`` found one token marked lost in a capture of
       tokens alone. The trigger write was taken in a core cycle with a
       token at the port and another token followed in the next cycle. The
       mark reached its slot together with the first token, the round robin
       took the mark, and the second token found the token slot still full.
       The test held that tokens are never lost, and the page did not say
       that a mark can cost one.
     - No design change, because the unit follows its capture path. The
       trace page now says that a source with an event in every cycle loses
       one to each cycle in which the merge takes another slot, so a
       trigger write costs a capture of tokens alone at most one token. The
       testbench predicts that token from the two slots and the round robin.
     - ``trace_depth_full`` and ``trace_depth`` (captures A and C), plant
       ``trace_mark_cycle``
   * - DR-47
     - m
     - A head or rx reset that asserts while its receiver holds a read of
       counter 0 under tag 0 returns the receiver's answer register to tag
       0, counter number 0 and value 0, so the register block took the
       reset value, which no fold produced, as the answer.
     - Fixed. The receivers answer through one module,
       ``pg_counter_answer``, whose reset gives counter number 7, which no
       request asks for, and keeps the value register, so the reset state
       is never taken and a reset during sampling cannot clear the value.
     - ``make unit-head`` and ``make unit-rx`` (reset during a read of
       counter 0 under tag 0), ``make unit-regs`` (3-cycle and 130-cycle
       receiver resets), planted faults 10 and 15 of ``make plant-front``
   * - DR-48
     - m
     - After the register block dropped a stale answer (a request left
       pending across a core reset, with another counter number), the read
       waited and gave up at 34 cycles with the stored value although the
       receiver ran again.
     - Fixed. At the edge that sees a tag that matches with the wrong
       counter number, the register block asks again under the next tag.
       The read is answered 7 to 11 cycles after that edge for a head and
       5 to 9 for rx, or given up at 34 cycles from its acceptance as
       before.
     - ``make unit-regs`` (stale answer after a core reset, every stale
       answer asked again at once), planted fault 11 of ``make plant-front``
   * - DR-49
     - m
     - In the ASIC form the register block's answer memory has no reset, so
       a give-up read of a counter never answered returned an undefined
       word. Block RAM happens to start at zero on the FPGA.
     - Fixed. A stored flag per memory word, cleared by the core reset,
       makes such a give-up read zero. COUNTER_READ_STATUS (0x0007) gives
       whether the last counter read was given up and whether it read zero
       for want of a stored answer.
     - ``make unit-regs`` (memories start random, give-ups before any
       answer and after a core reset), planted faults 12 to 14 of
       ``make plant-front``
   * - DR-50
     - M
     - A host that resends a command after a lost response had it run
       again, so a COMMIT armed a second set and a RESET of core reset the
       core twice.
     - The decoder keeps the last answered command of four sources (IPv4
       address and UDP port) with its sequence number and response, through
       every reset but the board reset, and answers a resend from the copy
       without running it. A fifth source replaces the least recently
       written entry (receive path page, Resent commands). The rule was not
       model-checked.
     - ``make unit-rx`` (``tb_cmd_decoder`` resends of WRITE, READ, refused,
       busy, RESET of core and of tx, short payloads and replacement),
       planted faults 11 to 13 of ``make plant-rx``
   * - DR-51
     - M
     - A tx reset from the testbench's reset port that ended within about
       four core cycles after a RESET-with-tx write was taken by the decoder
       as its own release, and the response was handed before its own reset
       and lost.
     - The decoder waits on ``tx_reset_busy``, the clock and reset block's
       tx drain and hold state, which rises in the cycle after every tx
       request and falls only when the hold that covers it ends.
     - ``make unit-rx`` (``tb_cmd_decoder`` tx-reset-race, failed in 6 of 10
       rounds on the old RTL), planted fault 10 of ``make plant-rx``
   * - DR-52
     - m
     - A decoder take in the core cycle at whose end an rx reset asserts
       read the slot named by the cleared ring counts and answered another
       slot's old contents.
     - The command ring loads ``read_slot`` at the take into a register that
       only a core reset clears, so the slot is held whole and answered.
     - ``make unit-rx`` (``tb_cmd_ring`` take-at-rx-reset, failed 990 times
       on the old RTL), planted fault 7 of ``make plant-rx``

   * - DR-53
     - M
     - Trace capture loaded its pre-trigger limit, the smaller of TRACE_PRE
       and 4,095 minus TRACE_POST, one cycle after the two registers. A
       trigger entry written in the cycle after a TRACE_POST write took the
       new post count with the old limit. With TRACE_PRE at 4,095 and
       TRACE_POST raised from 0 to 10, a match two cycles before the write's
       accept kept 4,106 entries, and the ten post-trigger entries
       overwrote the oldest kept ones. A TRACE_PRE write in that cycle gave
       the old pre-trigger depth.
     - Fixed. The limit is loaded at the edge that takes the depth write,
       from the written value and the other depth, so both apply together
       from the cycle after the accept. The unit alone grows by 23 LUT4 and
       4 flip-flops as the image flow synthesizes it, and still times at
       84.46 and 87.94 MHz against 67 MHz.
     - ``make unit-trace`` (``depth_writes``, a match in every cycle from
       five before to two after each depth write), planted fault 34 of
       ``make plant-trace``, ``make ooc-trace`` (runs 7 and 8)
   * - DR-54
     - M
     - A receiver's counter answer logic set its counter number when it took
       a request. A head whose clock stopped with a read pending and came
       back after a core reset, as the first read after the reset asked for
       another counter, answered the old request under tag 1 and then took
       the reset's tag 0 with the new number. Until it answered tag 0 it
       showed tag 1, the new number and the old counter's value, and the
       register block returned that value with COUNTER_READ_STATUS 0 (6 of
       311 head restarts, 15 of 311 rx restarts). Port events alone reach
       it for a head.
     - Fixed. ``pg_counter_answer`` keeps the number it took in a register
       of its own and sets ``counter_served`` with the answer's tag and
       value. The registers page derives the longer re-asked read of a
       receiver that has taken tag 0 (7 to 13 and 5 to 12 cycles).
     - ``counter_reask_early`` (CI), ``counter_reask_sweep``, both failing
       before the fix
   * - DR-55
     - S
     - Head 0 alone at B = 2, lane 0's history requests held 1,100 us. Lane
       1 waits at the halo, both queues fill and the distributor refuses
       more than 32 positions of each lane. Each lane skipped the positions
       before the 32 that it fills and never reported them, so lane 0's
       fill of (15, 1) of rotation 12 waited for a skipped position of lane
       1 while lane 1's fill of (16, 1) of rotation 13 waited for lane 0.
       Neither lane moved again until a core reset. Any stall of about
       500 us or more did the same.
     - Fixed. The first fill after skipped positions carries a skip mark,
       and the back stage reports the position before it as completed when
       it takes the fill, before the fill's halo wait. The bit-exact model
       reports the same position.
     - ``lane_jump_stall_1100`` (CI) and ``lane_jump_stall_500``, ``_700``,
       ``_1200``, model test
       ``jump_in_both_lanes_past_skipped_halo_positions``, Murphi
       ``lane_jump`` with the plant ``SKIP_REPORT`` off (deadlock)
   * - DR-56
     - S
     - The same jump placed the first fill by the SHOT's position alone. At
       B = 2 a lane whose last visit was (c, b, r) and whose next SHOT is
       (c, b, r + 2) fills (c, b, r + 1) right after, and the history unit
       sent that read while the earlier visit's write of the same pixel
       was still pending, so the fill wrote back the pixel as it was before
       the earlier visit (700 us stall). A SHOT placed behind the expected
       position after lost ROTATION words did the same.
     - Fixed. Every visit whose position is not the one after the previous
       visit's, which is the first fill after a skip, a SHOT behind the
       expected position and the first visit of an epoch, is sent only
       when the history unit has no slot in use and the back stage holds no
       visit. A pending write leaves ahead of its read, because the port
       offers writes first.
     - ``lane_jump_stall_700`` and the read order check of every top-level
       test (plant ``history_write_hidden``), Murphi ``lane_jump`` with the
       plant ``JUMP_DRAINS`` off. ``lane_jump_stall_1200`` keeps read order
       but fails on its points, listed
   * - DR-57
     - M
     - LOSS_LIMIT crossed into each head domain as five bits through one
       two-flop synchronizer while the head ran. A write from 1 to 2 with
       one bad word in the window could show 0 for one head cycle if bit 0
       arrived before bit 1, and the bridge flagged a healthy head lost for
       up to 100 ms. BINS crosses the same way and is read while the core
       still holds a rejoining head lost.
     - Fixed. Both fields pass through ``pg_sync_agreed``, which takes a
       value only when two successive samples agree. The crossing check
       holds the bits within one head period and the bus takes at most one
       write in three core cycles, so a mixed sample is never taken.
     - ``make unit-head`` (the limit driven 1, 0 for one head cycle, 2, and
       back), planted fault 16 of ``make plant-front``
   * - DR-58
     - M
     - MAC_LOCAL, IP_LOCAL and CMD_PORT crossed into the receive domain, and
       the packer's header fields into the transmit domain, as plain
       multi-bit synchronizers while commands and datagrams flowed. A
       command could be judged against a mixed address, and 89 of 223
       datagrams in a unit run carried a header of neither value.
     - Fixed. One ``pg_sync_agreed`` per register in each domain, and the
       packer holds the agreed fields from one slot take to the next,
       because the frame builder reads some of them after it starts.
     - ``make unit-rx`` (check ``field-change``, plant 9), ``make
       unit-packer`` (scenario ``fields``, plant
       ``register_fields_unagreed``)

   * - DR-59
     - S
     - Lane 0's history requests are held for 1.5 ms at B = 2. A ROTATION
       waits for lane room, head 0's word FIFO fills, and the ROTATION words
       of rotations 16 to 21 are dropped at the full FIFO without a count.
       The distributor hands the SHOTs of rotation 21 on under rotation 15,
       so lanes revisit positions under the wrong tag, a reported position
       goes back, and rotations 16 to 21 get no record.
     - Fixed. The bridge reports the FIFO's free entries to the receiver,
       which drops whole shots below 21 free entries, keeps the last 16 for
       ROTATION words, and goes back to its search when a ROTATION finds no
       room, so the lanes see LOST and a rejoin instead of a lost ROTATION.
     - testbench ``fifo_room_stall_1500``, ``fifo_room_restart``,
       ``lane_jump_stall_1200``; ``make unit-head`` (room steps), ``make
       unit-bridge`` (a FIFO filled behind a held ROTATION), plants 17 to
       26 of ``make plant-front``

Per-head interferer count
-------------------------

The plan of the per-head interferer count was reviewed against the
requirements and the design pages before any design work (IC-1 to IC-15).
The fixed plan, with the architecture, was then reviewed once more, which
gave IC-16 to IC-20. Nothing of it was built when the rows were written,
so each test below was named before it ran, and the run records in runs/
say which have run and with what result.

.. list-table::
   :header-rows: 1
   :widths: 6 4 32 32 26

   * - ID
     - Sev
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - IC-1
     - M
     - The FLUSH_US limit took 84 us for the path before the packer and left
       out the receiver and the release wait. With FLUSH_US at 690, which
       the plan allowed, a point could take 98 + 690 + 221.6 = 1,009.6 us.
       The packer page's limit of 792 had the same slip.
     - The rates and budgets page derives the path before the packer once
       (98 us) and gives the release limit, now 778. The plan's limit is
       685 on that path and the share of IC-9.
     - No test yet. ``make tb-full`` measures the longest point latency at
       the default FLUSH_US only.
   * - IC-2
     - M
     - Lane 4 holds neighbor channel 4 for a return on channel 5, then a
       head 0 shot on channel 20 matches and replaces it. The cause 5
       verdict names channel 20.
     - A held neighbor channel is never replaced.
     - ``make unit-lane``, the trace check that a neighbor reject names a
       channel next to the return's.
   * - IC-3
     - M
     - Run 12 of ``make unit-lane`` has no exact drops, so the model counts
       the returns of dropped visits and sets no GAP, and the records
       differ.
     - Run 12 compares the records of rotations without a drop, and for the
       others checks GAP and each count at most the model's.
     - ``make unit-lane`` run 12.
   * - IC-4
     - M
     - ``ic_stall`` holds the history port for 300 us, past the 222 us that
       the schedule store covers, so about 30 shots a lane are scanned
       without their interferers and the counts fall below the model's.
     - The exact comparison uses a 150 us stall. The 300 us stall checks
       order, flags, counts at most the model's and equality outside the
       overrun rotations.
     - ``ic_stall``
   * - IC-5
     - M
     - A response that arrives as the first of eight record frames starts
       also waits for the point frame that tx takes after the last one,
       9 x 12.3 = 110.7 us, not 98.4 us.
     - The plan gives 110.7 us, and no bound below 1,800 bins.
     - ``make unit-packer`` records scenario with the response ring kept
       full. The bound is derived only.
   * - IC-6
     - M
     - When the last SHOT of lane 2 in rotation r is refused, the record of
       r lacks its returns without GAP, and the fill after the ROTATION
       token sets GAP on rotation r + 1.
     - The front stage marks a ROTATION entry incomplete when the lane has
       not reached the rotation's end, which sets GAP on r. A late fill sets
       no GAP on r + 1.
     - Model unit tests, ``make unit-lane`` runs with refused SHOTs.
   * - IC-7
     - M
     - Trace capture's datagram event gives 1 to 122 points, and its check
       expects flushed below 122. A 40-point datagram closed by a record
       fails that check, and a record-only datagram gives 0 points.
     - The trace capture page and its check are on the plan's page list:
       0 to 122 points, flushed when the timer closed it, and a record bit.
     - Trace tests on the interferer count scenes, no test yet.
   * - IC-8
     - M
     - ``ic_resets`` read registers by command in the first cycle after each
       reset, but an rx or core reset clears the command ring.
     - The first-cycle reads go through the testbench's debug port, and a
       command read follows as soon as one can arrive.
     - ``ic_resets``
   * - IC-9
     - m
     - The port wait assumed that each close costs one point frame and no
       response, but tx frees the oldest slot, which can be a datagram
       without a record that a response follows. The 2.2 bins of the wait
       were given as 17.
     - The wait is derived from the order of frees, 117.7 us against the
       input queue's 129.5 us of headroom, and 166.9 us without the ring
       choice in tx. The review's 117.0 us is 117.7 us on its own figures.
     - ``make unit-packer`` records scenario. The bound is derived only.
   * - IC-10
     - m
     - With COUNT_ENABLE at 0 no record is sent but counter 4 still counts,
       so ``pg_rates --records`` fails in ``ic_enable``.
     - The model keeps every close, marks the unsent ones, and the check
       sums all of them.
     - ``ic_enable``
   * - IC-11
     - m
     - The page list left out COUNT_ENABLE in bit 28 of the ROTATION token.
     - Added to the data formats entry.
     - ``ic_enable``
   * - IC-12
     - m
     - The plan's ``make ooc UNIT=lane`` was taken for a misnamed target.
     - None, because ``make ooc UNIT=lane`` runs ``ooc-lane`` through the
       FPGA makefile, so both names run the same target.
     - ``make ooc UNIT=lane``
   * - IC-13
     - m
     - After a LOST and a rejoin at once, lane 2h sits in BACK_CLOSE while
       lane 2h + 1 waits at the new epoch's first position. The plan did
       not say when the epoch steps, and the lane pipeline model has no
       such stall.
     - The epoch steps as the LOST entry is taken. The protocol models page
       adds a stall after the take or lists it as left out.
     - ``make model``: ``lane_pipeline`` with BACK_CLOSE held for any
       number of cycles, and ``make model-plant`` with
       ``CLOSE_HOLDS_TAKE``.
   * - IC-14
     - m
     - While head 1 is lost its SHOTs are not broadcast, so the other lanes'
       counts for head 1 fall, which the plan called unchanged.
     - The plan says the other lanes carry no LOST or FIRST flag, and
       ``ic_loss`` compares every record with the model.
     - ``ic_loss``
   * - IC-15
     - m
     - The resource bases 25,721, 3,417 and 15,602 had no source, and the
       lane page's lane-alone synthesis gives 35,616 for eight lanes.
     - The plan names the README's utilization table at 1cd319a and gives
       5.5% on the lane page's base. Why the two bases differ is not known.
     - ``make utilization`` after the change.
   * - IC-16
     - S
     - Lane 0 loses the last SHOT of rotation r. The incomplete mark of the
       ROTATION entry sets GAP on r as it should, but the lane fills
       (r, B - 1, 15) only at its next SHOT, behind the ROTATION entry. The
       fill's counter 13 pulse reaches the counts after r + 1 has opened
       and sets GAP on r + 1, which the model does not. A late drop
       (counter 11) does the same.
     - A filled or dropped visit is taken by GAP and the counts only when
       its rotation equals the open rotation. The pulse carries the visit's
       rotation (``gap_rotation``) into ``pg_lane_interferers``.
     - Model unit test. ``make unit-lane`` runs 22 to 24 with a refusal
       forced on a rotation's last position in lanes 0 and 1, and run 26
       with the late fill dropped. Testbench
       ``ic_last_shot``, which drops the last SHOT word of lanes 0 and 3 in
       a rotation. An ungated gap pulse planted in ``make
       plant-interferers``, ``make plant-lane`` and ``make model-plant``
       (``GAP_OPEN_ROTATION_ONLY``) must fail.
   * - IC-17
     - S
     - Closure already fails on main. At afe7ae7 seed 4 misses rgmii_rxc at
       122.16 MHz on a receive filter path of eight LUTs with 6.35 ns of
       wire. The change adds logic to lanes 4 and 5 and to the packer,
       beside and above the receive path's placement box, and the plan's
       closure section named only the core and tx clocks.
     - The receive filter's long paths are cut by registers before the
       change lands, the new lane and packer logic is kept out of the
       receive path's placement box, and the plan's closure section covers
       rgmii_rxc.
     - ``make pnr-seeds`` with the endpoint report on rgmii_rxc before and
       after the change: 122.16 to 145.62 MHz at a04719c, 164.37 to 178.51
       with the registered decode alone, 148.81 to 152.39 with the
       interferer count (release routes with the interferer count, and the
       receive clock record). Nothing keeps other cells out of the receive
       box, so that margin moves with placement.
   * - IC-18
     - m
     - Head 2 stops right after its ROTATION word, so lanes 4 and 5 each
       close twice (ROTATION, then LOST) within one port wait. That is ten
       closes, where the plan's port wait, FLUSH_US limit and response wait
       counted eight.
     - The plan derives the wait again from the items that the round robin
       can take ahead of a waiting point (at most 15). Ten closes hold the
       port for 116.0 us, and any number of closes for at most 119.0 us
       against the input queue's 129.5 us. The FLUSH_US limit becomes 684
       and the response wait behind ten record frames 135.3 us. The
       review's 120.5 us and limit of 682 counted eight items in every
       record frame, which is looser than the item bound.
     - ``make unit-packer`` records scenario: a ROTATION and LOST pair on
       one head, six other records and the response ring kept full, with
       the longest waits set against the page. The bounds are derived only.
   * - IC-19
     - m
     - The packer's item count, record included, feeds ``slot_points``, so
       counter 0x0601 and trace capture's datagram event count a record as
       a point. A record-only datagram reads 1, and a datagram of 121
       points that its record closed reads 122.
     - ``slot_points`` takes the item count less the record.
     - ``make unit-packer`` checks 0x0601 against the points on the wire.
       The trace check compares each datagram event's point count with the
       header.
   * - IC-20
     - m
     - The rule of ``ic_stall`` that each count is at most the model's fails
       at windows that overflow. The lane's store has lost part of a window
       of 33 interferers, finds 32, counts the return and sets no OVERFLOW,
       while the model rejects it for overflow and counts nothing.
     - In rotations with an overrun, each count is bounded by the model's
       count without the overflow rule, and OVERFLOW is not compared.
     - ``ic_stall`` run once more at the windows of ``ic_overflow``.
