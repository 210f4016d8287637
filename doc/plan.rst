Velourite-LLX plan
==================

Velourite-LLX is the PCIe Gen5 x16 link-layer exerciser of the emulator
speed-bridge chip. The chip places four copies, one per emulated port, so the
block is built and signed off as one flat hard macro (``velourite_llx``) in
ASAP7 with a core clock of 1.11 GHz. Stream generators issue constrained-random
TLPs, the transmit side numbers, protects and keeps them for replay, and the
receive checker compares what the far end returns with what was sent. What you
see at the ports and registers is specified in *Velourite-LLX interface*. This
document gives the design behind those ports, its floorplan and clocking, and
the sizes and margins that follow from them.

Design
------

``core_clk`` reaches five regions, each through one clock gate at a tap of a
balanced trunk. The link ends of the two link FIFOs run on ``lnk_clk`` and the
host ends of the host FIFOs and the register port run on ``hst_clk``.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Region
     - Units
     - Macros
   * - ``gen``
     - ``STREAMS`` stream generators (head header and prefetched next header),
       credit consumed counters and eligibility, round-robin issue arbiter,
       tag allocation and the ``tag_busy`` vector
     - write ports of the reference queues
   * - ``tx``
     - TLP build and payload expansion, sequence numbers, LCRC, error
       injection, DLLP transmit and the data link state machine with its
       InitFC repeat counter, replay buffer
       with Ack purge, Nak rewind and replay timer, start-beat table
     - replay data 8 x ``fakeram_256x128``, framing 2 x ``fakeram_256x64``
   * - ``rx``
     - beat parse, DLLP CRC-16 check and decode, credit limits, LCRC check,
       receive sequence and Ack/Nak scheduling, reference-queue order check,
       tag and byte-count tables, payload compare
     - tag table 4 x ``fakeram_256x64``, byte counts 4 x ``fakeram7_256x32``,
       read ports of the reference queues
   * - ``fifo``
     - core ends of the transmit and receive link FIFOs (576 bits by 64
       entries, Gray pointers), including the receive FIFO read register
     - 18 x ``fakeregfile_64x64``, nine per direction
   * - ``ctrl``
     - registers, stream descriptors, event counters, event records, core ends
       of the host FIFOs
     - none

Each stream has one ``fakeregfile_128x64`` reference queue, written from the
``gen`` gate and read from the ``rx`` gate. An entry holds the kind in bits
1:0, the length in 8:2, the tag in 18:9, the seed in 50:19 and address bits
14 to 2 in 63:51. Its pointers have 7 address bits and a wrap bit. ``gen`` owns
the write pointer and ``rx`` the read pointer.

Transmit runs west to east. A descriptor from ``ctrl`` programs a generator,
the arbiter grants at most one TLP per core cycle, and ``tx`` builds the beats
and writes each beat into the replay buffer and the transmit FIFO in the same
cycle. Receive runs east to west. The receive FIFO feeds ``rx``, which returns
Acks and Naks to ``tx``, credit limits to ``gen`` and events to ``ctrl``.

Sizing and outline
------------------

The sizing parameter ``STREAMS`` (``llx_pkg``, range 3 to 10) was set once
after trial synthesis to bring the synthesized count nearest 85,000 cells, and
RTL freeze fixed it at 6. Each stream adds a generator and a reference queue,
so the block has 36 + ``STREAMS`` macros, 42 as built.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
   * - ``fakeram_256x128``
     - replay data
     - 16.72 x 84.00
     - 1,404.5
     - 8
     - 11,235.8
   * - ``fakeram_256x64``
     - replay framing, tag table
     - 16.72 x 42.00
     - 702.2
     - 2 + 4
     - 4,213.4
   * - ``fakeram7_256x32``
     - byte counts
     - 8.36 x 42.00
     - 351.1
     - 4
     - 1,404.5
   * - ``fakeregfile_128x64``
     - reference queues
     - 8.36 x 33.60
     - 280.9
     - 6
     - 1,685.4
   * - ``fakeregfile_64x64``
     - link FIFOs
     - 8.36 x 28.00
     - 234.1
     - 18
     - 4,213.4
   * - Total
     -
     -
     -
     - 42
     - 22,752.6

The outline is a rectangle 1.3 tall by 1 wide at 66% utilization, counting
standard cells (tree and repair buffers included) and macros. The first
outline was derived before synthesis at the planned 8 streams (44 macros,
23,314 um2). With about 14,000 um2 of cells the core needed
(23,314 + 14,000) / 0.66 = 56,537 um2, a width of sqrt(56,537 / 1.3) =
208.5 um and a height of 271 um, which gave a first outline of 208 x 270 um.

The frozen outline replaced it at RTL freeze and is the outline of every
layout since. It comes from the measured area of the six-stream RTL:
14,021 um2 of standard cells with their scan flops, 12% more for tree and
repair buffers, and 22,753 um2 of macros. The allowance has to cover the hold
buffers at the macro inputs, which synthesis does not see (DR-20 in
*Velourite-LLX design review*). At 66% the core needs
(14,021 x 1.12 + 22,753) / 0.66 = 58,267 um2, or 211.7 x 275.2 um. Rounded
up to whole sites and rows and with a margin of 0.54 um on each side, the die
is 212.814 x 276.480 um (1,020 rows of 3,921 sites, a core of 58,311.5 um2).

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Die area (um2)
     - Basis
   * - first
     - 208 x 270
     - 56,160
     - 8 streams, estimated cell area
   * - frozen
     - 212.814 x 276.480
     - 58,838.8
     - 6 streams, measured cell area at RTL freeze

The north and east macro bands keep their distance from the north and east
edges of the first outline, so they moved 6.48 um north and 4.81 um east. The
other macros kept their first coordinates. All coordinates below are for the
frozen outline.

Floorplan
---------

