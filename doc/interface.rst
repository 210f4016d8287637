Velourite-LLX interface
=======================

Velourite-LLX sends constrained-random TLP streams over a PCIe Gen5 x16 data
link layer and checks what the far end returns. This page gives what you see at
the ports and registers, with every format and rule that you need to verify the
block from outside. The plan (the specification's floorplan, clocking and
derivations) is in the plan document.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.11 GHz, or 1.25 GHz in the 1.25 GHz grade (release 1.4)
   * - ``lnk_clk``
     - in
     - 1
     -
     - link controller clock, 1.0 GHz
   * - ``hst_clk``
     - in
     - 1
     -
     - host fabric clock, 500 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``core_rst_n``, ``lnk_rst_n``, ``hst_rst_n``
     - in
     - 1
     - async
     - active-low domain resets
   * - ``lnk_tx_data``
     - out
     - 576
     - ``lnk_clk``
     - transmit beat
   * - ``lnk_tx_valid``
     - out
     - 1
     - ``lnk_clk``
     - transmit beat valid
   * - ``lnk_tx_ready``
     - in
     - 1
     - ``lnk_clk``
     - link controller takes the beat
   * - ``lnk_rx_data``
     - in
     - 576
     - ``lnk_clk``
     - receive beat
   * - ``lnk_rx_valid``
     - in
     - 1
     - ``lnk_clk``
     - receive beat valid
   * - ``lnk_rx_ready``
     - out
     - 1
     - ``lnk_clk``
     - block takes the beat
   * - ``hst_dn_data``, ``hst_dn_valid``
     - in
     - 128, 1
     - ``hst_clk``
     - stream descriptor download
   * - ``hst_dn_ready``
     - out
     - 1
     - ``hst_clk``
     - block takes the descriptor
   * - ``hst_up_data``, ``hst_up_valid``
     - out
     - 128, 1
     - ``hst_clk``
     - event record upload
   * - ``hst_up_ready``
     - in
     - 1
     - ``hst_clk``
     - host takes the record
   * - ``hst_reg_req``, ``hst_reg_write``
     - in
     - 1, 1
     - ``hst_clk``
     - register request and direction
   * - ``hst_reg_addr``, ``hst_reg_wdata``
     - in
     - 12, 32
     - ``hst_clk``
     - register byte address and write data
   * - ``hst_reg_ack``, ``hst_reg_rdata``
     - out
     - 1, 32
     - ``hst_clk``
     - register acknowledge and read data
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - static, ``scan_clk``
     - scan clock select and shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - ``scan_clk``
     - scan chains

Every valid and ready pair transfers at a rising edge of its clock when both
are 1. A valid output stays 1, with its data unchanged, until the transfer.
The block never drives ``lnk_tx_valid`` with a beat that carries neither a TLP
nor a DLLP. In functional use ``scan_mode`` and ``scan_en`` are 0.

Beats
-----

A beat is 576 bits. Bits 511 to 0 are sixteen data dwords, dword *j* in bits
32 *j* + 31 to 32 *j*. Bits 575 to 512 are the sideband, numbered from bit 512:

.. list-table::
   :header-rows: 1

   * - Sideband bits
     - Field
     - Meaning
   * - 0
     - ``tlp_valid``
     - the data dwords belong to a TLP
   * - 1
     - ``tlp_start``
     - first beat of a TLP
   * - 2
     - ``tlp_end``
     - last beat of a TLP
   * - 3
     - ``nullified``
     - on the last beat: the TLP is nullified
   * - 7 to 4
     - ``end_dw``
     - on the last beat: index of the last header or payload dword
   * - 8
     - ``dllp_valid``
     - the beat carries a DLLP
   * - 56 to 9
     - ``dllp``
     - the DLLP: bits 31 to 0 its four bytes, bits 47 to 32 its CRC-16
   * - 63 to 57
     - reserved
     - 0

The DLLP slot is independent of the TLP in the same beat. A beat with
``tlp_valid`` 0 has all data dwords 0.

