Release 1.2: metal-only ECO for CLEAR_COUNTERS and ID revision 2
=================================================================

Run L is the metal-only ECO of release 1.2 on the routed layout of release
1.1 (run K), as the flow builds it from committed files. It was built on
eight pinned threads in a working folder on run K's final database and again
from a clean checkout for the release run. Its figures below are from the
working run unless a line names the release run.

The change
----------

``CONTROL`` bit 3, ``CLEAR_COUNTERS``, clears all sixteen counters in the
core cycle that serves the write, a clear winning over an event in that
cycle, and ``ID`` reads 0x4C4C5802 (*Velourite-LLX interface*, Registers).
``eco/clear_counters.patch`` makes the change in ``llx_ctrl`` and
``llx_pkg``, and ``make rtl_1_2`` applies it to a copy of
``rtl/``. The bench's registers run, built for revision 2, fails on release
1.1's RTL and passes on release 1.2's RTL and on the ECO's routed netlist
(``make -f tb/bench.mk bench_revision``).

The patch
---------

``flow/eco_patch.py`` reads release 1.1's routed netlist and the kit's
Liberty and finds every net by function, from the register and port names.
Each counter's clear gate is the gate whose output zeroes all 32 flops of
the counter and which has an input from the core reset. Ten of them are an
``AO21`` with the reset high on pin B, six an ``OA21`` with the reset low on
pin B, and the reset reaches them on four nets of its buffer tree. A
clear-all is ORed into that pin, because a clear and a reset both zero the
counter:

.. list-table::
   :header-rows: 1

   * - New net
     - Spare gate
     - Inputs (release 1.1 nets)
     - Loads
   * - ``eco_counter_reset`` = reset or clear-all
     - ``u_spare_ctrl_7_oai_0`` (``OAI22xp5``)
     - ``net606`` (reset, low) on A1 and A2; ``_059217_`` (no ``CONTROL``
       write served, low) on B1; ``_000864_`` (``access_data_q[3]``, low)
       on B2
     - pin B of the ten ``AO21`` clear gates (counters 0 to 6, 8, 9, 12),
       which read ``net609`` and ``net612`` before
   * - ``eco_counter_reset_n``
     - ``u_spare_ctrl_7_inv_1`` (``INVx2``)
     - ``eco_counter_reset``
     - pin B of the six ``OA21`` clear gates (counters 7, 10, 11, 13 to 15),
       which read ``net621`` and ``net597`` before
   * - ``eco_id_bit0``
     - ``u_spare_ctrl_5_nor_0`` (``NOR2x1``)
     - ``_085350_`` (inverse of the ``read_data_q[0]`` read term);
       ``_059378_`` (access word 0, ``ID``)
     - pin B of the ``AO21`` ahead of ``read_data_q[0]``
   * - ``eco_id_bit1_n``
     - ``u_spare_ctrl_5_inv_1`` (``INVx2``)
     - ``_046820_`` (a read term of ``read_data_q[1]``)
     - ``u_spare_ctrl_5_nor_1``
   * - ``eco_id_bit1``
     - ``u_spare_ctrl_5_nor_1`` (``NOR2x1``)
     - ``eco_id_bit1_n``; ``_059378_``
     - pins B2 and B3 of the ``OA332`` ahead of ``read_data_q[1]``

Five spare gates do it, and 19 load pins move. Each ID bit that changes
(bits 0 and 1) is flipped on an ``ID`` read at a net of its read cone that
reaches no other register: bit 0 had an inverted copy of that net, so one
``NOR2`` serves, and bit 1 had none, so it takes an inverter too. The
decode of a ``CONTROL`` write and the ``CLEAR_COUNTERS`` data bit needed no
gate of their own, since release 1.1 had both inverted nets.

All five gates come from the ``ctrl`` groups 5 and 7, within 8 to 12 um of
their loads. The script also names the nearest gate of another region: only
the inverter of ``gen`` group 15 was nearer, by 0.1 um, and the ``ctrl``
inverter was kept so that both gates of the counter clear sit in one group.
The three used gates of group 7 and two of group 5 leave their tie nets; the
other 78 ``ctrl`` spare gates keep theirs.