Macros stay in R0 (pins on the west face) or MY (pins on the east face), with
pins on M4. Stacked macros keep 1 um apart, every pin face has a channel of at
least 5 um, and back-to-back pairs share their pinless faces. The floorplan
script checks these rules and the overlaps.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Band
     - Position
     - Contents
   * - North
     - y 191.5 to 275.5
     - replay data as two groups of four ``fakeram_256x128`` in back-to-back
       pairs, x 6.0 to 78.9 and x 133.9 to 206.8, each with three 6.0 um
       channels. Clock corridor at x 84.9 to 127.9 with the ``core_clk`` port
       at x 106.4
   * - East
     - x 162.3 to 212.8, y 0 to 183
     - link strip at x 202.8 to 212.8 for the ``lnk_clk`` port registers,
       then three macro columns at x 167.7, 181.1 and 194.5, each 8.36 um,
       with 5.0 um channels between them. Transmit FIFO (3 x 3) at y 97.0 to
       183.1, receive FIFO (3 x 3) at y 2.0 to 88.1, and the ``fifo`` tap in
       the 8.9 um seam between them
   * - Framing
     - x 135.8 to 157.8, y 97.0 to 182.0
     - the two framing macros stacked at x 141.1, pins west, with a 5.28 um
       channel
   * - South
     - x 10.0 to 157.8, y 2.0 to 44.0
     - tag table and byte counts as four back-to-back pairs (one per bank)
       with five channels of 9.5 um
   * - West-center
     - x 10.0 to 37.0, y 46.0 to 184.0
     - reference queues, pins east, in a column of four at x 10.0 and a
       column of two at x 23.5 (y 46.0 to 114.3), with a channel of 5.13 um.
       The column of four is 4 x 33.6 + 3 x 1.1 = 137.7 um tall. The slots of
       a third column at x 37.0 are used only at 9 or 10 streams
   * - West edge
     - x 0 to 10.0, y 0 to 183
     - host strip with the ``hst_clk`` port registers, host pins along
       y 10.0 to 180.0
   * - Center
     - x 37.0 to 162.3, y 46.0 to 190.0
     - ``ctrl`` to the north-west, ``gen`` to the west, ``tx`` to the
       north-east and ``rx`` to the south-east

The 576-bit transmit and receive buses stay in their own halves of the east
band on M4 to M6, so they do not cross the trunk branch that runs along the
seam to the ``fifo`` tap. Wires cross the FIFO columns on M6 over the macros,
which block M1 to M4 only. About 576 wires pass over each column, which uses
43% of the 1,343 M6 tracks in the 86 um height of a FIFO block.

Pins are placed on M4 and M6 on the east and west edges and on M5 and M7 on
the north edge. Every edge has ample room:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span
     - Tracks in the span (M4 / M6 or M5 / M7)
   * - East
     - link transmit and receive
     - 1,156
     - two halves of 86 um, 578 pins each
     - 1,791 / 1,343 per half
   * - West
     - download, upload, register port
     - 339
     - y 10 to 180
     - 3,541 / 2,656
   * - North
     - clocks, resets, scan
     - 57
     - 212.8 um
     - 4,433 / 3,325

Even at one pin on every second track, one half of the east edge offers 895
slots on M4 and 671 on M6 for its 578 pins. The pins as placed fill only
part of each span (*Velourite-LLX integration*, Outline and pins). The link
strip (1,830 um2) holds the 1,156 port registers, about 421 um2 of scan
flops, plus their hold buffers.

Signal routing uses M2 to M7. Power uses M1 and M2 rails, M5, M6 and M7
straps, and M8 and M9 straps that carry the supply pins (see Power). The
trunk is routed first, on M6 and M7, under a rule of double spacing and a
width of 0.16 um: the kit's width table on M6 and M7 allows 0.032 um and then
0.16 um, so no wire of exactly double width exists, and 0.16 um is the least
width above it. The spacing is twice the 0.072 um that a wire that wide
needs.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Entry
     - Drives
   * - ``core_clk``
     - 0.9009 ns (0.800 ns in the 1.25 GHz grade)
     - north edge, x 106.4
     - the five regional gates and the ungated branch
   * - ``lnk_clk``
     - 1.000 ns
     - north edge, x 204.8
     - link strip and the link ends of both link FIFOs
   * - ``hst_clk``
     - 2.000 ns
     - north edge, x 8.0
     - host strip, the host ends of the host FIFOs and the register port
   * - ``scan_clk``
     - 10.0 ns
     - north edge, x 102.4
     - all three trees in shift mode

The functional clocks are asynchronous to each other. A clock mux
(``llx_clock_mux``) at each root selects ``scan_clk`` when ``scan_mode`` is 1.
From the ``core_clk`` root the trunk runs down the corridor and the middle of
the die to five taps, one per region, and reaches the ``fifo`` tap along the
seam between the FIFO blocks. Each tap feeds one ``llx_clock_gate``, whose
enable comes from a flop in ``llx_clock_ctrl`` placed beside the gate. The
enable flops with their hold counters and ``clocked`` flops, the event
timestamp, the core side of the reset logic and the wake-up synchronizers with
their compares sit on an ungated branch that is balanced to the regional leaf
arrival. They are under 200 flops, so far more than the required 85% of the
``core_clk`` flops are behind a gate.

The insertion delay must stay at or below 380 ps at every flop and SRAM at SS
with the 5% late derate, so the ceiling before derate is 380 / 1.05 = 362 ps.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ps)
   * - root mux and trunk to the taps
     - 160
   * - regional gate
     - 40
   * - regional tree
     - 145
   * - total before derate
     - 345
   * - total with the 5% derate
     - 362
   * - requirement
     - 380

The split leaves 18 ps. Tap arrivals must be within 20 ps of each other at each
corner, and the skew over all ``core_clk`` flops and SRAMs must stay within
60 ps, so the spread of each regional tree, gate included, gets about 40 ps.

The routed trees meet these targets at SS:

.. list-table::
   :header-rows: 1

   * - ``core_clk`` figure at SS
     - Target (ps)
     - Run J (ps)
     - Run H (ps)
   * - insertion at every flop and SRAM, with the late derate
     - at most 380
     - 313.4
     - 298.4
   * - spread over all flops and SRAMs
     - at most 60
     - 25.4
     - 28.9
   * - spread of the tap arrivals
     - at most 20
     - 9.4
     - 12.2

Run J's figures are from the trunk report of the release 1.0 run, on the
sign-off extraction of the final layout. Run H's are from the flow's report
on the router's own extraction, which gives the trunk's wide wires less
resistance.

The ungated branch is balanced to the leaves, not to the taps. An enable flop
at tap arrival (160 ps) would sit 185 ps from the leaves and break the 60 ps
skew (DR-16). With the flop at the leaves, its path to the gate loses 185 ps of
the period, which leaves ample time. The enable launches at 362 ps with the late
derate and the gate captures at 152 ps with the early derate, so the path has
900.9 + 152 - 362 - 27 = 664 ps. Clock-to-Q (about 58 ps at SS) and the ICG
setup (about 46 ps) leave about 560 ps for the short wire, so each enable flop
drives its gate directly.

