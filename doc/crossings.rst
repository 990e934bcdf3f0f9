Clock crossings
===============

Every signal that leaves one clock domain for another goes through one of
three structures: a FIFO with Gray-coded pointers (``pg_async_fifo``), a
buffer ring whose slot count crosses in Gray code (``pg_packer_ring``), or a
two-flop synchronizer (``pg_sync``) on a toggle, a level or a quasi-static
field. Resets cross through ``pg_reset_sync``. No crossing relies on two PLL
outputs being in phase.

Crossing list
-------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Kind
     - Count
   * - Head word FIFO (98 bits, 512 words)
     - head h, core
     - Gray-pointer FIFO
     - 4
   * - Clock-alive toggle
     - head h, core
     - two-flop on a toggle
     - 4
   * - Error window flag
     - head h, core
     - two-flop on a level
     - 4
   * - Head receiver counters (6 x 32 bits)
     - head h, core
     - two-flop on Gray-coded counters
     - 4
   * - Head loss count (2 bits)
     - core, head h
     - two-flop on a Gray-coded count of ``head_lost`` changes
     - 4
   * - Bridge ready
     - core, head h
     - two-flop on a level
     - 4
   * - Bins per rotation and loss limit
     - core, head h
     - two-flop on quasi-static fields, written only while every head is lost
     - 4
   * - Lane request queue (164 bits, 16 entries)
     - core, sram
     - Gray-pointer FIFO
     - 8
   * - Lane read-data queue (36 bits, 16 entries)
     - sram, core
     - Gray-pointer FIFO
     - 8
   * - History clear done
     - sram, core
     - two-flop on a level
     - 1
   * - Point datagram ring
     - core, tx
     - buffer ring, Gray-coded slot counts both ways
     - 1
   * - Response datagram ring (tied off until the command path lands)
     - core, tx
     - buffer ring, Gray-coded slot counts both ways
     - 1
   * - Addresses and ports for the frame headers
     - core, tx
     - two-flop on quasi-static fields, written only while no datagram is sent
     - 1
   * - Domain resets
     - core, every domain
     - asynchronous assertion, release through ``pg_reset_sync``
     - 8
   * - Handshake resets of the queues and rings
     - each side, the other side
     - asynchronous assertion, release through ``pg_reset_sync``
     - 21

Not built yet: the command ring from rx to core and the SRAM event FIFO to
trace capture, which the command path and trace capture add.

Bound
-----

The routed delay of every path from one domain to another must not exceed
the period of the faster of the two clocks. This keeps the skew between the
bits of a Gray-coded pointer or count below one receiving period, so at most
one bit is in flight when the far side samples, and it bounds the latency of
every synchronizer. Quasi-static fields and reset releases only need the
looser bound of their settling time, but they are held to the same figure.

.. list-table:: Bound per pair of domains
   :header-rows: 1

   * - Pair
     - Bound
   * - head h and core
     - 13.33 ns
   * - core and sram
     - 7.50 ns
   * - core and tx
     - 8.00 ns

``scripts/crossing_check.py`` reads the nextpnr report of a routed image. It
fails if a pair in this table is missing from the report, if the report has
a cross-domain pair that this table does not list, or if the worst path of a
pair exceeds its bound. nextpnr reports the worst path of each pair of
domains, so this bounds every path of the pair.
