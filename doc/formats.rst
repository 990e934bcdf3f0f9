Data formats
============

Every format below is given at bit level. Bit 95 of a 96-bit word is sent
first, and multi-byte fields in datagrams are big-endian. The shared
SystemVerilog definitions are in ``rtl/common/pg_pkg.sv`` and the model's in
``model/include/pg_formats.h``. Both must agree with this page.

Link word
---------

A head sends 96-bit link words. Bits 95 to 92 give the type, bits 7 to 0
hold a CRC-8 over bits 95 to 8, and the bits between carry the payload.
Reserved bits are sent as zero, and a word with a reserved bit set is a
framing error.

.. list-table:: Link word types
   :header-rows: 1

   * - Type
     - Code
     - Payload
   * - ROTATION
     - 0x1
     - rotation [91:68], reserved [67:8]
   * - SHOT
     - 0x2
     - channel [91:87], bin [86:76], shot number [75:44], return count [43:41], reserved [40:8]
   * - RETURN
     - 0x3
     - channel [91:87], bin [86:76], return index [75:74], range [73:58], intensity [57:50], interval 0 [49:38], interval 1 [37:26], reserved [25:8]

Any other type code is a framing error. The return count of a SHOT word is 0
to 4. A larger count is a framing error.

The CRC uses the polynomial x^8 + x^2 + x + 1 (0x07), starts from zero, takes
bit 95 first and has no final inversion. This is the 8-bit header check of
the cell wrapper in "Protocol Wrappers for Layered Network Packet Processing
in Reconfigurable Hardware", Section 3.1, applied here to a whole link word.

The shot number is rotation x 1,800 + bin modulo 2^32, where 1,800 is the
head's bins per rotation. A head that is set to fewer bins uses that count in
place of 1,800. Here rotation is the head's running count of rotations,
which does not restart when the 24-bit rotation field wraps, because the
receiver advances the rotation's base shot number by the bins per rotation
at every ROTATION word.

Head link
---------

A head drives four LVDS pairs: a forwarded 150 MHz clock, DATA0, DATA1 and
FRAME. DATA0, DATA1 and FRAME are double data rate, and the clock edge sits
in the middle of each bit. One link word takes 24 clock cycles and carries
four bits a cycle.

.. list-table:: Bits in clock cycle k of a word (k = 0 to 23)
   :header-rows: 1

   * - Pin
     - Rising edge
     - Falling edge
   * - DATA0
     - bit 95 - 4k
     - bit 93 - 4k
   * - DATA1
     - bit 94 - 4k
     - bit 92 - 4k
   * - FRAME
     - high in cycle 0
     - high in cycle 0

FRAME is high on both edges of the first cycle of a word and low on every
other edge. A word may follow the previous one at once or after any idle gap
of whole cycles, during which FRAME stays low and the data pins are free.

Lane token
----------

The lane distributor hands 136-bit tokens to the lanes. A token is the link
word, a header byte and the 32-bit arrival stamp, which counts core cycles
and wraps after 2^32 cycles (85.9 s).