Regional enables
----------------

A region's enable flop is set while any of its wake sources is active and for
4 cycles after the last one. When ``clock_on`` is 1 in a cycle, the region is
clocked at the edge that ends that cycle, and ``clocked`` is ``clock_on``
delayed by one cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Region
     - Wake sources
   * - ``gen``
     - ``gen`` busy, any stream running, a descriptor offered, a tag release
       offered
   * - ``tx``
     - ``tx`` busy (replay buffer not empty, DLLP or InitFC pending), TLPs
       unacknowledged, an issue offered, any stream running, Ack or Nak owed,
       DLLP present at the receive FIFO read register, ``rx`` open, link
       initialization due, injection armed
   * - ``rx``
     - ``rx`` busy (including pending tag-table writes), receive FIFO not
       empty, an allocation offered, Ack or Nak owed, a tag release offered
   * - ``fifo``
     - receive FIFO not empty, transmit FIFO write offered, transmit FIFO not
       empty, ``tx`` open
   * - ``ctrl``
     - ``ctrl`` busy, register request pending, download FIFO not empty, any
       other region open

The hold of 4 cycles covers the one-cycle lag of each registered ``busy`` flag
and of the enable flop, so a region never closes between taking work and
raising ``busy``. The two further cycles keep a gate from toggling when traffic
pauses briefly. Every enable is forced on while any core-side reset is
asserted, so synchronous resets see clock edges, and in shift mode every gate
is open through its test enable (``scan_en``).

Transfers between regions follow four rules, so that a closed region never
loses or repeats a transfer:

1. On every valid/ready pair the sender ANDs its valid with its own
   ``clock_on`` and the receiver ANDs its ready with its own ``clock_on``. A
   transfer happens at an edge when both were 1 in the cycle before it, and
   valid stays high with stable data until the transfer.
2. A one-cycle pulse that leaves a region (``ev_*``, ``rec_valid``,
   ``ack_sent``, ``nak_sent``, ``ack_nak_valid``, ``inject_done``) is
   registered in the sender and ANDed with the sender's ``clocked``.
3. Levels (status, pointers, limits, ``tag_busy``) need no masking, because a
   closed region holds its flops.
4. Each region drives a registered ``busy`` while it has work in flight that
   must finish.

The wake sources above make every pulse land in an open receiver. For example,
``tx`` opens whenever ``rx`` is open, so the ``ack_nak_valid`` pulse that
``rx`` registers is always seen, and ``ctrl`` opens whenever another region is
open, so no event is lost.

Pipelines
---------

Issue loop
~~~~~~~~~~

Credit check, stream choice and credit decrement close in two core cycles. A
header is eligible when its type has the credits, its stream's reference queue
has space (fewer than 128 entries) and, for an MRd, the tag at the allocation
pointer is free. In cycle 1 each generator registers two such bits for its
head and two for its prefetched next header. The exact bit tests the
registered headroom. The reserve bit tests the headroom less one largest TLP
(1 header credit and 16 data credits), with one more queue entry and, for an
MRd, the tag after the pointer as well.

In cycle 2 the arbiter makes the round-robin choice and applies the decrement,
sets the tag busy bit and writes the reference queue. The generator granted
last is judged by its next header's reserve bit and every other generator by
its exact bit. Because cycle 1 of the same cycle did not see the previous
grant, the exact bits miss that grant's charge, so in the cycle after a grant
a generator is granted only if its reserve bit passes as well. When the
round-robin choice falls on a generator that passes on its exact bit alone,
the cycle is left without a grant and the round-robin pointer stays, and in
the next cycle the exact bits, which then include the charge, decide. An
eligible generator is therefore granted within ``STREAMS`` grants, at the cost
of one idle cycle whenever the choice falls on a generator that only its
reserve holds back. To fit cycle 2, the consumed-plus-need sum can be formed for
every candidate in parallel with the choice, so that the grant selects a sum
instead of waiting for an adder. The RTL asserts that consumed credits never
pass the limit, that no reference queue overflows and that no tag is issued
twice.

NAK path
~~~~~~~~

A Nak reaches the first replayed beat in 8 core cycles, from the receive
FIFO's read data to the transmit FIFO's write data. No cycle is spare and no
stage may be added.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Edge
     - Region
     - Work registered at that edge
   * - 1
     - ``fifo``
     - receive FIFO read register
   * - 2
     - ``rx``
     - DLLP CRC-16 check and decode, ``ack_nak_valid``
   * - 3
     - ``tx``
     - Nak decode, purge and rewind, the TLP in progress ended as nullified
       and taken back, new replay writes stopped
   * - 4
     - ``tx``
     - sequence-to-beat lookup in the 256-entry start-beat table
   * - 5
     - ``tx``
     - replay macro address register
   * - 6
     - ``tx``
     - macro read (218 ps, 240 ps with the 10% macro derate)
   * - 7
     - ``tx``
     - read register and bank select
   * - 8
     - ``tx``
     - ``txf_data`` with a fresh DLLP slot. The FIFO's macro write is the next
       stage

Two RTL assertions measure the path. One in ``tx`` checks that the first
replayed beat reaches ``txf_valid`` within 6 cycles of ``ack_nak_valid``, and
one in ``rx`` checks that ``ack_nak_valid`` follows the FIFO beat by one
cycle. The DLLP error pulses of ``tx`` (Ack or Nak out of range) and ``rx``
(CRC or type) are both registered at edge 3, so they never meet on counter 9,
which takes their OR (DR-22). The longest cycle is the macro read. After the 240 ps read, 27 ps of
uncertainty, up to 60 ps of skew and the setup, about 560 ps remain for the
bank select and the wire from the farthest replay macro, about 220 um away.

LCRC
~~~~

The LCRC takes three pipeline cycles per beat. The first forms the
contribution of each dword (at most 32 inputs per output bit, five XOR
levels), the second XORs the 16 parts (four levels), and the third folds the
beat into the state::

   state_next = (first_beat ? lcrc_shift(LCRC_INIT) : lcrc_shift(state)) ^ contribution

