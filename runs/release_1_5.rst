Releases 1.5 and 1.6: three link-layer faults mended
====================================================

Release 1.5 is release 1.3's RTL with three faults mended, each by a patch
in ``fixes/``, laid out again in release 1.2's outline with its pins and
ports (run P, 1.11 GHz). Release 1.6 is the same RTL at 1.25 GHz in release
1.5's outline and pins (run Q), as release 1.4 was release 1.3's grade. Both
layouts were built on seven pinned threads in the working folder, and again
from a clean checkout for the release runs (Sign-off excerpts, Releases 1.5
and 1.6). The figures below are from the sign-off command's release runs
and the project's checks, unless a line names another run.

.. image:: velourite_llx_1_5_routed.png
   :width: 320
   :alt: routed layout of run P

The faults
----------

Each fault was seen on the whole block at its ports, on release 1.3's RTL,
in both grades. Each mend has a whole-block test under ``tests/`` that
reuses the bench's link partner, host model and scoreboard. The bench under
``tb/`` is held as it is, so each test has a top of its own, and each
self-test runs the same cases on release 1.3's RTL and passes only if they
fail on the check that names the fault.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Test: release 1.3, release 1.5
   * - A stream held only by its reserve bit waits as long as other streams
       are granted (one header credit of P, NP or Cpl returned at once:
       600 to 640 ns at 1.11 GHz, never with the link at the core period)
     - ``llx_issue_arb`` judged every stream by its reserve bit in the
       cycle after a grant, so a stream that passed only its exact bit (credit
       headroom, the 127-entry queue space or the tag after the pointer) was
       never eligible while grants went on
     - The choice after a grant runs over the exact bits and grants only on
       the reserve bit; a choice on an exact bit alone leaves the cycle
       without a grant, and the exact bits, which then include the charge,
       decide the next cycle. Tag allocation is taken from the grant bits.
     - ``make arbiter_reserve``, 24 runs (P, NP, Cpl, posted data, a full
       queue, the tag after the pointer, at 0.9009 and 0.8 ns, the link at
       1.0 ns and at the core period): all 24 fail on 1.3 with six grants
       past stream 0; all 24 pass on 1.5, with stream 0's next TLP 22 to
       30 ns after its credit returns at the core period's link rate
   * - A completion part with a wrong byte count or length leaves its tag in
       use for good, and after 1,023 more MRds no MRd issues again
     - ``llx_tag_table`` committed only parts that passed the check, so a
       failed part never freed its tag, and ``llx_tag_alloc``'s pointer
       waits on the tag at its position
     - A part that fails the check on a tag with bytes left commits a byte
       count of 0, so the tag returns to the free queue once; later parts of
       that completion are unknown-tag errors. A new assertion fails on a
       tag released while free.
     - ``make tag_error``, 12 runs (byte count, length, a middle part, back
       to back, four in a row, three streams, each at both periods, each
       error followed by more than 1,024 MRds): all fail on 1.3 with MRd
       issue stopped after 1,023 MRds; all pass on 1.5 with STATUS.IDLE back
       after each error
   * - Each InitFC is sent once, so an InitFC that the far end drops with a
       CRC error keeps the link in initialization for good
     - ``llx_dllp_tx`` counted the phase's InitFC to 3 and never sent them
       again
     - The phase's three InitFC are sent again 1,024 core cycles after the
       last round until the phase completes (0.92 us at 1.11 GHz, 0.82 us
       at 1.25 GHz, within the standard's 34 us); no InitFC1 follows an
       InitFC2
     - ``make initfc_repeat``, 10 runs (the reported drop of InitFC1 P and
       InitFC2 P, no loss, a far end 4,600 cycles late, a sweep of 41 link
       restarts around the repeat, a link reset in DL_INIT2, at both
       periods): on 1.3 the link never reaches DL_Active and a late far end
       sees one InitFC1 round; on 1.5 every case comes up, the reported
       case after 972 ns at 1.11 GHz and 868 ns at 1.25 GHz

The pipeline model of the issue loop (``make model``) has the new grant
rule and a bound that a stream whose exact bit holds is granted before
``STREAMS`` grants go to the others. With the old rule (``EXACT_TURN``
false) it fails that bound after two grants; with the new rule it passes
(21,997 states). The locked bench passes on release 1.5's RTL at both
periods with the figures of releases 1.3 and 1.4 (71.04 and 80.00 GB/s on
the core side, 64.00 GB/s on the link).

Layouts
-------

Run P and run Q use the floorplan, clock, placement and routing scripts of
runs M and O unchanged, with one change to the routed ECO (below). Run P
takes release 1.2's pins from ``lp/pins_1_2.tcl``, and run Q the same pins,
which release 1.5's final DEF has (``make grade_pins_check``). The figures of
the working builds, from the flow's logs and the project's checks on the
final layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run M (1.3)
     - Run P (1.5)
     - Run O (1.4)
     - Run Q (1.6)
   * - synthesized cells (sign-off size check)
     - 84,837
     - 84,585
     - 85,483
     - 84,196
   * - global route overflow
     - 
     - 285 edges, free tracks
     - 
     - 211 edges, free tracks
   * - router violations after detailed routing, after the ECO
     - 0, 0
     - 9, 0
     - 0, 0
     - 0, 0
   * - setup, hold at sign-off (SS and FF)
     - +88.5, +9.2 ps
     - +57.0, +8.7 ps
     - +36.4, +7.8 ps
     - +37.0, +9.7 ps
   * - setup, hold at the drawn trunk width (``drawn-timing``)
     - +84.4, +3.0 ps
     - +52.2, +4.2 ps
     - +31.7, +2.7 ps
     - +30.1, +2.3 ps
   * - insertion, skew, tap spread, SS (trunk report)
     - 337.3, 37.3, 12.6 ps
     - 327.8, 40.3, 10.1 ps
     - 345.2, 33.9, 10.3 ps
     - 331.3, 33.0, 12.7 ps
   * - utilization, SLVT share (cells report)
     - 66.14%, 2.45%
     - 66.41%, 2.23%
     - 66.36%, 2.98%
     - 66.21%, 1.60%
   * - power at the workload, typical corner
     - 237.71 mW
     - 237.79 mW
     - 243.80 mW
     - 243.36 mW

The worst setup path of run P is the issue loop, from the arbiter's
``last_grant`` to the credit tracker's ``headroom_hdr`` (+52.2 ps on the
flow's reading, against +88 ps in run M, where the loop was not the worst
path). The grant now waits for the round-robin choice, since a choice on an
exact bit alone must cancel it, so one OR over the grant bits follows the
priority chain. The loop still closes in two core cycles with margin at
1.11 GHz. At 1.25 GHz the loop is not among run Q's worst paths, which are
the Ack decode into the replay buffer's sequence registers (+30.1 ps) and the
tag pointer's next free bit (+31.7 ps).

