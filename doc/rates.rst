Rates and budgets
=================

The figures below follow from the specification's input (four heads, 32
channels, 1,800 bins, 10 rotations a second, up to four returns a shot) and
the clocks. Each unit page derives its own buffer sizes from them.

Input
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Arithmetic
     - Value
   * - Shots
     - 4 x 32 x 1,800 x 10
     - 2.304 M/s
   * - Returns
     - 2.304 M x 4
     - 9.216 M/s
   * - Words per head
     - (576 k SHOT + 2.304 M RETURN) per second
     - 2.88 M/s
   * - Link load per head
     - 2.88 M x 96 bits
     - 276 Mb/s of 600 Mb/s
   * - Shot interval per head
     - 0.1 s / 1,800 bins / 32 channels
     - 1.736 us, 86.8 core cycles
   * - Word time on the link
     - 24 cycles of 150 MHz
     - 160 ns, 8 core cycles

Core and lanes
--------------

The distributor takes at most one word per core cycle. All four heads at
full load give 11.5 M words/s, 23% of the 50 M cycles. At the link limit
(one word per 8 core cycles per head) they give 50%.

A lane owns 16 channels of one head, and the head fires them back to back,
so the lane takes its 16 shots in the first or second half of every bin:
one shot per 86.8 core cycles and one return per 21.7 on average, and 80
tokens in 640 cycles at most within its half. The lane page gives the stage
times (about 50 core cycles for a shot with four returns at default windows,
34 in the back stage) and the input queue of 512 tokens.

History memory
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Arithmetic
     - Value
   * - Accesses of the design
     - 2.304 M shots x (4 reads + 4 writes)
     - 18.4 M/s
   * - Specification's per-return figure
     - 9.216 M x 8
     - 73.7 M/s
   * - Usable
     - 133.33 MHz x 70%
     - 93 M/s
   * - Bus cycles per pixel visit
     - 4 reads + 4 writes, no turnaround on NoBL
     - 8 cycles of 7.5 ns

A pixel visit reads the pixel once and writes it once, so the design needs
2.304 M visits x 8 words, a quarter of the specification's per-return
figure. Missing-shot fill visits add at most 32 visits per lane per gap.
The arbiter keeps the bus at least 80% busy whenever requests wait, which
the SRAM page shows.

Output
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Arithmetic
     - Value
   * - Points
     - 2.304 M shots x 2 points at most
     - 4.608 M/s
   * - Full datagrams
     - 4.608 M / 122
     - 37,770/s
   * - Wire time of a full frame
     - 8 preamble + 1,514 frame + 4 FCS + 12 gap = 1,538 bytes
     - 12.304 us
   * - Port load
     - 37,770 x 1,538 x 8 bits
     - 465 Mb/s of 1 Gb/s
   * - Count records
     - 8 lanes x 10 rotations
     - 80/s
   * - Added by the records
     - 80 x (12 bytes + 74 bytes of one more frame) x 8 bits
     - 55 kb/s, 464.8 Mb/s in all

A record adds its own 12 bytes and at most one frame, because it closes a
datagram that would otherwise have gone on filling. The 74 bytes are the
preamble, the Ethernet, IPv4, UDP and payload headers, the FCS and the gap.

Point latency
-------------

An accepted point must be on the wire within 1 ms of its RETURN word's
arrival.

.. list-table::
   :header-rows: 1

   * - Part
     - Bound
   * - Head receiver and word FIFO
     - 2 us
   * - Release wait (W_after at most 511 cycles) and front stage
     - 12 us
   * - Lane input queue, 512 tokens drained at 8 core cycles or faster
     - 82 us
   * - Halo wait for the other lane of the head
     - 2 us
   * - Path before the packer
     - 98 us
   * - Packer (its own page) without its wait for a free slot
     - FLUSH_US + 98.6 us
   * - Wait at the lane port until the packer takes the point, with count
       records (per-head interferer count page)
     - 119.0 us
   * - Total
     - FLUSH_US + 315.6 us

At the default FLUSH_US of 250 the total is 565.6 us. The 1 ms limit holds
for any FLUSH_US from 2 up to 684, because 98 + 684 + 98.6 + 119.0 =
999.6 us. The lower end comes from the port wait, which assumes that the
flush timer closes no datagram while a point waits. Without records the
port wait is one free slot (24.6 us) and the limit is 778. Every other page
that needs the path before the packer takes the 98 us from here.

A count record leaves within 98 us (path before the packer) + 119.0 us
(port wait) + 86.1 us (frames ahead in the rings) + 12.3 us (its own frame)
= 315.4 us of the arrival of the ROTATION or LOST word that closes it.

Head loss
---------

.. list-table::
   :header-rows: 1

   * - Rule
     - Detection
     - Flag, synchronization included
   * - Clock stops
     - no clock-alive toggle for 50 core cycles
     - about 1.1 us
   * - No good word
     - 300 core cycles
     - about 6.1 us
   * - Bad words
     - more than LOSS_LIMIT of the last 32
     - at the second bad word with the default limit of 1, under 1 us plus
       the time between the two bad words

Each is within the 10 us limit. With the default limit, a 10% word error
rate flags a head at full load after about 20 words (7 us).