The contribution is ``lcrc_data`` of the beat with the LCRC dword zeroed. The
fold has at most 32 state inputs per bit, then one XOR and a mux, so the state
loop closes in one cycle. The transmitted LCRC is the inverted final state,
and a nullified TLP carries the final state uninverted. ``rx`` checks with the
same module (``llx_lcrc``).

Buffer sizes
------------

The core moves one beat per core cycle, 1.111 beats/ns or 71.1 GB/s, and the
link moves one beat per ``lnk_clk`` cycle, 1.0 beat/ns or 64 GB/s. The
figures below use about 4 ns for a pointer to cross in either direction (its
register, two synchronizer stages and one cycle of sampling).

.. list-table::
   :header-rows: 1

   * - Buffer
     - Size
     - Covers at line rate
   * - link FIFOs
     - 64 beats
     - a pointer round trip of 12 beats
   * - host FIFOs
     - 4 words
     - half of a pointer round trip of 7.3 words
   * - reference queue
     - 128 entries per stream
     - an echo loop of 128 ns (one stream of one-beat TLPs)
   * - tags
     - 1,024
     - a completion loop of about 2 us
   * - replay buffer
     - 512 beats, 256 TLPs
     - an Ack loop of 512 ns (256 ns with one-beat TLPs)

Link FIFOs. A beat written into the transmit FIFO reaches the link end after
the write pointer register (0.9 ns), the crossing and synchronizer (3 ns), and
the macro read and port register (2 ns). The freed entry returns to the core
end after the read pointer register (1 ns), the synchronizer (2.7 ns) and the
full compare (0.9 ns). The round trip of about 10.5 ns is 12 beats at the core
rate. The other 52 beats let the transmit FIFO keep the link busy for 52 ns
when the core pauses, for example for the 8-cycle Nak turnaround. On the
receive side the same spare lets the checker stop for 52 ns before
``lnk_rx_ready`` falls. The backlog then drains at 1.111 - 1.0 = 0.111
beats/ns, or 52 beats in about 470 ns. In the 1.25 GHz grade the core moves
1.25 beats/ns, and the backlog drains at 0.25 beats/ns, in about 210 ns. The
depth also matches the ``fakeregfile_64x64`` macro.

Host FIFOs. A download word is seen by the core end after the write pointer
register (2 ns) and its synchronizer (2.7 ns), and the freed entry returns
after the read (0.9 ns), the read pointer register (0.9 ns), the ``hst_clk``
synchronizer (6 ns) and the ready register (2 ns). The round trip of 14.5 ns
is 7.3 ``hst_clk`` cycles, so 4 words carry about one word every two host
cycles. That is far more than descriptors and event records need, and it
saves 1,024 flops and their enable muxes against 8 words. The
upload FIFO drains at 0.5 words/ns while records can arrive two per core
cycle, so a long burst of errors drops records, and counter 15 counts them.

Reference queue. Inside the block an echo loop takes about 84 ns: the issue
and build pipeline about 6 ns, the full transmit FIFO 64 ns, both crossings
8 ns and the checker about 6 ns. One stream that sends one-beat TLPs at the
link rate fills its 128 entries in 128 ns, so it keeps the rate while the far
end returns echoes within about 44 ns. With S streams sharing the link, each
queue covers a loop of 128 x S ns.

Tags. A 1-dword MRd returns a one-beat echo and a one-beat completion, so the
receive link limits MRds to 0.5 per ns, and 1,024 tags cover a completion loop
of about 2 us. A 64-dword MRd returns its echo and four two-beat parts (9
beats), and the tags then cover 9.2 us. A tag returns to the pool when the
last part of its completion is committed, or when a part fails the byte-count
or length check, which commits a byte count of 0. The allocation pointer
waits on the tag at its position, so every tag must return exactly once.

Replay buffer. A beat stays in the replay buffer from its write until the Ack
that names its TLP is decoded. Inside the block that takes about 75 ns: the
full transmit FIFO 64 ns, both crossings 8 ns, and the read register, CRC
check and decode 2.7 ns. At one beat per ns the 512 beats last 512 ns, so the
far end has about 437 ns to return the Ack before new TLPs wait. With one-beat
TLPs the 256-TLP limit binds at 256 ns, which leaves about 181 ns. Both limits
stay far inside the 2,048 outstanding sequence numbers that the 12-bit space
allows. The start-beat table has one entry per outstanding TLP, indexed by
``seq[7:0]``. The replay timer resets to 512 core cycles (461 ns, or 410 ns in
the 1.25 GHz grade) and restarts
at every purging Ack, so at line rate it expires only when Acks stop.

InitFC repeat. After each round of InitFC P, NP and Cpl, an 11-bit counter in
``llx_dllp_tx`` waits 1,024 core cycles (922 ns, or 819 ns in the 1.25 GHz
grade), and its top bit starts the next round. The counter runs only while a
phase waits, and it clears at each phase change and at either reset. A lost
InitFC then delays DL_Active by about one interval, far below the 34 us that
the standard allows.

Credits
-------

Credit limits live in ``rx``. It decodes them from InitFC and UpdateFC and
sets ``infinite_hdr`` or ``infinite_data`` for a field whose InitFC value was
0. ``gen`` reads the limits as levels and owns the consumed counters. A TLP
needs one header credit of its type (P for MWr, NP for MRd, Cpl for CplD) and
``ceil(length / 4)`` data credits, none for MRd. It may issue when
``(limit - (consumed + need)) mod 2^N <= 2^(N-1)`` for each field, with N = 8
for headers and 12 for data, and always when the field is infinite. The
reserve bit of the issue loop adds 1 header and 16 data credits to the need.
``lnk_rst_n`` returns limits and consumed counts to 0. The block itself
advertises infinite credits and sends no UpdateFC.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Crossing
     - From, to
     - Scheme
   * - transmit FIFO write pointer
     - ``fifo`` to ``lnk_clk``
     - 7-bit Gray, two-flop synchronizer
   * - transmit FIFO read pointer
     - ``lnk_clk`` to ungated core
     - 7-bit Gray, two-flop synchronizer
   * - receive FIFO write pointer
     - ``lnk_clk`` to ungated core
     - 7-bit Gray, two-flop synchronizer
   * - receive FIFO read pointer
     - ``fifo`` to ``lnk_clk``
     - 7-bit Gray, two-flop synchronizer
   * - link FIFO data
     - through the two-port macros
     - an entry is read only after its write pointer has crossed
   * - download and upload FIFO pointers
     - ``hst_clk`` and core, both ways
     - 4-bit Gray, two-flop synchronizer
   * - host FIFO data
     - flop storage read in the other domain
     - an entry is read only after its write pointer has crossed
   * - register request
     - ``hst_clk`` to ungated core
     - ``hst_reg_req`` through two flops, with address, direction and data
       held by the four-phase handshake
   * - register acknowledge and read data
     - core to ``hst_clk``
     - acknowledge through two flops, read data held while it is 1
   * - foreign resets
     - ``lnk_rst_n`` and ``hst_rst_n`` into core, ``core_rst_n`` into
       ``lnk_clk`` and ``hst_clk``
     - two flops, assertion and release alike
   * - port masks
     - ``core_rst_n`` in ``lnk_clk`` and ``hst_clk``
     - reset synchronizer with asynchronous assertion, used only at the port
       handshakes
   * - FIFO end resets
     - far end to core end and back
     - register, then two flops
   * - link-started flag
     - core to ``lnk_clk`` and back
     - two flops each way

