SRAM wrapper
============

The history of every pixel lives in one external 1M x 36 synchronous SRAM
of the pipelined NoBL kind. ``pg_sram_wrapper`` maps the eight history
ports of ``pg_gate`` onto it. Each lane has its own request queue into the
SRAM domain and its own read-data queue back, a round-robin arbiter grants
whole pixels, and a controller drives the SRAM bus through the I/O registers
of ``pg_sram_io``. The SRAM domain runs at 133.33 MHz, and the bus carries
one word every cycle, with one idle cycle where a read and a write meet. It
can therefore serve 33.3 million pixel accesses a second without a
turnaround and 26.7 million when every pixel turns the bus around, against
the 4.6 million that the heads need.

Ports
-----

.. list-table:: ``pg_sram_wrapper``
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
     - 50 MHz
   * - ``sram_clk``, ``sram_rst_n``
     - in
     - 1
     - sram
     - 133.33 MHz, the unshifted PLL output
   * - ``sram_reset_window``
     - in
     - 1
     - core
     - SRAM reset requested or held by the clock and reset block (see
       Resets)
   * - ``hist_req_valid``, ``hist_req_ready``, ``hist_req``
     - in, out, in
     - 8, 8, 8 x 163
     - core
     - history request of lane L (``hist_req_t``)
   * - ``hist_rdata_valid``, ``hist_rdata``
     - out
     - 8, 8 x 144
     - core
     - read pixel, in request order, one-cycle pulse, never held back
   * - ``hist_port_ready``
     - out
     - 8
     - core
     - both queues out of reset, the history clear done and
       ``sram_reset_window`` low
   * - ``sram_a``, ``sram_ce_n``, ``sram_we_n``
     - out
     - 20, 1, 1
     - sram
     - word address and strobes, to the output registers
   * - ``sram_dq_o``, ``sram_dq_oe``
     - out
     - 36, 1
     - sram
     - write data and its enable, two cycles after the address
   * - ``sram_dq_i``
     - in
     - 36
     - sram
     - read data from the input registers

The ports of lane L are bit or element L of each vector, packed as on
``pg_gate``. The parameters keep their defaults in the design.
``CLEAR_WORDS`` (1,048,576) is shortened by the unit testbench only, and
``REQUEST_DEPTH_LOG2`` and ``RDATA_DEPTH_LOG2`` (both 4) set the queue
depths.

.. list-table:: ``pg_sram_io``
   :header-rows: 1

   * - Port
     - Dir
     - Content
   * - ``sram_clk``, ``sram_clk_fwd``
     - in
     - SRAM-domain clock and the forwarded clock at 240 degrees
   * - ``sram_a``, ``sram_dq_o``, ``sram_dq_oe``, ``sram_ce_n``, ``sram_we_n``
     - in
     - from the wrapper
   * - ``sram_dq_i``
     - out
     - to the wrapper
   * - ``pad_clk``, ``pad_a``, ``pad_dq``, ``pad_ce_n``, ``pad_we_n``
     - pin
     - the ``sram_clk_out``, ``sram_a``, ``sram_dq``, ``sram_ce_n`` and
       ``sram_we_n`` pins of ``pg_top``

Queues
------

A lane writes its requests into its request queue, a ``pg_async_fifo`` of
16 entries that carries the 163-bit request and one hazard mark (see
Ordering). ``hist_req_ready`` is the queue's ready gated by
``hist_port_ready``, so no request is taken while the port is down.

The request queue uses the registered read of ``pg_async_fifo``
(``REGISTERED_READ``), with one copy of the read address for each pair of
its 41 LUT RAM cells (``READ_GROUP_WIDTH`` of 8, 21 copies). The placer
spreads the cells of one queue over most of the wrapper's area, so any net
that reaches all of them is long. The copies leave only flop-to-flop wires
from the read pointer to the cells, and every request bit leaves its cell
one LUT after a flop. One copy per cell (41 copies) was tried first, and the
pointer's wires to its 41 copies were still too long in the whole design
(see the run record).
The arbiter reads the queue's output directly and pops the queue when it
stages the request. A lane therefore holds up to 16 requests in its queue,
and one more can wait in the staging register. The queue shows no word in
the cycle after each read, which never delays a request here (see Arbiter).