The script accepts a source net only if it reads exactly the registers of
its function and gives that function on every combination of them, and it
checks the whole patch on two further sets of 4,096 start states before it
writes the plan. The first plan was made before that rule and took
``_068817_`` as the ``ID`` decode. It matched on the draws, where the access
word rarely named a stream counter, but it also reads bit 27 of four streams'
``ISSUED`` counts. The paired equivalence check below found the difference at
``read_data_q[0]`` (NOT-EQUIVALENT), and the plan now takes ``_059378_``.

Routing
-------

The router rips up neighbours and the clock trunks in an incremental route,
whatever their wire type, so ``flow/eco_route.tcl`` routes in a scratch
session from the patched DEF. Every net whose wire comes within 15 um of a
changed pin is held there as a special net with its wires as fixed shapes
(18,698 nets), the rest lose their wires in that session only (90,303), and
only the 18 changed nets are routed. ``flow/eco_splice.py`` puts their
wiring into the patched DEF, where every other net keeps its release 1.1
wires. The route ended with 0 violations on the changed nets and two between
held shapes, which the final check does not show on the merged layout. The
final layout has 0 router violations and 0 antenna violations.

The 18 rerouted nets are the five new ones, the two tie nets, the four reset
nets that lose clear-gate pins, ``_085351_`` that loses its only load, and the
six nets that gain a spare input (``net606``, ``_059217_``, ``_000864_``,
``_085350_``, ``_059378_`` and ``_046820_``, which also loses two loads).

Layers
------

The changed nets ran on M1 to M6 in release 1.1, and each is rerouted whole,
so the masks of M1 to M6 and V1 to V5 change (11 of the 17 wiring and via
masks). M7 to M9 and V6 to V8 are untouched, which sign-off's frozen check
holds. Holding the untouched part of each changed net was tried: with the old
wires kept, and only the vias on the moved pins and the M2 pieces left
hanging from them cut, the router found no
access point for six of the moved pins (DRT-0073), because the old nets' M2
wires run right over the ``AO21`` and ``OA21`` B pins. Keeping M4 to M6 would
need a local reroute of those nets under their upper wiring, which the flow
does not do.

Timing
------

The ECO's layout is timed in both modes at SS and FF on both readings:
sign-off's own extraction (the release run's slack check) and the router's
extraction at the drawn width (the ``drawn-timing`` check, ``make
eco_checks``). Release 1.1's figures are from its release run.

.. list-table::
   :header-rows: 1

   * - Reading, check
     - Release 1.1 (run K)
     - Release 1.2 (run L)
   * - sign-off, setup, worst (``func``, SS)
     - +64.2 ps
     - +64.2 ps, the same path (``tag_error_pulse`` to ``counter_q[13][31]``)
   * - sign-off, hold, worst (FF)
     - +7.6 ps (``func`` and ``shift``)
     - +7.6 ps, the same path (``func`` and ``shift``)
   * - drawn width, setup, ``func`` SS
     - +61.13 ps
     - +61.13 ps
   * - drawn width, hold, ``func`` SS / FF
     - +30.39 / +8.31 ps
     - +30.39 / +8.31 ps
   * - drawn width, hold, ``shift`` SS / FF
     - +16.60 / +2.03 ps
     - +16.51 / +2.42 ps

The worst paths are where they were, and the patch's own paths keep a wide
margin. At the drawn width, the worst setup path through
``eco_counter_reset`` (``access_write_q`` to ``counter_q[10][29]``) has
+69.2 ps and its worst hold +112.6 ps; through ``eco_id_bit0`` the worst
setup path has +149.9 ps and the worst hold +49.2 ps, and through
``eco_id_bit1`` +158.7 ps and +119.0 ps (``reports/eco_*_setup.rpt`` of the
ECO stage). The shift-mode hold at FF moved from +2.03 to +2.42 ps.

Equivalence
-----------

``make eco_equivalence`` proves the ECO's netlist equal to release 1.2's RTL
in two steps: the resynthesized netlist against the RTL, with the hints of
that synthesis (EQUIVALENT in 48 s), then the ECO's netlist against the
resynthesized one with the registers paired by name, which compares every
next-state function and output (46,280 points, EQUIVALENT in 11 s). A single
run of the ECO's netlist against the RTL ended INCONCLUSIVE after 824 s with
the resynthesized netlist's hints and after 1,139 s with release 1.1's: the
checker found no relation between the registers. The paired step fails on
the first plan's netlist, and on release 1.1's netlist against the
resynthesized one (``make eco_equivalence_selftest``).