Every crossing path is bounded by ``set_max_delay -datapath_only`` of 0.8 ns.
The bound must be below the fastest launching period, 0.9009 ns, so that the
bits of one Gray step cannot be sampled a cycle apart. The launching flops of a
core pointer can differ in clock arrival by up to the 60 ps skew, so the bits
of one step arrive within 0.8 + 0.06 = 0.86 ns, which is still below 0.9009 ns.
The 1.25 GHz grade bounds them at 0.7 ns, so that 0.7 + 0.06 = 0.76 ns stays
below its 0.8 ns period (``make sdc_1g25_check`` holds it).
The capture then sees either the old or the new pointer. Pointers launched on
``lnk_clk`` (1.0 ns) and ``hst_clk`` (2.0 ns) have more margin. Handshake data
and reset levels are held for at least two receiving cycles (1.8 ns in core,
1.6 ns in the grade) before the synchronized control is used, so the bound
settles them.

The reference queues are written and read through two gates of the same
``core_clk`` and are timed as ordinary synchronous paths.

Resets
------

Each domain has an active-low reset (``core_rst_n``, ``lnk_rst_n``,
``hst_rst_n``), asserted asynchronously and released through a two-flop reset
synchronizer (``llx_reset_sync``) in that domain. Every other flop has a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. Wide
data pipelines have no reset. What each reset does at the ports and registers
is given in the Resets section of *Velourite-LLX interface*. Inside the block
each reset alone does the following.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect inside the block
   * - ``core_rst_n``
     - ``core_reset`` clears every core flop that has a reset, registers,
       counters and descriptors included. Both ends of all four FIFOs are
       cleared. ``LINK_HELD`` is loaded from the link-started flag
   * - ``lnk_rst_n``
     - ``link_reset`` clears sequence numbers, replay pointers, Ack state, the
       data link state machine, credit limits and consumed counts, both
       reference-queue pointers, tag busy bits and pending allocations, and
       holds the generators. Both link FIFOs are cleared. The link-started
       flag and ``LINK_HELD`` are cleared. Registers, counters and descriptors
       keep their values
   * - ``hst_rst_n``
     - Both ends of the host FIFOs and of the register port are cleared.
       Registers, counters and streams keep their state

Synchronization. A reset enters every other domain that it clears through two
flops, assertion included (``llx_sync`` in ``llx_resets``). A reset that fell
asynchronously into retained logic could corrupt a register that the reset
does not clear (DR-15). Asynchronous copies of ``core_rst_n`` in the
``lnk_clk`` and ``hst_clk`` domains are used only to mask the port handshakes.

Link-started flag. The flag lives in the ``lnk_clk`` domain. It is set when the
core reports ``DL_INIT`` or ``DL_ACTIVE`` and is cleared only by ``lnk_rst_n``.
While ``core_reset`` is asserted, ``LINK_HELD`` follows the flag, and
``link_reset`` clears ``LINK_HELD``. A link reset released before a core reset
therefore leaves the link free to start (DR-14). If ``core_rst_n`` falls less
than 2 ns after ``DL_INIT`` rises, the flag may or may not be captured, and
``LINK_HELD`` may be 0 or 1 after the release. No DLLP can have left on
``lnk_tx_data`` in that time, so either value is safe (DR-23).

Port masks and release order. ``lnk_tx_valid``, ``lnk_rx_ready``,
``hst_dn_ready``, ``hst_up_valid`` and ``hst_reg_ack`` are ANDed with a port
enable that is 0 while any reset that clears the logic behind the port is
asserted (DR-17). At release the link or host end of a FIFO leaves reset first.
The core end waits until it has seen that release, and the port opens only when
the core end's release has come back to the port's domain. Both ends of a FIFO
are therefore running before the first transfer.

Resets that the ports cannot show. Three parts of the scheme above have no
effect at the ports in any timing, so no testbench can find them missing. The
wait for the core end's release is a margin: until the core end leaves reset
its pointers stay at zero, where the link end also restarted, so a beat that
the link end takes early waits in the FIFO and the transmit side stays empty.
The resets of the FIFO pointer synchronizers and of ``served_q`` in the
register port repeat what they already get from the other side, because every
reset that clears them holds the pointer or the synchronized request that they
sample at zero for far longer than two edges before the release. The port
enable masks ``hst_reg_ack`` in the few edges that ``served_q`` lags. A
bench build in which every synchronizer takes a seeded extra destination edge
(``tb/jitter.mk``) does not catch their seeded removals either.

Transfers in flight. A reset drops what is in flight in the logic it clears.
When ``hst_rst_n`` falls during a register write, the write takes effect if the
request had reached the core, and the host cannot tell which, so a testbench
must accept either value. A descriptor still in the download FIFO is dropped,
and one that has left it is applied (DR-25).

Minimum length. Each reset must stay low for at least 64 ns with every clock
running. Adding the steps in series, each counted as a cycle of the slowest
clock (``hst_clk``, 2 ns), the longest chain is:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - capture by a two-flop synchronizer, with one cycle of sampling
     - 3
   * - far end of the FIFO registers its reset and clears
     - 2
   * - far end's reset back to the core end (synchronizer and register)
     - 4
   * - core end's reset back to the port for the mask
     - 4
   * - enables forced on, enable flop and first gated edge
     - 2
   * - enable hold, so that a closed region sees four edges in reset
     - 4
   * - total
     - 19