Block storage would also take the read pointer off the long wires, but
``pg_async_fifo`` uses block RAM only from 64 entries up. Each request queue
would then take five ``DP16KD`` of 36 bits, 40 EBR for the eight queues
against the specification's estimate of 8 EBR for the whole wrapper, and a
lane could hold 64 requests instead of 16, which would make a read wait
four times as long at saturation. The registered read keeps the depth, the
latency figures below and the EBR count, and costs 672 flops.

Read data comes back one 36-bit word at a time through the lane's read-data
queue, a ``pg_async_fifo`` of 16 words (four pixels). The core side takes
every word at once, shifts the four words of a pixel into ``hist_rdata``
with candidate 0 in bits 35 to 0, and raises ``hist_rdata_valid`` for one
cycle. It raises it only while ``hist_port_ready`` is high, and it restarts
the word count while the port is down, so a pixel cut short by a reset is
never delivered. Both queues keep their storage in LUT RAM.

Arbiter
-------

Every SRAM cycle the arbiter registers which lanes have an eligible request
at the head of their queue. A write is always eligible. A read is eligible unless
the write shadow or the read credit holds it (see below). From these flags
the arbiter grants one lane, starting after the lane that it granted last,
stages the granted request in a register one cycle later, and hands it to
the controller when the current pixel is in its last word. The queue is
popped at the staging, and the write shadow and the read room count the
request at the load. The controller issues the four words of a
pixel in four cycles, so one pixel is loaded every four cycles, or five
where the bus turns around (see Controller and bus cycle), and the bus
stays busy for as long as an eligible request waits. The cycle after a load
is never used for a grant, because its flags were registered before the
write shadow and the read room counted that load. After a load that the
controller delays by a turnaround cycle, the cycle after that is skipped
too, so the next request is staged one cycle later and the staging register
still holds the loaded request until its third word has left.

The eligibility, the pick and the request mux see flops (write shadow,
read room, late read-data counts) and the queues' outputs, each one LUT
after an address copy. Only the arbiter pops a queue, and a grant goes only
to a lane whose queue shows a request, so the request cannot leave between
grant and staging. Each 16-bit column group of the request mux has its own
copy of the grant, 88 flops in all, because the mux LUTs lie wherever the
queues' cells lie. A copy takes the pick in every cycle without a grant, so
it equals the grant whenever the grant is valid.

Popping at the staging keeps the bus as busy as a lane alone can make it.
Loads come at least four cycles apart, and a request needs three edges from
the queue's output to its load (eligibility, grant, staging). A request
staged at edge S is loaded at P, one cycle later at the earliest. The queue
is read at S, its address copies follow at S + 1, and it shows the next
request from S + 1, so the eligibility registered at P + 1 sees it and can
lead to a load at P + 4, the next load slot, even when its lane is the only
one waiting. The bubble of the registered read is the cycle between S and
S + 1, which no grant can use. If the queue were popped only at the load,
a lone lane would be loaded every five cycles. The heads need far less than
one pixel in four cycles, 4.6 million pixel accesses a second over eight
lanes, or one request per lane in about 230 SRAM cycles.

Controller and bus cycle
------------------------

The controller turns a pixel request into four word accesses at addresses
4p to 4p + 3. It drives the address and strobes into the output registers,
and for a write it drives data word k two cycles after address word k,
because the SRAM takes write data two clock edges after its address. The
controller has no command register for the pixel and its data. It takes the
pixel and write words 0 to 2 straight from the arbiter's staging register,
and word 3 and its pixel from a copy of the staging register taken every
cycle, because the arbiter restages three cycles after a load at the
earliest (four after a load with a turnaround cycle). The load strobe then
reaches only a few control flops, and none of the registers beside the
pins. The clear write flag, which enables the
address and data registers, is a register cleared with the last clear
write, so no count compare sits in front of those enables. A read
word is taken in the input register three cycles after its address left
the output register, as the timing budget below requires, and the controller
follows every read word with a tag of its lane until then.

A pixel whose direction differs from that of the pixel before it, when that
pixel's last word left in the cycle before the load, is issued one cycle
later, so the bus idles for one cycle at every read-write turnaround. The
controller sets its ``turnaround`` flag at the load and holds the address,
strobes and tags for that cycle. After an idle cycle no turnaround is
needed, because the data phases of the two commands are then a whole cycle
apart (see Bus turnaround below). The edges below then move one cycle later.