Run P's detailed routing left 9 markers on M4 at three pins of reference
queue 4 (``g_ref[4].u_ref.u_macro``), where the router's wire ends against
the macro's M4 supply bars: 3 end-of-line spacing, 3 spacing and 3 shorts
to ``VDD`` or ``VSS``. The router reported the pins as hemmed in by supply
wires and gave up after five rounds. Runs K and Q, built here from the same
scripts, route the same macros without a marker, so the spot is marginal rather than blocked. Two
repairs inside the detailed routing stage were tried and dropped: a second
pass from the routed wires left 9 markers, and a reroute of the three nets
from fresh guides left 7, on the same pins and a neighbour. The routed ECO's
reroute, which starts from an incremental global route, cleared all 9. The
ECO stage now also reroutes whenever detailed routing left markers, and the
flow gate shows detailed routing's count but judges the ECOs' and the
finished layout's, which must be 0. Runs K and Q leave no marker, so their
ECO takes the same branch as before.

Sign-off against releases 1.3 and 1.4
-------------------------------------

Both release runs ended SIGNOFF PASS with 31 checks passed and antenna,
rebuilt and levels not applicable (Sign-off excerpts, Releases 1.5 and 1.6).
The figures of each run lie within 2% of the rows renewed from the working
builds, whose DEFs the release runs rebuilt byte for byte (run P SHA-256
bf2eb96c, run Q 3fa5c642). Sign-off's figures against the releases they
replace:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (run M)
     - 1.5 (run P)
     - 1.4 (run O)
     - 1.6 (run Q)
   * - setup, hold (ps)
     - +88.5, +9.2
     - +57.0, +8.7
     - +36.4, +7.8
     - +37.0, +9.7
   * - power at the workload (mW)
     - 237.71
     - 237.79
     - 243.80
     - 243.36
   * - static IR drop, ``VDD`` and ``VSS``
     - 1.69% on the worst rail
     - 1.34%, 1.39%
     - 1.35%, 1.41%
     - 1.35%, 1.40%
   * - timed endpoints
     - 88,958
     - 89,002
     - 88,958
     - 89,002
   * - mutation survivors (all covered by unit tests)
     - 4
     - 4
     - 4
     - 4

DRC ran on each release run's sample of 124 of the 616 windows only.

What was not run
----------------

- The bench under ``tb/`` has no run that reaches any of the three faults,
  so sign-off's bench, coverage and mutants checks pass on release 1.3's RTL
  and on release 1.5's alike. The three fault tests are the evidence, and
  they are the project's own: each drives the far end's fault from its own
  top around the bench's link partner, and ``arbiter_reserve`` also reads the
  arbiter's grant bits inside the block.
- The InitFC repeat and the tag mend were timed only as part of the whole
  layouts. Run P's third-worst setup path ends in the tag table's
  ``held_count`` (+56.9 ps on the flow's reading).
- The equivalence's last link rests on the macro models, as in release 1.3.
- ``.ci/run`` does not run the whole sign-off of either part. A whole trial
  from a clean checkout at 1f654c1 passed in 71 minutes.