The chain takes 38 ns. The minimum of 64 ns (32 ``hst_clk`` cycles) in the
Resets section of *Velourite-LLX interface* leaves 13 cycles of margin.

Power-up. All three resets must be asserted together at power-up. The
link-started flag is cleared only by ``lnk_rst_n``, so without it the flag
starts at a random value and ``LINK_HELD`` can come up 1 (DR-24). The FIFO end
resets are plain flops, which hold their power-up value until the first edge
of their clock, so the FIFO and register port assertions start at the second
edge. The port masks fall with the resets themselves and hold every port
handshake at 0 from the first edge.

Scan
----

The block has full scan with 24 chains, stitched by location after global
placement. Every flop except the reset synchronizers and the spare flops is on
a chain. Chains keep to one clock domain (core, ``lnk_clk`` or ``hst_clk``),
and the chains are shared out between the domains in proportion to their flop
counts, with at least one each. In run J this gave 21 core chains, two
``lnk_clk`` chains and one ``hst_clk`` chain. No chain ends on a
synchronizer's first stage. The RTL declares ``scan_in[23:0]`` and
``scan_out[23:0]`` and ties ``scan_out`` low, and the sign-off configuration
lists the flow's scan insertion under ``[[inserted]]``. The flow gates each
``scan_out`` with ``scan_mode``, so that no output is unknown after reset in
functional use. In shift mode (``scan_mode`` and ``scan_en`` 1) ``scan_clk``
drives all three trees through the clock muxes and every regional gate is
open. Scan ports have a 2.0 ns budget in shift.

In shift mode every port counts from the register nearest the mean arrival
of all ``scan_clk`` registers, most of which hang below the trunk. The link
and host trees have no trunk, so they are padded on the ``scan_clk`` inputs
of their muxes up to the core trees' arrival and never past it. Sign-off
reads the trunk's wide wires at the default width and the router at the
width drawn, and the core trees arrive up to 19 ps apart at FF between the
two readings while the link and host trees do not move. A link or host tree
that clocks late loses hold at its inputs on the drawn reading, and one that
clocks early loses it at its outputs on sign-off's, so the shift-mode ECO
sizes the pads for the least hold left to repair at those ports on both
readings.

Spare cells
-----------

Spare cells are placed after global placement so that a later fix can be
made in metal only. Each group holds ten cells: two ``INVx2``, two
``NAND2x1``, two ``NOR2x1``, one ``AOI22xp5``, one ``OAI22xp5``, one
``DFFHQNx1`` flop and a ``TIELOx1`` cell of its own that holds every input of
the group low, except the flop's clock. The flop takes the gated clock of its
region, so a change that uses it needs no new clock wiring. It stays off the
scan chains.

The groups add about 1% to the logic cells and are shared out between the
five regions by flop count, with at least 8 groups in every region so that a
small region still has a group near each part of it. Within a region the
bounding box of its flops is cut into a grid that is refined until enough grid
cells hold flops, and a group is placed at the mean location of the flops in
each of the fullest grid cells. The groups thus follow the region's own shape
and not its bounding box. The gates, the tie cells and their nets are marked
``dont_touch``, so no repair removes or resizes them. The flops are left
free, because the tree builder must connect them to the regional trees.

.. list-table::
   :header-rows: 1

   * - Region
     - Flops
     - Groups (run J)
   * - ``gen``
     - 3,958
     - 20
   * - ``tx``
     - 6,381
     - 31
   * - ``rx``
     - 5,442
     - 27
   * - ``fifo``
     - 595
     - 8
   * - ``ctrl``
     - 1,669
     - 8
   * - Total
     - 18,045
     - 94 (940 cells)

The 1% share gives 89 groups for the 88,821 logic cells of run J. The floor of
8 groups raises ``fifo`` from its share of 3, which adds five groups.

Metal-only ECO
--------------

Release 1.2 adds ``CONTROL.CLEAR_COUNTERS`` and ID revision 2 after the cell
layers of release 1.1 are fixed. It is made from spare gates and existing
nets, and only wires and vias change.

``rtl/`` stays release 1.1, the source of the cell layers that every later
release keeps, and ``eco/clear_counters.patch`` holds the change. ``make
rtl_1_2`` applies the patch to a copy in ``build/rtl_1_2``, which
``design_1_2.json`` and the release 1.2 sign-off configuration read. This
keeps release 1.1's RTL, flow, layout and sign-off configuration byte for byte
as they were, so that the ECO can start from release 1.1's final database as
the flow builds it, and the change is reviewed as one diff. A full copy of the
RTL for each release would duplicate 39 files for two changed lines. The
testbench and the reference model take the register revision from the
``LLX_REVISION`` define, which only ``design_1_2.json`` sets, so the same bench
checks both releases.

The patch is found by function, not copied from one run
(``flow/eco_patch.py``). The script reads release 1.1's routed netlist and
the kit's Liberty, simulates 4,096 start states in which the access word is
biased towards ``CONTROL``, ``ID`` and the counters, and finds:

- for each counter, the gate whose output clears all 32 of its flops and the
  pin on it that carries the core reset (an ``AO21`` with the reset high, or
  an ``OA21`` with the reset low);
- the nets that carry the inverted core reset, the inverted decode of a
  ``CONTROL`` write and the inverted ``CLEAR_COUNTERS`` data bit;
- for each read data bit that the ID change flips, a net in that bit's cone
  that reaches no other register and takes the change with one or two gates,
  and a net that decodes the ``ID`` word.

A clear-all is ORed into the reset pin of the 16 clear gates, since a clear
and a reset both zero the counter, which takes one ``OAI22`` and one inverter
for the low-active pins. The script checks the patch on two further sets of
start states before it writes a plan, and picks the nearest free spares of
the ``ctrl`` groups. ``flow/eco_metal.tcl`` then rewires the spares and moves
the loads.

The router rips up neighbours and clock trunks in an incremental route,
whatever their wire type. The ECO therefore routes in a scratch session from
the patched DEF (``flow/eco_route.tcl``) in which every other net near the
patch is a special net, its wires fixed shapes, and only the nets whose pins
changed are routed. Their wiring is spliced into the patched DEF, where every
other net keeps release 1.1's wires. Each changed net is rerouted whole on the
layers that it used before, because the old wire of a moved pin runs on M2
right over that pin and blocks the new net's access to it.