.. list-table:: Bus cycle of a pixel loaded at SRAM edge P (word k adds k)
   :header-rows: 1

   * - Edge
     - Event
   * - P + 1
     - address of word 0 in the wrapper's address register
   * - P + 2
     - address of word 0 in the output register, taken by the SRAM at the
       forwarded edge 240 degrees later
   * - P + 4
     - write data of word 0 in the output register
   * - P + 5
     - read data of word 0 in the input register
   * - P + 7
     - read word 0 written into the read-data queue
   * - P + 10
     - read word 3 written, so the core sees the pixel after the queue's
       synchronizer

The testbench measures the read latency that a lane sees, from the edge
that accepts its request to ``hist_rdata_valid``, as 11 to 40 core cycles
(mean 13.9) with the bus about half busy. Under saturation, all eight lanes
hold 16 requests each, and a read then waits for up to 128 pixels ahead of
it (measured 208 to 217 core cycles).
In operation the bus is 14% busy.

The turnaround cycle costs at most one cycle in five. In the worst order,
where every pixel reverses the direction of the one before it, four of every
five cycles carry a word, which is the 80% that the bus must stay busy while
requests wait. With the mix of the saturation test (half reads, in random
order across the lanes) the bus is 92.4% busy.

Ordering
--------

The requests of one lane pass through one queue and are loaded in queue
order, the SRAM executes them in that order, and their read data returns
through the lane's own read-data queue, so every lane sees its reads in
request order and every read sees all earlier writes of its lane. Lanes own
disjoint pixels, so the arbiter keeps no order between lanes.

A read can still overtake a write inside the SRAM. The write of pixel p
loaded at edge P takes its last data word at the SRAM edge after P + 7
(P + 8 if a turnaround cycle came before it), while a read of p loaded four
cycles later would present its first address at P + 6. The wrapper
therefore holds such a read. When the core side
writes a read into the request queue directly after a write of the same
pixel, it sets the request's hazard mark. In the SRAM domain a marked read
is not eligible for three cycles after its lane's last write was loaded,
and with the grant and staging cycles it is loaded at P + 7 at the
earliest. Its first address then reaches the SRAM at P + 9 at the earliest,
after the last write data word. Only a read that directly follows the write needs the
mark, because loads come at least four cycles apart, so any earlier write
of the lane was loaded at least eight cycles before the read. The wrapper
never relies on the SRAM forwarding a pending late write to a read.

Read-data credit
----------------

The read-data queue has no back-pressure towards the controller, so the
arbiter makes sure it cannot overflow. It counts, for every lane, the words
in flight (four for each read loaded, less one for each word written into
the queue) and adds the queue's write-side count, which is never below the
number of words held. Both figures are taken a cycle late to keep the
queue's pointer logic off the arbiter's path, and the words written are
released a cycle late too, so the sum never falls below the words held and
coming. A read is eligible only while this sum is at most 12, so the 16
words of the queue always have room for it, whatever the lane does.

The arbiter keeps the words in flight as the room left for a read
(``read_room``, 12 less the words in flight, which starts at 12 and can fall
to -4), so the eligibility compares the late count with the room and needs
no adder. The decision is the same as that of the sum, because the sum never
exceeds 16. The testbench counts the words in flight itself and checks the
room against them in every cycle.

A lane keeps at most four reads outstanding, 16 words, so the credit holds
a conforming lane only for the cycles in which the queue's write side has
not yet seen words that the core side took. The full-depth testbench
measured no such hold. The testbench's credit configuration shrinks the
queue to four words to exercise the hold.

History clear
-------------

After power-up and after every SRAM-domain reset, the controller writes zero
to all 1,048,576 words, one word a cycle, and waits four more cycles for the
last write data to leave. The clear takes 1,048,580 cycles (7.86 ms), and
every port stays not ready until it is done. ``hist_port_ready`` then rises
through a two-flop synchronizer in the core domain, once the lane's request
queue is out of reset on both sides. The testbench measures 7,864.4 us from
the release of the SRAM reset to the last port ready.

Resets
------

