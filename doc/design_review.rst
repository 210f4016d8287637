Velourite-LLX design review
===========================

The plan is reviewed before design work by reviewers who had no part in it and
who work only from the requirements and the plan. They work concrete cases
through it and report the faults that they can show. Each row below gives the
failing case, its severity, the fix now in *Velourite-LLX plan* (or the reason
for none) and the bench run, assertion, model or check that covers it. DR-1 to
DR-12 come from the review of the architecture, DR-13 to DR-17 from the second
review of its clocking and resets, and DR-18 onward from a check of the plan's
floorplan, budgets and resets. DR-26 to DR-28 come from the protocol models,
and DR-29 and DR-30 from a review of the 1.25 GHz grade.
The status gives what the covering run showed at the landing of the routed
layout.

Bench runs are named as in the testbench: workload, line_rate, credits,
tags_full, split, gating, nak, replay, inject, resets, registers and errors.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-1
     - One posted header credit is left and two streams are eligible. Cycle 1
       still reads a headroom of 1 in the cycle in which A is granted, so B is
       granted next and consumed passes the limit. A stream granted twice in a
       row is judged by its old head instead of its prefetched 256-byte header.
     - serious
     - Cycle 1 registers an exact and a reserve bit (headroom less 1 header
       and 16 data credits) for each head and next header. After a grant
       cycle 2 grants only on the reserve bits, and on the next header's bits
       for the generator it granted. A generator that passes only its exact
       bit leaves that cycle without a grant, so that the exact bits decide
       the next one.
     - credits run (headroom 0 and 1 of each type, all streams eligible,
       UpdateFC in the grant cycle), assertion on consumed, ``make model``
     - passes
   * - DR-2
     - Two parts of one split completion arrive back to back. Part 2 reads the
       byte count before part 1 writes it back, a false byte-count error. Four
       such tags on one bank need more accesses than its single port has.
     - serious
     - Byte-count write-backs queue with the allocation writes, every lookup
       forwards from each pipeline stage and the queue, and the queue is sized
       for back-to-back parts on one bank. The block advertises infinite
       credits, so ``lnk_rx_ready`` is its only brake.
     - split run (one tag and one bank back to back), line_rate run with
       random tags
     - passes
   * - DR-3
     - With ``fifo`` closed the receive FIFO's write-pointer synchronizer
       stops, empty never falls and the link stalls. A register request behind
       a closed ``ctrl`` waits forever. With every region closed a synchronous
       reset sees no edge.
     - serious
     - Wake-up synchronizers and compares run on the ungated branch, enables
       rise two cycles ahead of the first active edge, pending tag writes hold
       ``rx`` open, and every enable is forced on during any core-side reset.
     - gating run (each region woken by its own source), resets run with
       regions closed, enable report
     - passes
   * - DR-4
     - One stream alternating MWr and MRd can hold 254 entries against a
       128-entry reference queue when the far end's loop exceeds about 50 ns.
       Scaled credits can outrun the 1,024 tags.
     - serious
     - The eligibility bits of DR-1 also require fewer than 128 queue entries
       and, for an MRd, a free tag at the allocation pointer.
     - tags_full run (partner holds echoes and completions until every queue
       and tag is full), overflow and double-tag assertions
     - passes
   * - DR-5
     - A Gray pointer bound of 1.0 ns is longer than the 0.9009 ns core
       period. A write pointer stepping 2, 3, 4 can be sampled as 5, so entry 4
       is read before it is written.
     - serious
     - Every crossing is bounded by ``set_max_delay -datapath_only`` of
       0.8 ns, the locked limit. Bits of one step then arrive within
       0.86 ns, launch skew included.
     - sign-off constraint and crossing checks in both modes
     - early sign-off passes; crossing check not yet run whole
   * - DR-6
     - A Nak arrives while a five-beat TLP is half sent. If the nullified TLP
       stays in the replay buffer and the sequence space, the far end drops it
       at every replay and sends a Nak again, a livelock.
     - serious
     - The nullified TLP is taken back (replay write pointer and next sequence
       number return to its first beat) and sent again after the replay. New
       writes stop before the replay read.
     - nak run (Nak at each beat of a five-beat TLP, partner checks each TLP
       is delivered once and in order), ``make model``, NAK latency assertion
     - passes
   * - DR-7
     - The framing macros stored the whole sideband, so a replayed beat
       carried Ack 40 after Ack 60 had gone out, a protocol error at the far
       end.
     - serious
     - The framing macros keep only TLP framing and the sequence number. The
       DLLP slot of every beat is filled after the replay read register.
     - replay run with Acks in flight (partner checks each Ack names an
       unacknowledged or the last acknowledged number)
     - passes
   * - DR-8
     - ``lnk_rst_n`` released core flops unsynchronized and left queue entries
       and tags of lost TLPs, giving false order errors and a tag leak.
       ``core_rst_n`` alone restarted the sequence at 0 against a far end at
       1,000.
     - serious
     - Every reset is synchronized into each domain it clears. ``lnk_rst_n``
       also flushes queue pointers, tag busy bits and consumed credits. After
       ``core_rst_n`` alone the link stays inactive until the next
       ``lnk_rst_n``.
     - resets run (each alone in mid-traffic, at 64 ns, all together, in each
       cycle of a crossing transfer, from a random start, access in the first
       cycle after)
     - passes
   * - DR-9
     - An insertion split of 170 + 45 + 150 = 365 ps becomes 383 ps with the
       5% late derate, over 380 ps.
     - serious
     - Split of 160 + 40 + 145 = 345 ps, 362 ps with the derate.
     - clock script insertion at every flop and SRAM at SS, trunk report
     - 308.5 ps on routed run B
   * - DR-10
     - The west band overlapped the west replay group by 3,528 um2, four
       reference queues needed 134.4 um in a 134 um band, and stacks had no
       keep-outs.
     - serious
     - Macros redrawn with 1 um between stacked macros and channels of 5 um or
       more, reference queues at x 10 to 37 and y 46 to 184, host strip at the
       west edge.
     - CI floorplan check, placement trials recorded under ``runs/``
     - CI floorplan check passes
   * - DR-11
     - Registered ready and valid outputs stay 1 until the first edge after a
       reset asserts, so the link controller counts a beat that the block
       drops.
     - minor
     - Each ready and valid output is ANDed with its domain's reset
       synchronizer output, which falls asynchronously.
     - port assertions in the resets run
     - passes
   * - DR-12
     - The NAK path uses all 8 cycles, and a replay read could meet a write
       still in flight on a single-port bank.
     - minor
     - No stage may be added, and new TLP writes stop before the replay read
       issues.
     - NAK latency assertion in the nak and inject runs
     - passes
   * - DR-13
     - TLPs are unacknowledged and traffic stops. ``tx`` closes after 4
       cycles, its replay timer stops, and a lost Ack is never recovered.
     - serious
     - ``busy`` holds ``tx`` open while the replay buffer is not empty or a
       DLLP or InitFC is pending, and holds ``rx`` open while an Ack or Nak is
       owed.
     - gating run with the partner withholding Acks (timer expiry after
       ``REPLAY_TIMEOUT`` cycles)
     - replay run passes (the timer expiry is in that run)
   * - DR-14
     - ``lnk_rst_n`` is released before ``core_rst_n``, for example at power-up.
       The core reset then sets ``LINK_HELD`` although the link never started,
       and the link stays inactive.
     - serious
     - A link-started flag in the ``lnk_clk`` domain, cleared only by
       ``lnk_rst_n``, decides ``LINK_HELD`` during a core reset.
     - resets run in every release order, four-state reset simulation
     - resets run passes; four-state simulation passes on the synthesized netlist
   * - DR-15
     - A foreign reset falling mid-cycle reaches retained core flops (registers
       and counters under ``lnk_rst_n``) asynchronously, which can corrupt
       them.
     - serious
     - Assertion is synchronized through two flops like the release.
       Asynchronous copies are used only for the port masks.
     - crossing check, resets run in each cycle of a crossing transfer
     - resets run passes; crossing check not yet run whole
   * - DR-16
     - Enable flops at tap arrival (about 160 ps) are 185 ps from the leaves
       (about 345 ps), which breaks the 60 ps skew.
     - serious
     - Enable and wake-up flops are on an ungated branch balanced to the leaf
       arrival, and each enable flop drives its gate directly. The enable path
       keeps about 560 ps.
     - trunk report, enable report, sign-off skew check
     - skew 28.7 ps on routed run B; sign-off skew check not yet run
   * - DR-17
     - ``core_rst_n`` falls while ``lnk_tx_valid`` is 1, and the link end
       still offers a beat from a FIFO that is being cleared. The same holds
       for ``lnk_rx_ready`` and the host ports.
     - serious
     - Each port is masked by every reset that clears the FIFO behind it. The
       core end leaves reset only after the far end has, and the port opens
       when the core end's release has come back.
     - port assertions in the resets run
     - passes
   * - DR-18
     - The east band gives 40 um (x 158 to 198) to three 8.36 um FIFO columns,
       which leaves west channels of 4.97 um, below the 5 um rule.
     - minor
     - The columns start at x 157.5, with channels of 5.14 um. The gap at the
       pinless east face of the framing macros narrows to 4.5 um.
     - CI floorplan check
     - CI floorplan check passes
   * - DR-19
     - At 9 or 10 streams the third reference-queue column at x 37 to 50
       leaves a pin channel of 4.64 um.
     - minor
     - The third column takes x 37 to 51, and the center starts at x 51.
     - CI floorplan check at the chosen ``STREAMS``
     - not applicable at six streams
   * - DR-20
     - The 3,760 macro inputs at 8 streams have a 50 ps hold (55 ps with the
       10% derate) plus 8 ps of uncertainty, against a scan flop clock-to-Q of
       about 29 ps at FF. Each needs about 34 ps more, about four HB1xp67
       buffers:
       some 15,000 cells and 877 um2 that synthesis does not see. On the first
       outline utilization rises from 66.4% to 68.0%.
     - serious
     - The exact outline is fixed from the cell area after a trial placement
       with hold repair, not from synthesis. Pin channels keep room for the
       buffers.
     - placement trial recorded under ``runs/``, sign-off utilization
     - passes: 66.25% on routed run H, hold and repair buffers included,
       with no router violation (cells report)
   * - DR-21
     - At nominal clocks a workload run cannot show the core-side goal of
       70 GB/s, because the link at 1.0 GHz takes at most 64 GB/s. An MRd of
       64 dwords returns five beats of completions for one beat sent.
     - minor
     - The line-rate run clocks ``lnk_clk`` at the core period so that the
       core side binds; both throughput runs use MWr and CplD streams.
     - workload and line_rate runs
     - passes
   * - DR-22
     - Counter 9 counts the OR of two pulses, the range check in ``tx`` and the
       CRC or type check in ``rx``. If their latencies differ by one edge, an
       out-of-range Ack in beat k and a bad CRC in beat k+1 pulse together and
       are counted once.
     - minor
     - Both pulses are registered at edge 3 of the NAK path, one edge after
       ``ack_nak_valid``. A beat carries one DLLP, so they cannot meet. An RTL
       assertion checks that they never pulse in the same cycle.
     - errors run (an Ack out of range and a bad CRC in consecutive beats,
       in each order, each counted once), assertion in the top that the two
       pulses never meet
     - passes
   * - DR-23
     - ``core_rst_n`` falls 0.9 ns after ``DL_INIT`` rises, shorter than one
       ``lnk_clk`` period, so the link-started flag may miss it and
       ``LINK_HELD`` is 0 or 1 at random.
     - minor
     - None in the RTL. The first DLLP leaves at least 6 ns after
       ``DL_INIT`` rises, so either value is safe. The plan leaves
       ``LINK_HELD`` free when the reset falls within 2 ns of ``DL_INIT``.
     - resets run (``core_rst_n`` in each core cycle from the
       ``LINK_ENABLE`` request to the first DLLP; ``LINK_HELD`` must be 1
       once a DLLP has left, and the trials that read 0 and 1 may overlap
       by 2 ns and one core cycle at most)
     - passes
   * - DR-24
     - At power-up only ``core_rst_n`` is asserted. The link-started flag,
       cleared only by ``lnk_rst_n``, starts at a random value, and
       ``LINK_HELD`` can come up 1.
     - minor
     - All three resets must be asserted together at power-up.
     - four-state reset simulation
     - four-state simulation passes on the routed netlist of run H
   * - DR-25
     - ``hst_rst_n`` falls while a register write is in flight. The write
       takes effect only if its request had reached the core, and the host
       cannot tell which. The same holds for a descriptor in the download
       FIFO.
     - minor
     - The outcome is free. A testbench accepts the old or the new register
       value, and a descriptor that left the download FIFO is applied.
     - resets run (``hst_rst_n`` in each core cycle of a register write and
       of a download; old or new value, descriptor applied whole or dropped)
     - passes
   * - DR-26
     - One stream alone is granted in two cycles in a row with 127 unmatched
       entries. The second grant uses its next header's reserve bit,
       registered at 127, and writes a 129th entry.
     - serious
     - The reserve bit requires fewer than 127 entries.
     - issue pipeline model, tags_full run, queue assertion
     - passes
   * - DR-27
     - Every tag is busy except the one at the pointer, and two streams hold
       an MRd. A takes the free tag, and B is granted next on its reserve bit
       and takes the busy tag after it.
     - serious
     - For an MRd the reserve bit requires the tags at the pointer and the
       pointer plus one to be free.
     - issue pipeline model, tags_full run, tag assertion
     - passes
   * - DR-28
     - New writes resume as soon as the replay reads its last beat. The new
       beat then reaches the transmit FIFO's write register with or before
       the last replayed beat, three registers behind.
     - serious
     - New writes stay stopped until the replay's read pipeline is empty.
     - replay rewind model, nak and replay runs
     - passes
   * - DR-29
     - In the 1.25 GHz grade, ``REPLAY_TIMEOUT`` at its reset value (512
       cycles) expires after 409.6 ns instead of 461.3 ns. An Ack sent by the
       far end 360 ns after it takes a TLP is decoded about 434 ns after the
       TLP is written, so the timer expires and replays TLPs that the far end
       already holds. ``ACK_DELAY`` and the event time stamp shrink the same
       way, and ``ID`` is the same in both grades. (The far-end test puts
       the boundary at an Ack delay of 397 to 398 link cycles: the block's
       own part of the round trip is 12 to 15 ns, not 74.)
     - serious
     - No RTL change, since the grade keeps the 1.11 GHz part's registers
       and ``ID``. The interface gives each field that counts core cycles in
       both grades, with 0x0240 for the 1.11 GHz timeout, and the
       integration notes ask the chip to give software the grade.
     - the far-end test, ``make far_end``, in CI and in the release runs of
       releases 1.5 and 1.6
     - open: at the reset value the grade replays once the far end's Ack
       comes 398 link cycles after the TLP, against 448 at 1.11 GHz; with
       0x0240 the grade's boundary is 448 too
   * - DR-30
     - The crossings were bounded at 0.8 ns because 0.8 + 0.06 ns of skew
       stays below 0.9009 ns. At a 0.8 ns period that sum is 0.86 ns, so the
       bits of one Gray step could be sampled a cycle apart, and the grade's
       limits still allow a 0.8 ns bound.
     - minor
     - The grade's constraints bound the crossings at 0.7 ns, and a check
       holds the bound plus 60 ps below the core period.
     - ``make sdc_1g25_check`` and its self-test, in CI
     - passes