Memory clock gates
------------------

Release 1.3 lowers the block's power at the same workload, outline, pins and
timing as release 1.2. Sign-off's power check on release 1.2's layout (run
L) gives 315.07 mW, of which 92.0 mW is the specification's SRAM power
added for each macro, and 164 mW is the internal power of the 66 macro clock
pins (``runs/power_1_2.txt``). The kit's macro Liberty charges 1.345 pJ for
every rising and every falling clock edge at a macro clock pin, whether the
port is enabled or not, so a pin draws about 3.0 mW at the core clock. Flop
clock pins and state take 26.8 mW, the clock tree 12.3 mW, other logic 14.1
mW and leakage 5.6 mW. The workload's activity at each macro shows how
seldom most ports are used:

.. list-table::
   :header-rows: 1

   * - Memories
     - Clock edges at the pin
     - Edges with an access
   * - replay data and framing
     - 80%
     - 34%
   * - tag table and byte counts
     - 80%
     - under 1%
   * - reference queues, both ports
     - 77 to 80%
     - 4%
   * - link FIFOs, core ports
     - 81%
     - 70%
   * - link FIFOs, link ports
     - 100%
     - 77%

Clocking every macro pin only on an access would take its pins from 163 to
87 mW, which alone brings the block under the 268 mW target. Each memory
wrapper (``llx_sram_*``, ``llx_regfile_*``) therefore puts an
``llx_clock_gate`` in front of each macro clock pin, enabled by that port's
access, the same signal that drives the macro's enable. The macro models hold
their outputs while not enabled, so the function does not change, and the
gates' test enable is ``scan_en`` as at the regional gates. The gates sit
behind the regional gates, so the gated flop share stays as it was.

In layout each memory gate is placed beside its macro's clock pin and takes
``ICGx5``. Left to the placer, the gates sat near ``scan_en`` and their
enables, up to 80 um from the macro, and the RTL's ``ICGx2`` took 85 ps and
gave a 150 ps edge into the 25 fF macro clock pin at SS. At ``ICGx5`` beside
the pin the gate takes about 53 ps and the edge is 65 ps at SS. The tree
builder balances the regional trees to the macro pins behind the gates, so
the insertion at the latest sink rose from 314.4 to 337.3 ps and the skew
from 26.4 to 37.3 ps, within the 380 and 60 ps limits (trunk report of run
M, SS).

A macro's clock pin behind its gate differs from the plain clock, and the
equivalence checker compares macros only at their pins, so release 1.3's
netlist is proved equal to release 1.2's RTL in three links (``make
lp_equivalence``). The layout's netlist equals a synthesis of release 1.3's
RTL register by register, with clock gates taken as enables. That synthesis
equals release 1.2's RTL in which each macro is a shell, a clock gate on the
macro's own enable in front of a box. Each shell equals the plain macro around
the model in ``macros/``, which ignores a clock edge without an access. The
last link holds for the models only, so the proof rests on the real macros
ignoring such an edge too, as their enables say.

Register bank gates
~~~~~~~~~~~~~~~~~~~

Synthesis can also turn register enables into clock gates
(``CLOCK_GATE_BITS`` in ``lp/lp.mk``). At banks of 8 to 16 bits it gates
7,855 of the 20,151 register bits with 626 gates. Flop clock pins and state
are 26.8 mW in all, so these gates could save a few milliwatts at most. Every
layout tried with them missed the 380 ps insertion limit:

.. list-table::
   :header-rows: 1

   * - Trial
     - Latest regional tree
     - Cause
   * - gates at ``ICGx2`` as sinks of the regional trees, no tree behind
     - 366 ps at the tree stage; 184 to 230 ps edges at the flops
     - each gate drove up to 16 flops spread over its region
   * - each gate's net on a tree of its own
     - 400 ps at the tree stage
     - the builder does not balance a listed gated net against the rest
   * - gates at ``ICGx5`` at the centre of their flops, no tree behind
     - 360 ps at the tree stage, 412.8 ps insertion after global route
     - the builder delayed every other flop of a region by a gate's delay
   * - one buffer at each tap driving the region's bank gates, its tree
       built apart and padded to the regional tree
     - 520 to 620 ps at the tree stage
     - the bank trees came out far later than the regional trees

Release 1.3 therefore gates the memory ports alone. The memory gates reach
the target with margin, and the register bank gates stay an open item.

RTL revisions
~~~~~~~~~~~~~

Four RTL revisions are kept as one tree and a chain of patches. ``rtl/`` is
release 1.1, ``eco/clear_counters.patch`` makes release 1.2 from it
(``make rtl_1_2``), ``lp/memory_clock_gates.patch`` makes release 1.3 from
release 1.2 (``make rtl_1_3``), and the three patches of ``fixes/`` make
release 1.5 from release 1.3 (``make rtl_1_5``): the issue loop's turn for a
stream held by its reserve bit (Issue loop), the tag freed after a tag error
(Buffer sizes, Tags) and the InitFC repeat (Buffer sizes, InitFC repeat).
Release 1.6 is release 1.5's RTL at 1.25 GHz. Release 1.0 is rebuilt from
its own commit.
Each release's RTL, flow input and sign-off configuration therefore stay byte
for byte as they were signed off, release 1.2's ECO still starts from the
layout that release 1.1's RTL gives, and each change is reviewed as one diff.
Copies of the whole RTL for each release would repeat 39 files for changes of
a few lines, and a change to one copy would not reach the others.

Power
-----