The wrapper has one reset per domain. ``sram_rst_n`` resets the whole SRAM
side. The lane-facing part of the SRAM side (arbiter, read
tags and credits) also takes the core reset, through a synchronizer in the
SRAM domain, and both resets clear every queue on both sides through the
reset handshake of ``pg_async_fifo``.

Only control flops take a reset. The data registers (staged request and
its copy for the last word, address, write and read words, and the gathered
pixel on ``hist_rdata``) have none, because a valid flag, a strobe or a read
tag qualifies each of them. Neither have the queues' address copies, which
follow the cleared pointer, nor the grant copies, which follow the pick
while no grant is valid. In the SRAM domain this leaves 1,123 flops without
a reset (363 data flops, 672 address copies and 88 grant copies), and 1,152
in the core domain. ``hist_rdata`` is therefore undefined until the
first pixel arrives.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1

   * - Reset
     - Traffic in flight
     - What the lanes see
   * - SRAM domain
     - The controller stops at once, and the I/O cells deselect the SRAM
       and release the data pins as the reset asserts, without waiting for
       a clock edge, while the forwarded clock keeps running. A write whose
       command the SRAM registered before the reset takes its data from the
       released bus, and a command that the reset withdraws inside the
       SRAM's setup window may be taken as a read or a write of undefined
       data. A write cut short leaves part of its pixel written or
       undefined. Every queued request,
       every read in flight and every queued read word is lost. After the
       release all words are cleared again (7.86 ms), so no lane reads a
       word that the reset left undefined.
     - ``hist_port_ready``, ``hist_req_ready`` and ``hist_rdata_valid`` fall
       in the cycle of the reset request and stay low until the clear is
       done (see below). No outstanding read ever returns, so the lane drops
       those shots, and every pixel then reads as zero.
   * - core domain
     - Queued requests and queued read words are lost. A request that was
       already loaded finishes on the bus, so a write lands whole, and the
       data of a loaded read is discarded. The SRAM keeps its contents and
       is not cleared.
     - The lanes are in reset themselves. ``hist_port_ready`` rises again
       seven core cycles after the reset request is withdrawn (measured
       0.16 us), and no read data from before the reset is delivered after
       it.

A port whose domain is still in reset never takes a request, since
``hist_req_ready`` stays low until ``hist_port_ready`` is high. A request
presented in the first ready cycle after a reset is taken in that cycle,
which the testbench checks for every lane after power-up, a core reset and
an SRAM reset.

SRAM reset by command
~~~~~~~~~~~~~~~~~~~~~