Frozen figures
--------------

Sign-off's frozen check compares the ECO's DEF with release 1.1's final DEF
as the flow builds it (the working run's check, 11 of 11 items, and the
release run's):

.. list-table::
   :header-rows: 1

   * - Figure or item
     - Value
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0, 0, 0, 0 (goals of at most 0)
   * - ``nets_rerouted``
     - 18
   * - base layers, pins, outline, clock tree, ports
     - 0 changes each
   * - V6, M7, V7, M8, V8, M9
     - 0 changes each

The release run rebuilt release 1.1's final DEF byte for byte as run K's,
and the ECO's DEF byte for byte as the working run's.

.. image:: velourite_llx_1_2_eco.png
   :width: 480
   :alt: the 18 rerouted nets over the ctrl cells

The picture (``make eco_image``) shows the wires of the 18 rerouted nets by
layer (M2 green, M3 orange, M4 purple, M5 cyan, M6 red) over the placed cells
of ``u_ctrl`` (grey), with the ``ctrl`` spare groups in blue and the five
spare gates used in red. The clear gates sit in a 4 by 11 um cluster right
of the centre, the ID read cones at the upper left.

DRC windows
-----------

The wires of the 18 rerouted nets cross 16 of the 616 DRC windows. The
release run's draw on the ECO's GDS checked 12 of them. Seeds 1, 4 and 5 of
the decks alone, each run with its own output folder on the same GDS content
(``signoff run signoff/velourite_llx_1_2.toml --only drc --seed N``), were
picked from the windows that those seeds drew on releases 1.0 and 1.1, and
checked the other four; every draw passed. All 16 windows are checked, and
``runs/drc_coverage_1_2.txt`` (written by ``scripts/drc_windows.py
--touched``) lists each with the draws that checked it. The old wires of
these nets lay in 14 of the same 16 windows and in no other, so every other
window of the die is as release 1.1 drew it.

Bench
-----

The registers run at revision 2 makes every counter count in traffic
(link-partner corruptions, a Nak, lost Acks, an injected poison and a
stalled upload port), writes ``CONTROL`` = 0xB, and checks that ``CONTROL``
reads 0x3, that counters 4 to 15 read 0 and counters 0 to 3 count again from
0, that a second clear at rest leaves all sixteen at 0, and that ``ID``
reads the model's value for the revision. ``make -f tb/bench.mk
bench_revision`` gave:

.. list-table::
   :header-rows: 1

   * - RTL or netlist
     - Revision of the bench
     - Expected
     - Result
   * - release 1.1's RTL
     - 1
     - pass
     - pass
   * - release 1.1's RTL
     - 2
     - fail on ``ID`` and ``CLEAR_COUNTERS``
     - fail on both
   * - release 1.2's RTL
     - 2
     - pass
     - pass
   * - the ECO's routed netlist, in gate simulation
     - 2
     - pass
     - pass

The jitter build (``tb/jitter.mk``) runs all twelve runs with every
synchronizer taking a seeded extra destination edge at a chance of 50%, on
seeds 1, 2 and 3, and passes on both releases. It catches the two seeded
reset faults that the plain bench catches, and none of the three others,
which stay listed in the plan (Resets).

What failed or stays open
-------------------------

- The masks of M1 to M6 and V1 to V5 change (Layers), where a patch that
  kept the untouched part of each changed net would have changed fewer.
- The first plan took an ``ID`` decode net that the random check accepted
  and the paired equivalence rejected; the rule that closes that gap is in
  the script (The patch).
- The bench cannot tell from outside the block which core cycle serves the
  ``CONTROL`` write, so that a clear wins over an event in that same cycle is
  not checked: a design in which the event wins changes a counter by one,
  inside the margin that the bench needs for events counted a few cycles
  apart. ``STATUS.IDLE`` is not awaited after the test, because the byte-count
  corruption leaves a tag in use, which the interface allows.
- The scratch route holds the nets near the patch as plain fixed shapes, so
  the new wires keep the kit's spacing but not the double spacing of the
  clock nets' non-default rule. No clock net is among the rerouted ones.