The supply pins are the M8 and M9 straps. Static IR drop must stay within 3%
of each rail. The grid has 18 nm rails on M1 and M2; straps of 0.312 um every
10.8 um on M5, 0.288 um every 5.4 um on M6, 0.544 um every 10.8 um on M7, and
2.0 um (M8 and M9's widest) every 10.8 um on M8 and M9; and 0.12 um M5 straps
every 2.4 um over each macro, which pick up its M4 supply bars. A first grid
with half as many M6 and M7 straps and 1.6 um M8 and M9 straps every 32 um
dropped 9.6% on VDD and 11.2% on VSS at sign-off, most of it in the M6 straps
and the M5 to M6 and M6 to M7 vias beside the link FIFOs (First routed layouts,
run G). The SRAM power used for the drop analysis, at six streams, is:

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Power (mW)
     - Count
     - Total (mW)
   * - ``fakeram_256x128``
     - replay data
     - 4.0
     - 8
     - 32.0
   * - ``fakeram_256x64``
     - replay framing
     - 2.5
     - 2
     - 5.0
   * - ``fakeram_256x64``
     - tag table
     - 2.5
     - 4
     - 10.0
   * - ``fakeram7_256x32``
     - byte counts
     - 1.8
     - 4
     - 7.2
   * - ``fakeregfile_128x64``
     - reference queues
     - 1.8
     - 6
     - 10.8
   * - ``fakeregfile_64x64``
     - link FIFOs
     - 1.5
     - 18
     - 27.0
   * - Total
     -
     -
     - 42
     - 92.0

The north band carries about a third of it (32 mW) and the east band 27 mW.
Cell power comes from the activity of the sustained workload run. The macros
have only a typical model, so every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - total power, workload activity (estimate)
     -
     - 237.79 mW
     - run P, release 1.5 sign-off
   * - static IR drop on VDD
     - at most 3%
     - 1.34% (9.35 mV)
     - run P, release 1.5 sign-off
   * - static IR drop on VSS
     - at most 3%
     - 1.39% (9.74 mV)
     - run P, release 1.5 sign-off

The drop is measured from the block's M9 supply pins with ideal supplies at
those pins. The 3% is shared with the chip grid above the block, and the
integration notes give each release's drop and the chip grid's share
(*Velourite-LLX integration*, Power).

1.25 GHz grade
--------------

Release 1.4 is a faster grade of release 1.3: ``core_clk`` at 1.25 GHz
(0.800 ns) in release 1.3's outline, with its pins and ports, so that the chip
can take either part in the same place. ``lnk_clk``, ``hst_clk``,
``scan_clk``, the uncertainties, the port budgets and both modes stay as they
are, and so does the RTL, with its register map and ``ID`` 0x4C4C5802. The
core-side throughput at one beat per cycle becomes 80 GB/s, and the power at
the workload must stay at or below 268 mW. The grade's limits are those of
the specification with the 0.8 ns period, core-side throughput of at least
79 GB/s each way and the power goal.

Slack profile
~~~~~~~~~~~~~

Release 1.3's routed layout (run M), timed under the grade's constraints on
its own extraction, misses setup at SS by 13.4 ps on 16 endpoints, with 94
more within 20 ps (``runs/slack_profile_1_3_at_1g25.txt``, ``make
profile_1_3_at_1g25``; sign-off's slack check on the same layout reads
-12.4 ps). Hold and the FF corner do not move, TT keeps 212.9 ps, and shift
mode is clocked at 10 ns.

.. list-table::
   :header-rows: 1

   * - Setup slack at SS, run M at 0.8 ns
     - -20 to 0 ps
     - 0 to 20 ps
     - 20 to 50 ps
     - Worst (ps)
   * - flop to flop
     - 16
     - 94
     - 207
     - -13.4
   * - flop to macro
     - 0
     - 0
     - 0
     - +71.9
   * - input port, output port
     - 0
     - 0
     - 0
     - +158.4
   * - clock-gate enable
     - 0
     - 0
     - 0
     - +60.9
   * - max-delay crossing
     - 0
     - 0
     - 0
     - +343.5

Every failing path runs from flop to flop through 18 to 24 cells, with net
delay under 2% of each: the address adders of the stream generators
(``head_address``) and the 32-bit event counters of ``llx_ctrl``, whose
increment is taken from pulses in ``tx``, ``rx`` and the clock control. Their
capture clocks arrive 41 to 58 ps before their launch clocks, and most of
their cells are already SLVT. No macro, port, crossing or enable path is
within 60 ps. The misses are therefore a matter of logic mapping and
sizing, not of placement or the clock.

Changes
~~~~~~~

Each change follows from the profile:

.. list-table::
   :header-rows: 1

   * - Class
     - Change
     - Reason from the profile
   * - Cells
     - synthesis and every repair of the flow at 0.8 ns; SLVT where the
       repair needs it, within the 35% cap
     - the misses are flop-to-flop logic that the mapping at 0.9009 ns left
       13 ps short
   * - Cells
     - the routed ECO repairs setup only up to 25 ps on the sign-off reading
       (about 3% of the period), in place of release 1.1's 57 ps
     - at 0.8 ns the old target added 1,927 buffers and 567 upsizes after
       routing and took utilization to 66.60% (run N)
   * - Constraints
     - the crossing bound of the synchronizer first stages and held words
       falls from 800 to 700 ps
     - it must stay below the core period; those paths have over 300 ps of
       slack
   * - Placement
     - none
     - no macro-to-flop, flop-to-macro or long-wire path is near failing
   * - Clock
     - none; no useful skew
     - sizing closes the failing paths, and the trees already meet
       insertion, skew and tap limits with margin
   * - RTL
     - none
     - every failing path fits into 800 ps by sizing

The grade's layout (run O) meets setup at SS with +35.7 ps and hold at FF
with +7.8 ps on its own extraction (``runs/slack_profile_1g25.txt``). The
release record (Release 1.4) gives the sign-off figures against release
1.3's.

Throughput figures
------------------

The link bounds a sustained average at 64 GB/s on both sides, while the core
side is specified at one beat per core cycle (71.04 GB/s). Two runs measure
the two figures. The workload run holds every clock at its nominal period and
reports the beats accepted at the link ports, times 64 bytes, over the elapsed
time (``bench_link_tx_gbytes_per_s``, ``bench_link_rx_gbytes_per_s``, at least
63). The line-rate run clocks ``lnk_clk`` at the core period, so that the link
no longer binds and the core side does, and reports the same quantity as
``bench_tx_gbytes_per_s`` and ``bench_rx_gbytes_per_s`` (at least 70, or 79
in the 1.25 GHz grade, where one beat per cycle is 80 GB/s). Both
use MWr and CplD streams, whose returned traffic equals the traffic sent,
because an MRd of 64 dwords returns five beats of completions for its one beat
(DR-21).

Status
------

RTL freeze is declared at six streams. From then on an RTL change needs a
reason from a report, a review or a failing test. The outline was fixed at
freeze at 212.814 x 276.480 um (Sizing and outline).