The SRAM domain is reset alone only by a DOMAIN_RESET write with bit 1 set.
The register block then raises ``domain_reset_req[1]`` for one core cycle,
called C here, and the sequencer of ``pg_clocks`` asserts the SRAM reset at
the edge that ends C. The reset reaches the core side of the request queues
only through asynchronous clears (synchronizer, reset buffer and the
queues' reset handshake), whose routed delay can exceed a core cycle. The
wrapper therefore does not wait for it. ``pg_clocks`` drives
``sram_reset_window``, which is ``domain_reset_req[1]`` ORed with the
sequencer's reset flop of the SRAM domain, and the wrapper closes every
port with it. Both terms are core flops, so the window reaches the ports
through ordinary timed paths.

.. list-table:: History ports of every lane around an SRAM reset request in core cycle C
   :header-rows: 1

   * - Core cycles
     - ``sram_reset_window``
     - ``hist_port_ready``, ``hist_req_ready``, ``hist_rdata_valid``
   * - up to C - 1
     - low
     - as in operation
   * - C to C + 129
     - high
     - low
   * - C + 130 until the history clear is done
     - low
     - low, because the clear restarted at the reset
   * - the clear is done
     - low
     - ``hist_port_ready`` rises once both sides of the request queue have
       left reset, as after power-up

No request of any lane is accepted in cycle C or in any later cycle until
``hist_port_ready`` of that lane rises again after the clear, at least
7.86 ms later. A request presented in cycle C is refused, and the queue
does not write it, because the queue's write enable and ``hist_req_ready``
are both gated by ``hist_port_ready``. A request accepted in cycle C - 1 or
earlier is in flight at the reset and meets the fate given in the table
above, and the lane drops every visit whose read is outstanding when the
port falls in cycle C.

The sequencer's reset flop is high from C + 1 to C + 129, which is the
128-cycle hold and the cycle that ends it. Long before the hold ends, the
reset has reached both sides of every queue and the clear done flag at the
core side has fallen (three core cycles through its synchronizer), so the
port cannot reopen on a stale flag when the window closes. A second request
during the hold restarts the hold and extends the window. A testbench can
take C from ``domain_reset_req[1]`` of ``pg_top``. The unit testbench of
the wrapper asserts its SRAM reset with no command cycle and drives the
window with its own reset request.

Note that a core reset forgets the hazard mark of the last write. A read
that follows, after the reset, a write loaded before it still comes late
enough, because it is loaded at least 15 SRAM cycles after that write: two
core cycles of the shortest core reset, two of the port's synchronizer and
five SRAM cycles of queue crossing, eligibility, grant and staging, against
the six cycles that the write shadow needs.

Clock crossings
---------------

Every crossing of the wrapper is a ``pg_async_fifo`` or a synchronizer
cell. A Gray-coded pointer must reach its synchronizer within one period of
the faster clock (7.5 ns), so that no two of its bit changes arrive a cycle
apart. The queue words themselves are read only after their pointer has
crossed.

nextpnr reports the worst routed path of each direction, which bounds every
crossing of that direction.

.. list-table:: Crossings, routed delays of out-of-context run 20 (seed 1)
   :header-rows: 1

   * - Crossing
     - Kind
     - Routed delay
   * - write pointers of the eight request queues, core to SRAM
     - Gray pointer, two flops
     - 1.14 ns (worst of its direction)
   * - read pointers of the eight request queues, SRAM to core
     - Gray pointer, two flops
     - 1.46 ns (worst of its direction)
   * - read pointers of the eight read-data queues, core to SRAM
     - Gray pointer, two flops
     - 1.14 ns (worst of its direction)
   * - write pointers of the eight read-data queues, SRAM to core
     - Gray pointer, two flops
     - 1.46 ns (worst of its direction)
   * - clear done, SRAM to core
     - level that changes once per clear, ``pg_sync``
     - 1.46 ns (worst of its direction)
   * - core reset into the SRAM side
     - ``pg_reset_sync``, asynchronous assertion
     - not a timed path

I/O cells
---------

``pg_sram_io`` registers every SRAM pin in its I/O cell. The address and
write data use ``OFS1P3DX`` output registers. ``sram_ce_n``, ``sram_we_n``
and the tristate control of each DQ pin use ``OFS1P3BX``, which start high
from configuration, so the SRAM is deselected and the bus released before
the first clock. Read data is taken in ``IFS1P3DX`` input registers, and the
clock leaves through ``ODDRX1F``.

The strobe registers and the tristate registers are set asynchronously by
the SRAM reset (``sram_rst_n`` of ``pg_sram_io``, from a reset buffer of its
own in ``pg_top``), so the SRAM is deselected and the bus released the
moment the reset asserts. This holds without a clock edge, which matters
because a loss of PLL lock asserts the reset too. The three registers of a
DQ pin share the set and reset input of their I/O cell, so the output and
input data registers are cleared by the same reset. The address registers
take no reset, because the SRAM ignores the address while ``sram_ce_n`` is
high. In the wrapper the strobes, the data enable and both stages of its
two-cycle delay are reset together. A reset that asserts at the edge of a
write command therefore cannot leave the data enable on for a command that
never left, or the command on the pins without its data enable, because
every one of these registers is forced to its idle state at once.

``make sram-iocheck`` places the wrapper and its I/O cells on the pins of
``fpga/pg_top.lpf`` and checks in the placed netlist that all 59 pins use
their I/O registers, and that the strobe and tristate registers are set
asynchronously (``SRMODE`` ASYNC, ``REGSET`` SET) from the SRAM reset. The
check failed on a copy of the placed netlist with one DQ pin's set and
reset input moved to ground.

SRAM I/O timing budget
----------------------

The SRAM takes its clock from the FPGA. A second PLL output, at the SRAM
clock frequency and shifted by a fixed phase, drives an ``ODDRX1F`` with
constant data (``D0`` high, ``D1`` low) onto the ``sram_clk`` pin. Every
other SRAM pin is registered in its I/O cell on the unshifted SRAM-domain
clock: ``sram_a``, ``sram_ce_n``, ``sram_we_n`` and the ``sram_dq`` output
data in ``OFS1P3DX`` or ``OFS1P3BX`` output registers, the ``sram_dq``
output enable in the tristate register of each pin, and the read data in
``IFS1P3DX`` input registers. All times below are measured from the
SRAM-domain clock edge at the I/O cells, and the phase is the one you set
in the PLL.

Figures
~~~~~~~

The FPGA figures are those of the Project Trellis timing database for the
ECP5 at speed grade 8, which gives the slow corner only. No SRAM part has
been chosen, so every SRAM figure is a typical one for a 133 MHz pipelined
NoBL 1M x 36 SRAM and is marked as assumed, as are the board figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (ns)
     - Source
   * - Output register, clock to pad driver (OREG)
     - 1.018
     - database
   * - ``ODDRX1F``, clock to pad driver
     - 0.739 to 0.743
     - database
   * - Tristate register, clock to pad driver (TSREG)
     - 0.763
     - database
   * - LVCMOS25 output buffer
     - 1.736 to 1.766
     - database
   * - LVCMOS25 output enable and disable
     - 1.747 to 1.940
     - database
   * - LVCMOS25 input buffer
     - 0.826 to 0.876
     - database
   * - Input register setup and hold (IREG)
     - 0.317 and 0.258
     - database
   * - Fast corner, as a fraction of every FPGA figure above
     - 0.5
     - assumed
   * - Skew between the two PLL outputs at the I/O cells, jitter included
     - plus or minus 0.25
     - assumed
   * - Board flight time of any SRAM net, load included
     - 0.2 to 0.6
     - assumed
   * - SRAM clock to output (tCO), maximum
     - 4.2
     - assumed
   * - SRAM output hold after the clock (tDOH), minimum
     - 1.5
     - assumed
   * - SRAM input setup (tS) and hold (tH)
     - 1.5 and 0.5
     - assumed
   * - SRAM clock to low impedance (tLZC), minimum
     - 1.5
     - assumed
   * - SRAM clock to high impedance (tHZC), maximum
     - 3.5
     - assumed
   * - SRAM clock high and low time, minimum
     - 3.0
     - assumed
   * - PLL phase step, one eighth of the 400 MHz VCO period
     - 0.3125 (15 degrees)
     - ECP5 PLL

The budget is evaluated at the slow corner and at the fast corner, with
every FPGA path scaled together because they share one die. The output
buffer figures assume the default LVCMOS25 drive and slew. If the pin plan
changes either, the budget must be evaluated again.

Write path
~~~~~~~~~~

Address, control and write data leave their output registers at a clock
edge and reach the SRAM after the register, the buffer and the trace
(1.58 to 3.38 ns). The forwarded clock leaves the ``ODDRX1F`` by the same
buffer, only 0.28 ns faster, so the SRAM sees the command of FPGA edge n at
the forwarded edge that follows it by the phase shift. With a shift of
``p`` ns, the SRAM setup and hold margins are

.. code-block:: text

   write setup = p - 0.25 + clock_early - data_late - tS
   write hold  = 7.5 + data_early - (p + 0.25 + clock_late) - tH

where ``clock_early`` and ``clock_late`` are the fastest and slowest
forwarded clock arrivals at the SRAM and ``data_early`` and ``data_late``
those of a command pin. Write data follows the late-write rule of the SRAM,
two clock cycles after its address, so it is launched two FPGA edges after
the address and has the same margins.

Read path
~~~~~~~~~

The SRAM samples a read address at edge n and drives the data from tCO after
edge n + 1 until tDOH after edge n + 2. The data then crosses the trace and
the input buffer to the input register. The read path therefore spans the
whole round trip: the forwarded clock out, the SRAM clock to output, and the
data back. The input register takes the word three FPGA clock edges after
the address left its output register.

.. code-block:: text

   read setup = 3 x 7.5 - tSU - (p + 0.25 + clock_late + 7.5 + tCO + trace_late + input_late)
   read hold  = (p - 0.25 + clock_early + 15 + tDOH + trace_early + input_early) - 3 x 7.5 - tH

The read window at the input register is 7.5 + tDOH - tCO = 4.8 ns wide
before the FPGA and board spread. The fastest and the slowest round trip
differ by 3.0 ns, and the input register needs 0.58 ns of setup and hold, so
only 1.2 ns remain to share between the two margins. The read path therefore decides the phase.

Phase and margins
~~~~~~~~~~~~~~~~~

``tests/unit/sram/sram_budget.py --sweep`` evaluates every phase step at
both corners. Phases from 225 to 270 degrees meet all four checks, and 240
degrees balances the read margins.

.. list-table:: Worst margins at 240 degrees (5.0 ns)
   :header-rows: 1

   * - Check
     - Margin (ns)
   * - Write setup at the SRAM
     - 2.54
   * - Write hold at the SRAM
     - 1.47
   * - Read setup at the input register
     - 0.65
   * - Read hold at the input register
     - 0.54

The forwarded clock must therefore run at 133.33 MHz, 240 degrees after the
SRAM-domain clock, from the same PLL. With the 400 MHz VCO and a divider of
3 this is two whole VCO periods, so the fine phase setting stays zero. The
clock high and low times of the ``ODDRX1F`` output are 3.75 ns nominal,
which leaves 0.75 ns for duty-cycle distortion against the 3.0 ns minimum.

Bus turnaround
~~~~~~~~~~~~~~

Both drivers of the data pins must let go of the bus before the other
side takes it. The SRAM drives read data from tLZC after the edge that
follows the read's command and releases the bus up to tHZC after the next
edge. The FPGA drives write data from the edge that launches it, two cycles
after the address, until the next edge, each through the tristate register
and the output enable of the buffer. With a read command at FPGA edge 0 and
a write command ``n`` cycles later, or a write at edge 0 and a read ``n``
cycles later, the free time at the SRAM pins is

.. code-block:: text

   read to write = (2 + n) x 7.5 + enable_early + trace_early - (p + 0.25 + clock_late + 2 x 7.5 + tHZC)
   write to read = (p - 0.25 + clock_early + (1 + n) x 7.5 + tLZC) - (3 x 7.5 + enable_late + trace_late)

with ``p``, ``clock_early`` and ``clock_late`` as in the write path, where
``enable`` is the tristate register and the output enable or disable of the
buffer (database, scaled for the fast corner, which is assumed), the trace
and the PLL skew of 0.25 ns are assumed, and tLZC and tHZC are assumed SRAM
figures. With the
commands in adjacent cycles (``n`` of 1) the budget gives an overlap of
1.65 ns from a read to a write and 1.88 ns from a write to a read. No phase
removes both, since the FPGA enable lasts one whole cycle while the window
free of the SRAM is 7.5 + tLZC - tHZC = 5.5 ns wide, and no output enable
timed apart from its data can close the write to read case either, because
the enable must then fall inside the 1.0 ns between tH and tLZC after an
SRAM edge that the assumed clock arrival alone spreads over 0.93 ns.

The controller therefore leaves one idle cycle at every turnaround (``n``
of 2). The last write word must still be driven until tH after its SRAM
edge when the enable falls, which the check ``write hold at release``
covers.

.. list-table:: Turnaround at 240 degrees, worst of both corners
   :header-rows: 1

   * - Check
     - Adjacent commands (ns)
     - One idle cycle (ns)
   * - Free time from a read to a write
     - -1.65 (overlap)
     - 5.85
   * - Free time from a write to a read
     - -1.88 (overlap)
     - 5.62
   * - Write hold at the release of the bus
     - 1.35
     - 1.35

``make sram-budget`` fails on a negative free time, as on any other
negative margin. The four-state unit run (``make sram-xcheck``) carries the
pins across the board with the nominal delays of the budget, drives the
bus from an SRAM model with the assumed tLZC and tHZC, and fails on any
SRAM cycle in which both sides drive the data pins. With the turnaround
cycle taken out of a copy of the controller it failed on 38 such cycles
at 39 turnarounds.

Checks
------

.. list-table::
   :header-rows: 1

   * - Command
     - Checks
     - Result
   * - ``make sram-lint``
     - Verilator ``-Wall`` on the wrapper and on the I/O cells
     - clean
   * - ``make sram-budget``
     - margins of the I/O timing budget at 240 degrees, and the free time at
       both turnarounds
     - all seven positive, smallest 0.54 ns
   * - ``make sram-test``
     - testbench with the NoBL SRAM model, at full depth with the full
       clear, and with four-word read-data queues and a 4,096-word clear
     - both pass
   * - ``make sram-faults``
     - the testbench on copies with a planted fault: no write shadow, no
       hazard mark, no read credit, read capture a cycle early, core reset
       ignored on the SRAM side, queue popped at the load instead of the
       staging, read room released a cycle early
     - seven of seven caught
   * - ``make sram-xcheck``
     - four-state run in Icarus: no control output of the wrapper or its
       I/O cells unknown from reset on, through a clear, traffic and an
       SRAM reset, no SRAM cycle with both sides on the data pins through
       reads and writes that alternate across the lanes, and an SRAM
       reset at every cycle of a write and of both turnarounds with the
       strobes idle and the data pins released at once and at every edge
       of the reset
     - pass, 12,028 checks, 32 turnarounds, 84 resets (36 turnaround
       cycles and 49 writes cut off by them), no cycle with both sides
       driving and no pin error in reset
   * - ``make sram-xcheck-plants``
     - the four-state run on a copy without the turnaround cycle and on a
       copy whose I/O cells take no reset
     - both caught
   * - ``make sram-iocheck``
     - 672 address copy flops on the 1,312 read address inputs of the
       request queues' LUT RAM in the synthesized netlist, then the
       placed wrapper and I/O cells, I/O register packing of all pins and
       the asynchronous set of the strobes and data pin enables
     - 672 address flops, 59 of 59 pins packed, 38 with the asynchronous
       set (the placed SRAM clock of 176.90 MHz is printed for the record
       and not judged)
   * - ``make sram-ooc``
     - out-of-context timing at 178 MHz (SRAM) and 67 MHz (core)
     - pass, 189.32 and 163.59 MHz on seed 1

The testbench drives eight lane models that keep at most four reads
outstanding, read and write their own pixels with random gaps, and follow
a fifth of their writes at once by a read of the same pixel. Each read is
checked against the lane's own history. The phases are the power-up clear
over a scrambled SRAM (every word must read zero after it), traffic at
about half the bus, saturation of all lanes (the bus must be at least 80%
busy while requests wait, and every lane must get an equal share), one lane
alone, a core reset at the moment a read is loaded, and an SRAM reset in
mid-traffic. The SRAM model fails any read of a pixel whose write data is
still pending, and the testbench fails any write into a full read-data
queue, any grant that does not name exactly one lane, any staging from an
empty queue and any cycle in which the read room differs from the
testbench's count of the words in flight. With one lane alone, every bus
cycle left idle while the lane waits must be matched by a cycle in which
the write shadow or the credit holds a read or the controller turns the
bus around, with 8 cycles allowed at the ends of the window. At saturation
the bus was busy in 14,793 of the 16,005 cycles in which requests waited
(92.4%), and every other cycle was one of its 1,212 turnaround cycles. One
lane alone kept it busy in 5,494 of 6,195 (88.7%), with 261 cycles of write
shadow holds and 527 turnaround cycles. Before the turnaround cycle the bus
was busy in all 16,005 cycles at saturation.

The wrapper alone reaches 189.32 MHz on the SRAM clock (seed 1) and
192.27 MHz (seed 2) with the turnaround cycle and the reset data enable
delay, above the 178 MHz target, and its worst path runs from the pop of a
queue through the pick into a grant copy, as before. The turnaround flag
reaches the arbiter only through one flop in the enable of its grant
register, off that path. Inside the whole design, routed as the CI image
routes it (no placement regions, ``--timing-allow-fail``), the wrapper of
commit 59d9bb1 reached 137.10 MHz on seed 1 and 150.88 MHz on seed 2, above
133.33 MHz. The whole design has not been routed with the turnaround cycle
and the I/O cell reset. The run record gives the figures of every run.
``sram-xcheck`` compiles the package through ``icarus_package.py``, which
rewrites any named assignment pattern that Icarus 13 cannot parse. Not run
yet are a real SRAM on a board, seeds 3 and 4 of the whole design, and the
Murphi model of the history crossing since the queues were changed (the
queue order is the same and the head register is gone).