TLP layout
----------

A TLP starts on a beat boundary and occupies dwords in this order: the
sequence dword ``{20'h0, seq[11:0]}``, the four header dwords H0 to H3, then
``length`` payload dwords. Its LCRC is always dword 15 of its last beat, and
every other dword after the payload is 0. The ``end_dw`` field of the last
beat is ``(4 + length) mod 16``, and 4 for an MRd, which has no payload. For
lengths 11, 27, 43 and 59 the last beat holds only the LCRC, and ``end_dw`` is
then 15. A TLP therefore takes
ceil((5 + length + 1) / 16) beats, one beat with no payload, and five at the
largest payload of 64 dwords.

The LCRC is CRC-32 with polynomial 0x04C11DB7, initial value 0xFFFFFFFF,
without reflection. It runs over all 512 data bits of every beat of the TLP,
dword 0 first and each dword from bit 31 down, with the LCRC dword counted as 0.
The transmitted LCRC is the inverted final state. A nullified TLP carries the
final state uninverted and has ``nullified`` set on its last beat.

Headers
-------

The streams send three kinds of TLP. All headers are four dwords.

.. list-table::
   :header-rows: 1

   * - Dword
     - MWr (posted) and MRd (non-posted)
     - CplD sent by a stream (completion)
   * - H0
     - ``fmt_type`` (0x60 MWr, 0x20 MRd) in 31:24, ``tag[9]`` in 23,
       ``tag[8]`` in 19, EP in 14, ``length`` in 9:0
     - ``fmt_type`` 0x4A in 31:24, EP in 14, ``length`` in 9:0
   * - H1
     - requester ID ``{12'h000, stream}`` in 31:16, ``tag[7:0]`` in 15:8,
       last BE in 7:4 (0 for length 1, else 0xF), first BE 0xF in 3:0
     - completer ID ``{12'h000, stream}`` in 31:16, status 0 in 15:13,
       byte count ``4 * length`` in 11:0
   * - H2
     - payload seed (address bits 63 to 32)
     - requester ID 0x0100 in 31:16, tag 0 in 15:8, lower address 0 in 6:0
   * - H3
     - address bits 31 to 2 in 31:2, 0 in 1:0
     - payload seed

``length`` is in dwords, 1 to 64. MWr carries tag 0. In every header that
carries a tag, tag bits 9 and 8 are H0 bits 23 and 19 and tag bits 7 to 0 are
the tag byte shown. An MRd carries a tag from
the block's pool of 1,024 and no payload. Payload dword *i* (counted from 0) of
a TLP with seed *s* is ``xs32(s + i)``, where ``xs32(x)`` applies
``x ^= x << 13``, ``x ^= x >> 17`` and ``x ^= x << 5`` to a 32-bit value.

The far end returns every TLP of a stream as received traffic of that stream
(an echo), with the same header and payload, in the order in which the block
sent them. It completes each MRd of length *L* and seed *s* with CplD parts of
at most 16 dwords: part *k* has length ``min(16, L - 16k)``, completer ID
0x0100, requester ID ``{12'h000, stream}``, the MRd's tag, byte count
``4 * (L - 16k)``, lower address ``(address + 64k)[6:0]`` and payload dwords
``xs32(s + 16k + i)``. Its H3 is 0. Parts of one tag arrive in order; parts of
different tags may interleave in any order, with echoes too.

The receive checker sorts traffic as follows: a CplD whose completer ID is
0x0100 is a completion of the block's own MRd, looked up by tag; every other
TLP is an echo of stream ``id[3:0]`` (requester ID for MWr and MRd, completer
ID for CplD) and is compared with the oldest unmatched TLP that the stream
sent: kind, length, tag, seed and address bits 14 to 2. The payload is
regenerated from the seed and length in the echo's own header, also when they
do not match the entry. The address is not compared for a CplD, whose
header carries none. An echo that does not match its entry still consumes it.
An echo that arrives while its stream's queue is empty consumes nothing. A
completion part whose byte count or length does not match its tag in use is
counted as a tag error, and the tag is then freed as if its completion had
ended. Every later part of that completion finds the tag free and is counted
as one more tag error (unknown tag), with stream 0 in its event record.

DLLPs
-----

A DLLP is four bytes B0 to B3 (``dllp[31:24]`` is B0) and a CRC-16 in
``dllp[47:32]``. The CRC-16 uses polynomial 0x100B, initial value 0xFFFF,
without reflection, over the 32 bits from bit 31 down, and is sent inverted.

.. list-table::
   :header-rows: 1

   * - DLLP
     - B0
     - B1 to B3
   * - Ack, Nak
     - 0x00, 0x10
     - B1 0, B2 ``{4'h0, seq[11:8]}``, B3 ``seq[7:0]``
   * - InitFC1 P, NP, Cpl
     - 0x40, 0x50, 0x60
     - ``{2'b00, hdr[7:2]}``, ``{hdr[1:0], 2'b00, data[11:8]}``, ``data[7:0]``
   * - InitFC2 P, NP, Cpl
     - 0xC0, 0xD0, 0xE0
     - as InitFC1
   * - UpdateFC P, NP, Cpl
     - 0x80, 0x90, 0xA0
     - as InitFC1

A received DLLP with a bad CRC-16 or an unknown type is dropped and counted.
B1 of a received Ack or Nak is ignored, and so are bits 7 to 4 of its B2.
The block advertises 0 (infinite) in every InitFC field, because its checker
consumes every TLP, and sends no UpdateFC. Its only brake on receive traffic is
``lnk_rx_ready``.

Data link layer
---------------

Initialization starts when ``CONTROL.LINK_ENABLE`` is 1 and the link is not
held (``STATUS.LINK_HELD``). ``LINK_ENABLE`` only starts it. Writing the bit 0
later has no effect, and only ``lnk_rst_n`` or ``core_rst_n`` takes the link
down (Resets). The block sends InitFC1 P, NP and Cpl in turn in the DLLP
slots, and records the far end's InitFC1 and InitFC2 values as its credit
limits, also those received before ``LINK_ENABLE``. Once it has received
InitFC1 or InitFC2 of all three types it sends InitFC2 P, NP and Cpl in turn.
Until a phase completes, the block sends that phase's InitFC P, NP and Cpl
again, in the same order, 1,024 core cycles after the last of them (0.92 us
at 1.11 GHz, 0.82 us at 1.25 GHz, within the 34 us of the PCI Express Base
Specification), so an InitFC that the far end drops is sent again. A phase
ends only after a whole round, so no InitFC1 follows an InitFC2 and no InitFC
is sent in DL_Active. It enters
DL_Active (``STATUS.DL_ACTIVE``) when it has sent all three InitFC2 and has
received an InitFC2, an UpdateFC or a TLP. No TLP is sent before DL_Active.

Transmit. Sequence numbers start at 0 and step by one for each new TLP. Every
TLP stays in the replay buffer until it is acknowledged. At most 256 TLPs and
512 beats are unacknowledged; new TLPs wait for space. An Ack or Nak with
sequence *n* purges every TLP up to *n*. A Nak then replays every remaining TLP
in order, as stored. The replay timer runs while any TLP is unacknowledged
and restarts at each Ack or Nak that purges. On expiry (``REPLAY_TIMEOUT``
core cycles) it starts a replay of everything unacknowledged. During a replay
the timer is held at 0, and it counts again from the replay's last beat.
An Ack or Nak naming a sequence number that was never sent or is already
purged (other than the last purged one) is a DLLP error and changes nothing.
New TLPs wait while a replay runs. A new TLP whose beats are still being sent
when a Nak is decoded is ended with ``nullified`` and taken back, and is sent
again after the replay under the same sequence number. A replay-timer expiry
treats it the same way.

Receive. The block takes every beat and counts it in counter 3 while
``lnk_rst_n`` and ``core_rst_n`` are high, also before ``LINK_ENABLE`` and on
a held link. The next expected sequence number starts at 0. A TLP with a good
LCRC and the expected number is accepted, checked and acknowledged. One with a good
LCRC and an earlier number (a duplicate, 1 to 2,048 behind) is dropped and
acknowledged again. One with a later number is dropped, counted as a sequence
error, and answered with a Nak unless a Nak is already outstanding. A TLP with
a bad LCRC is dropped, counted, and answered the same way. A nullified TLP with
the uninverted LCRC is dropped silently. Until initialization has received InitFC1 of all
three types, received TLPs and Acks and Naks are ignored and not counted, so a
link held after a core reset stays silent. A Nak is outstanding from the time it
is scheduled until the next TLP is accepted. An Ack or Nak names the last
accepted sequence number (4095 before the first). Acks are sent within
``ACK_DELAY`` core cycles of the first unacknowledged accepted TLP.

DLLP slot priority, highest first: Nak, the InitFC of initialization, Ack.
Every beat leaves with a fresh DLLP slot, replayed beats too, so a replay never
resends an old Ack.

Credits. For each type (P, NP, Cpl) the block keeps a header and a data limit
(8 and 12 bits) from InitFC and UpdateFC, and the credits that it has consumed
since initialization. A TLP needs one header credit and ``ceil(length / 4)``
data credits (none for MRd). It may issue when
``(limit - (consumed + need)) mod 2^N <= 2^(N-1)`` for each field, and always
when the field's InitFC value was 0. An MRd needs a free tag as well, and any
TLP needs space in its stream's reference queue (fewer than 128 unmatched
TLPs).

Streams
-------

Each stream has a descriptor, loaded through the download port as one 128-bit
word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``stream``
     - stream number, below ``STREAMS``; other values are ignored
   * - 7:4
     - ``opcode``
     - 0 loads the descriptor; other values are ignored
   * - 15:8
     - ``kinds``
     - four 2-bit entries: 0 MWr, 1 MRd, 2 CplD, 3 reserved (sent as MWr)
   * - 22:16
     - ``len_min``
     - least length in dwords, 1 to 64
   * - 29:23
     - ``len_max``
     - largest length in dwords, 1 to 64
   * - 63:32
     - ``seed``
     - generator seed; 0 is taken as 1
   * - 95:64
     - ``addr_base``
     - base address; bits 1:0 are ignored
   * - 111:96
     - ``addr_mask``
     - mask on the dword offset
   * - 127:112
     - ``count``
     - TLPs to send; 0 sends without end

The generator keeps a 32-bit state *x*, set to ``seed`` at the load. For each
header it steps ``x = xs32(x)`` and takes *r* = *x*:

- kind: entry ``r[31:30]`` of ``kinds``;
- length: with ``range = len_max - len_min`` (0 if negative) and *m* the
  smallest value of the form 2^k - 1 not below ``range``, ``v = r[6:0] & m``,
  less ``range + 1`` if above ``range``; the length is ``len_min + v``;
- address: ``address[31:2] = addr_base[31:2] + (r[22:7] & addr_mask)``,
  modulo 2^30;
- seed of the payload: *r*.

A stream runs while ``CONTROL.RUN`` and its ``STREAM_ENABLE`` bit are 1, a
descriptor has been loaded, and ``count`` is 0 or above its issued TLPs. The
arbiter grants at most one TLP per core cycle, in round-robin order over the
eligible streams, so a stream that stays eligible is granted within
``STREAMS`` grants. Headers leave each stream in the order generated.

A descriptor is applied when it leaves the download FIFO, also to a running
stream: the stream's prefetched headers are discarded, its issued count returns
to 0, and every later TLP of the stream follows the new descriptor. TLPs issued
before the load are still checked against their reference-queue entries.

Registers
---------

The register port uses a four-phase handshake. The host sets
``hst_reg_addr``, ``hst_reg_write`` and ``hst_reg_wdata`` at the latest in the
``hst_clk`` edge at which it raises ``hst_reg_req``, and holds all four until
``hst_reg_ack`` rises. The block raises ``hst_reg_ack`` with the read data on
``hst_reg_rdata``, valid while the acknowledge is 1. The host then lowers ``hst_reg_req``, and the block lowers
``hst_reg_ack``. A new request may start once the acknowledge is 0. Addresses
are byte addresses; bits 1:0 are ignored. Unlisted addresses and unlisted bits read 0, and
writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - by revision
     - 0x4C4C5801 in revision 1, 0x4C4C5802 in revision 2
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - 0 ``LINK_ENABLE``, 1 ``RUN``, 2 ``UPLOAD_ENABLE``, 3 ``CLEAR_COUNTERS``
       (revision 2, write only, reads 0)
   * - 0x008
     - ``STATUS``
     - RO
     -
     - 0 ``DL_ACTIVE``, 1 ``LINK_HELD``, 2 ``DL_INIT``, 3 ``REPLAYING``,
       4 ``UNACKED``, 5 ``IDLE`` (no stream running, no TLP unacknowledged,
       every reference queue empty, no tag in use), 12:8 region enables
       (``gen``, ``tx``, ``rx``, ``fifo``, ``ctrl``)
   * - 0x00C
     - ``STREAM_ENABLE``
     - RW
     - 0
     - bit *s* enables stream *s*
   * - 0x010
     - ``INJECT``
     - RW, self-clearing
     - 0
     - 0 ``LCRC``, 1 ``SEQ``, 2 ``POISON``, 3 ``NAK``
   * - 0x014
     - ``REPLAY_TIMEOUT``
     - RW
     - 0x0200
     - 15:0 core cycles
   * - 0x018
     - ``ACK_DELAY``
     - RW
     - 0
     - 7:0 core cycles
   * - 0x040 + 4 *k*
     - ``COUNTER[k]``
     - RO, write clears
     - 0
     - event counter *k*, 32 bits, wraps
   * - 0x100 + 4 *s*
     - ``ISSUED[s]``
     - RO
     - 0
     - TLPs issued by stream *s* since its descriptor was loaded, 32 bits,
       wraps

The register set has two revisions, and ``ID`` tells you which one a block
has:

.. list-table::
   :header-rows: 1

   * - Revision
     - Releases
     - ``ID``
     - Change
   * - 1
     - 1.0, 1.1
     - 0x4C4C5801
     -
   * - 2
     - 1.2, 1.3, 1.4
     - 0x4C4C5802
     - ``CONTROL.CLEAR_COUNTERS``

Release 1.4, the 1.25 GHz grade, has release 1.3's registers and ``ID``, so
``ID`` does not tell the two grades apart. Three fields count core cycles, so
their time follows the grade, and software must learn the grade from the
chip:

.. list-table::
   :header-rows: 1

   * - Field
     - At 1.11 GHz
     - At 1.25 GHz
   * - ``REPLAY_TIMEOUT`` at its reset value, 0x0200
     - 461.3 ns
     - 409.6 ns (0x0240 gives 460.8 ns)
   * - ``ACK_DELAY`` at its largest value, 255
     - 229.7 ns
     - 204.0 ns
   * - event record time stamp, one count; 2^32 counts
     - 0.9009 ns; 3.869 s
     - 0.800 ns; 3.436 s

Error injection. A bit written 1 to ``INJECT`` arms one injection, and reads 1
until it is applied. Writing 0 to an armed bit has no effect. ``LCRC`` inverts
bit 0 of the LCRC of the next new TLP, in the transmitted copy only. ``SEQ`` sends the next new TLP with its sequence
number plus one, in the transmitted copy only. Its LCRC covers the altered number, so the far
end sees a sequence error, not an LCRC error. ``POISON`` sets EP in the next
new TLP, stored copy included. ``NAK`` sends a Nak for the last accepted
sequence number in the next DLLP slot. The replay buffer keeps the correct
copy, so each injection is recovered by the far end's Nak and the replay.

Each bit applies to the first new TLP that reaches the point where the bit is
taken after the write. ``LCRC`` and ``SEQ`` are taken when the TLP's first
beat is sent, ``POISON`` when its LCRC computation starts, several beats ahead
of the output, so ``POISON`` can land on a later TLP than ``LCRC`` and ``SEQ``
armed by the same write. An ``LCRC`` or ``SEQ`` injection is used up only when
its TLP is sent whole, so a TLP that is nullified carries it again when it is
sent again. Its nullified copy already carries the altered number of ``SEQ``,
but not the inverted bit of ``LCRC``: its LCRC is the uninverted final state
over the beats as sent.

.. list-table::
   :header-rows: 1

   * - *k*
     - Counter
     - *k*
     - Counter
   * - 0
     - TLPs sent (new, not replayed), once each, also when nullified and sent
       again
     - 8
     - LCRC errors received
   * - 1
     - beats sent, DLLP-only beats included
     - 9
     - DLLP errors (CRC, type, Ack or Nak out of range)
   * - 2
     - TLPs accepted
     - 10
     - sequence errors received
   * - 3
     - beats received
     - 11
     - order errors (echo that matches no reference entry, or an empty queue)
   * - 4
     - Naks sent
     - 12
     - payload errors, one for each TLP with at least one wrong payload dword
   * - 5
     - Naks received in range (one out of range counts in 9 only)
     - 13
     - tag errors (unknown tag, byte count or length mismatch)
   * - 6
     - replays that resend at least one TLP
     - 14
     - poisoned TLPs accepted
   * - 7
     - replay timer expiries
     - 15
     - event records dropped

A write to ``COUNTER[k]`` clears that counter. In revision 2, a ``CONTROL``
write with ``CLEAR_COUNTERS`` at 1 clears all sixteen counters in the core
cycle in which the write is served, and bits 0 to 2 of the same write are
stored as usual. Revision 1 ignores bit 3. A clear in the cycle in which a
counter counts leaves it at 0. A read returns the value in the core cycle in
which the request is served; its order against events is free.

Event records
-------------

With ``CONTROL.UPLOAD_ENABLE`` set, each error event (counters 5 and 7 to 13)
sends one 128-bit record on the upload port: event number in 7:0, stream in
11:8, sequence number in 23:12, tag in 33:24, 0 in 63:34, the core cycle count
in 95:64, and 0 in 127:96. The cycle count starts from 0 when the
``core_rst_n`` synchronizer releases, two core cycles after ``core_rst_n`` rises. When the
upload FIFO is full the record is dropped and counter 15 counts it.

.. list-table::
   :header-rows: 1

   * - Event (*k*)
     - Stream
     - Sequence number
     - Tag
   * - Nak received (5)
     - 0
     - the Nak's
     - 0
   * - replay timer expiry (7)
     - 0
     - the oldest unacknowledged TLP's
     - 0
   * - LCRC error (8)
     - 0
     - the one in the dropped TLP
     - 0
   * - DLLP error (9)
     - 0
     - the Ack's or Nak's when it is out of range, else 0
     - 0
   * - sequence error (10)
     - 0
     - the one in the dropped TLP
     - 0
   * - order error (11)
     - the echo's
     - the echo's
     - the tag in the echo's header
   * - payload error (12)
     - the echo's, or for a completion the stream that owns its tag
     - the TLP's
     - the tag in the TLP's header
   * - tag error (13)
     - the stream that owns the tag, 0 for an unknown tag
     - the completion's
     - the completion's

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Where requests meet
     - Outcome
   * - Counter clear and count in one cycle
     - the counter is 0
   * - Register read and count in one cycle
     - either value; order free
   * - Descriptor load to a running stream
     - applied at once, prefetched headers discarded, earlier TLPs still checked
   * - Two streams eligible in one cycle
     - round robin from the stream after the last grant
   * - Tag allocation and byte-count write-back on one bank
     - both take effect; each lookup sees every earlier write
   * - Completion parts of one tag back to back
     - each part is checked against the byte count left by the one before,
       and every part behind a failed one is an unknown-tag error
   * - New TLP writes and a replay on the replay banks
     - new writes wait until the replay has read its last beat
   * - Reference-queue write and read of one stream
     - an echo is compared only with entries written before it arrived; an
       echo of an empty queue is an order error
   * - Nak and Ack due in one DLLP slot
     - the Nak is sent; the Ack follows
   * - Download and register write in one cycle
     - independent

Resets
------

Each reset is asserted asynchronously and must stay low for at least 64 ns
with every clock running. No port takes a transfer while the logic behind it
is in reset: ``lnk_tx_valid``, ``lnk_rx_ready``, ``hst_dn_ready`` and
``hst_up_valid`` are 0 while any reset that clears their FIFO is low, and
``hst_reg_ack`` is 0 while ``hst_rst_n`` or ``core_rst_n`` is low.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``lnk_rst_n``
     - the data link layer goes down: sequence numbers, replay buffer, Ack
       state, credit limits and consumed credits return to their initial
       values; the reference queues and tags in use are flushed; both link
       FIFOs are cleared; streams hold and keep their descriptors, each goes
       on with its next header, and TLPs flushed by the reset stay counted in
       ``ISSUED``; initialization restarts after release if ``LINK_ENABLE`` is
       1
   * - ``hst_rst_n``
     - the host FIFOs and the register handshake are cleared; registers,
       counters and streams keep their state
   * - ``core_rst_n``
     - all core state and registers return to reset values; all FIFOs are
       cleared; if the link had been started since the last ``lnk_rst_n``,
       ``STATUS.LINK_HELD`` is set and the link stays inactive until the next
       ``lnk_rst_n``

At power-up you must assert all three resets together, because the record of
a started link lives in the ``lnk_clk`` domain and is random until
``lnk_rst_n`` clears it. After all resets are released the block is idle, with
``LINK_HELD`` 0. If ``core_rst_n`` falls within 2 ns of the link starting, the
value of ``LINK_HELD`` after it is free; no DLLP has left the block by then, so
either value is safe. A register access or a descriptor still crossing when
``hst_rst_n`` falls may or may not take effect. A register request still held
when ``core_rst_n`` falls is served from the start after the core leaves
reset, with the address and data then on the port, and acknowledged then, so
a write served before the reset is written again.

Clocks and memories
-------------------

Each memory port takes its clock from the regional gate of the region that
uses it, or from ``lnk_clk`` for the link ends of the link FIFOs. From release
1.3 on, every memory clock pin also has a clock gate of its own, in the
memory's wrapper, that passes a clock edge only in a cycle with an access on
that port:

.. list-table::
   :header-rows: 1

   * - Memories
     - Port clock
     - Gate enable
   * - replay data and framing (``llx_sram_256x128``, ``llx_sram_256x64``)
     - ``tx`` gate
     - bank access (write or replay read)
   * - tag table and byte counts (``llx_sram_256x64``, ``llx_sram_256x32``)
     - ``rx`` gate
     - bank access (lookup, allocation or write-back)
   * - reference queues (``llx_regfile_128x64``), write port
     - ``gen`` gate
     - entry write
   * - reference queues, read port
     - ``rx`` gate
     - entry read
   * - transmit FIFO (``llx_regfile_64x64``), write and read port
     - ``fifo`` gate, ``lnk_clk``
     - beat write, beat read
   * - receive FIFO, write and read port
     - ``lnk_clk``, ``fifo`` gate
     - beat write, beat read

A port's read data appears in the cycle after its access, as before, and
holds until the next access of that port, so the function, the ports and the
register map are those of release 1.2. In shift mode ``scan_en`` opens every
memory clock gate, as it opens the regional gates. The core clock's insertion
and skew limits apply at the memory clock pins, after these gates.