.. list-table:: Lane token (``lane_token_t``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 135:134
     - kind
     - 0 ROTATION, 1 SHOT, 2 RETURN, 3 LOST
   * - 133:132
     - head
     - head number
   * - 131
     - rejoin
     - ROTATION that starts a new epoch of its head
   * - 130
     - repaired
     - ROTATION inserted by the head receiver for a lost ROTATION word
   * - 129
     - spare
     - zero
   * - 128
     - refused
     - on ``obs_token`` only, a SHOT that its lane refused for a full queue
       and that was still broadcast to every schedule store. Zero on every
       lane token. The bit is ``spare[0]`` in ``lane_token_t``
   * - 127:96
     - stamp
     - core cycle at which the distributor took the word
   * - 95:0
     - word
     - link word, with the fields below written by the distributor

The distributor writes two groups of fields into the word. A SHOT token gets
the code of its own channel, computed with the seed in force for its head at
that token: code interval 0 in bits 40 to 29 and code interval 1 in bits 28
to 17. A ROTATION token gets the gate parameters in force for its head from
that rotation on.

.. list-table:: Parameter fields of a ROTATION token
   :header-rows: 1

   * - Bits
     - Field
   * - 67:59
     - W_before (core cycles)
   * - 58:50
     - W_after (core cycles)
   * - 49:42
     - code tolerance
   * - 41:34
     - range tolerance
   * - 33:29
     - vote threshold
   * - 28
     - COUNT_ENABLE, send the count records of the head's two lanes

A LOST token has the head and stamp only. Its word is zero.

Schedule entry
--------------

Every SHOT token is also broadcast to the schedule store of every lane as a
66-bit entry.

.. list-table:: Schedule entry (``sched_entry_t``)
   :header-rows: 1

   * - Bits
     - Field
   * - 65:42
     - stamp, low 24 bits
   * - 41:40
     - head
   * - 39:35
     - channel
   * - 34:24
     - bin
   * - 23:12
     - code interval 0
   * - 11:0
     - code interval 1

Candidate and pixel
-------------------

A candidate is one 36-bit SRAM word. An invalid candidate is all zeros.

.. list-table:: Candidate (``candidate_t``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 35
     - valid
     -
   * - 34:31
     - tag
     - rotation number modulo 16 of the last hit
   * - 30:27
     - hits
     - hit count, saturating at 15
   * - 26:11
     - range
     - range of the last hit
   * - 10:3
     - intensity
     - intensity of the last hit
   * - 2:0
     - zero
     -

A pixel is four candidates in four consecutive SRAM words. Candidate k of
pixel p is at word address 4p + k. The pixel index is
p = (head x 32 + channel) x 1,800 + bin, computed with shifts and adds
(1,800 = 1,024 + 512 + 256 + 8). Pixels 0 to 230,399 use words 0 to 921,599,
and words 921,600 to 1,048,575 are cleared and never used. The stride stays
1,800 when a head runs fewer bins per rotation.

On the history port a pixel is 144 bits with candidate k in bits
36k + 35 to 36k.

History port
------------

Each lane has one history port, the boundary of the history memory macro.

.. list-table:: History request (``hist_req_t``)
   :header-rows: 1

   * - Bits
     - Field
   * - 162
     - write
   * - 161:144
     - pixel index
   * - 143:0
     - pixel data, writes only

Point
-----

A point is 12 bytes, sent as a 96-bit word with bit 95 first.

.. list-table:: Point (``point_t``)
   :header-rows: 1

   * - Bits
     - Field
   * - 95:94
     - head
   * - 93:89
     - channel
   * - 88:78
     - bin
   * - 77:76
     - return index
   * - 75:60
     - range
   * - 59:52
     - intensity
   * - 51:47
     - vote score
   * - 46:32
     - zero
   * - 31:0
     - arrival stamp of the RETURN token

Count record
------------

Each lane sends a count record when its back stage closes a rotation of its
head, at the head's next ROTATION or LOST token, unless COUNT_ENABLE was
clear at the rotation's opening token. The record is 12 bytes,
sent like a point with bit 95 first. It travels on the lane's point port as
a raw 96-bit value in ``point_t`` while ``point_record`` is high.

.. list-table:: Count record
   :header-rows: 1

   * - Bits
     - Field
   * - 95:72
     - rotation number of the closed rotation, from its opening ROTATION
       token
   * - 71
     - LOST, the rotation was closed by a LOST token
   * - 70
     - FIRST, the rotation is the first of an epoch (opened by a rejoin)
   * - 69
     - GAP, a position of the rotation was filled or dropped, or the lane
       had not reached its last position when the ROTATION token came
   * - 68
     - OVERFLOW, a return of the rotation was rejected for window overflow
   * - 67:51
     - returns explained by a shot of head 0
   * - 50:34
     - head 1
   * - 33:17
     - head 2
   * - 16:0
     - head 3

A count is the number of returns of the rotation that passed their own code
match, had no window overflow and matched the code of a shot of that head.
Each count saturates at 131,071. The lane is not in the record, because the
datagram header gives it. The gate algorithm page gives the counting rules.

Point datagram
--------------

Points leave in UDP datagrams of at most 1,472 payload bytes: an 8-byte
header and up to 122 items. An item is a point or, as the last item only, a
count record.

.. list-table:: Point datagram header
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 3
     - datagram sequence number, incremented by one for every point datagram
   * - 4 to 5
     - point count, 0 to 122. A count record is not counted
   * - 6
     - stale-head mask, bit h set while head h is lost
   * - 7
     - [7] the last item is a count record, [6:3] zero, [2:0] the lane of
       that record

A datagram that a count record closes has byte 7 bit 7 set and ends with the
record. A record taken while no datagram is open goes out alone, with a
point count of 0 and a 20-byte UDP payload. With byte 7 zero a datagram is
exactly as in release 1.0. In the point ring, bit 30 of a slot's descriptor
word is set for a datagram that a record closed, and ``pg_udp_tx`` reads it
from there (point packer page, slot layout).

The Ethernet frame is a standard Ethernet II frame (type 0x0800) with a
20-byte IPv4 header (version 4, IHL 5, TOS 0, identification incremented per
datagram, flags DF, fragment offset 0, TTL 64, protocol 17) and an 8-byte UDP
header. A full datagram has an IPv4 total length of 1,500 and a UDP length of
1,480. A datagram with n points and k records (k is 0 or 1) has a UDP length
of 16 + 12 (n + k). The
IPv4 header checksum and the UDP checksum (over the pseudo-header) are
computed over the buffered datagram before it is sent, as the IP and UDP
wrappers do in "Protocol Wrappers for Layered Network Packet Processing in
Reconfigurable Hardware", Sections 3.3 and 3.4. A flushed frame shorter than
60 bytes is padded to 60 bytes before the FCS.

Command and response datagrams
------------------------------

Host commands arrive as UDP datagrams to the command port. The framing
follows the control cells of the cell wrapper in "Protocol Wrappers for
Layered Network Packet Processing in Reconfigurable Hardware", Section 3.1:
every command carries an opcode and a sequence number, and every accepted
command gets exactly one response. A datagram with a bad IPv4 header checksum
or a bad UDP checksum is dropped before any register changes (Section 3.3 and
3.4 of the same paper).

The sequence number lets you resend a command whose response was lost. A
command from the same source (IPv4 address and UDP port) with the same
sequence number as that source's last answered command is not run again,
and the response kept from the first time is sent again. Any other number
runs the command. You must therefore give every new command a number that
differs from the last one of its source, and a resend must carry the same
number. The decoder compares only the source and the number, so a resend is
answered from the kept response even if its other bytes differ. The rules
of the resend table (four sources, which resets clear it, which commands
are kept) are given on the receive path page.

.. list-table:: Command payload
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - opcode
   * - 1
     - zero
   * - 2 to 3
     - sequence number
   * - 4 to 7
     - register address
   * - 8 to 9
     - length, in 32-bit words
   * - 10 to 11
     - zero
   * - 12 on
     - data words (WRITE only)

.. list-table:: Response payload
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - opcode with bit 7 set
   * - 1
     - status
   * - 2 to 3
     - sequence number of the command
   * - 4 to 7
     - register address
   * - 8 to 9
     - length
   * - 10 to 11
     - zero
   * - 12 to 15
     - rotation at which a write takes effect, or 0xFFFFFFFF
   * - 16 on
     - data words (READ and TRACE_READ only)

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Name
     - Action
   * - 0x01
     - READ
     - read length registers from address
   * - 0x02
     - WRITE
     - write length registers from address
   * - 0x03
     - COMMIT
     - arm the pending parameters and seeds of the head in the address
   * - 0x04
     - RESET
     - reset the domain given in the address
   * - 0x05
     - TRACE_READ
     - read length entries (1 to 121) of the trace capture from entry
       address
   * - 0x06
     - PING
     - respond only

.. list-table:: Status codes
   :header-rows: 1

   * - Status
     - Meaning
   * - 0x00
     - done
   * - 0x01
     - done, applies from the head's rejoin (head lost at commit)
   * - 0x02
     - busy, a commit of that head is still armed
   * - 0x03
     - bad opcode or length
   * - 0x04
     - bad address

.. list-table:: TRACE_READ response
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 11
     - as in every response, with length the number of data words, three
       per entry
   * - 12 to 15
     - TRACE_STATUS as read before the entries, also with status 0x02, and
       0xFFFFFFFF with status 0x03 or 0x04
   * - 16 on
     - entries from the command's address up, each as its words 0, 1 and 2
       (bits 95:64, 63:32 and 31:0 of the entry on the trace capture page)

The command's address (bytes 4 to 7) is the number of the first entry and
its length (bytes 8 and 9) the number of entries. A TRACE_READ answers 0x03
for a length of 0 or above 121, 0x04 when address plus length exceeds
4,096, and 0x02 (busy) while the capture is armed or triggered. Any status
but 0x00 comes with a length of 0 and no data words. An entry at or beyond
TRACE_ENTRIES reads as three zero words.
