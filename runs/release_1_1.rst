Release 1.1: the trunk as drawn, hand-off SDC by corner, power-on runs
=======================================================================

Run K is the layout of release 1.1. It was built on eight pinned threads in
a working folder and again from a clean checkout for the release run, with
the same final DEF. Run J is the layout of release 1.0.

Two readings of the trunk
-------------------------

The final DEF gives the trunk nets the non-default rule ``trunk_rule``, and
the GDS draws them 0.16 um wide on M6 and M7. Sign-off extracts the DEF in
OpenROAD and reads every wire at its layer's default width, so the trunk
gets the resistance and capacitance of a narrow wire there. This is a limit
of the command's extraction, not of the layout: a wire under a non-default
rule is read at the default width. The router's own extraction of the
database takes the width drawn. On run J the two readings of ``trunk_ctrl``
were:

.. list-table::
   :header-rows: 1

   * - ``trunk_ctrl``
     - Resistance (ohm)
     - Capacitance (fF)
   * - sign-off's extraction (``final.spef``)
     - 1,122
     - 10.4
   * - router's extraction (``final_drawn.spef``)
     - 413
     - 18.5

Every tap arrives later on sign-off's reading, by 18 ps at FF (``ctrl``:
100.3 against 82.1 ps) and by 11 ps at SS. Release 1.0 called sign-off's
reading the pessimistic one. It is not pessimistic for every path, and
silicon follows the drawn wire, so the layout must meet both.

Timed at the drawn width, run J missed hold in shift mode at FF:

::

    drawn width, mode shift, corner ff, parasitics build/next/finish.spef
    worst setup slack 7709.00 ps, hold slack -7.30 ps
      hold    -7.30 ps  lnk_rx_data[567] -> u_rx_fifo.g_link_write.input_data[567]$_DFF_P_/D
      hold    -7.23 ps  lnk_rx_data[370] -> u_rx_fifo.g_link_write.input_data[370]$_DFF_P_/D
    FAIL: hold slack -7.30 ps at the drawn width

Cause. In shift mode every port counts from the register nearest the mean
arrival of all ``scan_clk`` registers, and the core trees, which hang below
the trunk, hold most of them. The link and host trees have no trunk. On
sign-off's reading the link tree's mean (202.6 ps at FF) matched the core
trees (about 202 ps); at the drawn width the core trees came 19 ps earlier
and the reference register with them, while the link tree stayed put. The
port's launch moved earlier and its capture did not, so the link inputs lost
13 ps of hold, the worst at -7.3 ps. The tree stage had also padded each
of these trees until it passed the core trees (by 13.5 ps at SS on the
estimates), where it could have stopped short of them.

The setup gap that the drawn reading showed on run J (49.8 against 58.5 ps,
``u_tx.u_build.lead_pointer[0]`` to ``lead_base[30]``) has another cause.
On that path the trunk's two readings cancel: the launch clock came 12.6 ps
earlier, the capture clock 8.8 ps earlier and the common-path credit 3.9 ps
smaller. The data path read 8.6 ps longer on the router's extraction, which
gives the signal wires of that path slightly more capacitance.

Fixes, in the flow:

- The tree stage pads the link and host trees in shift mode up to the core
  trees and never past them. A pad that would pass them takes the slowest
  size that stays short, or goes again.
- Both ECOs time each corner twice, on sign-off's extraction of the stage's
  DEF and on the router's extraction of its database. The functional ECO
  keeps 6 ps of hold on both readings and 57 ps of setup on sign-off's.
- The shift ECO first sizes the shift pads for the least hold to repair at
  the link and host ports on both readings. It then repairs hold to 6 ps on
  sign-off's reading and to 1 ps on the drawn one. A 6 ps target on both
  took 3,638 buffers and 66.73% utilization, over the 66.5% bound, and the
  two targets in turn still left 66.63% with buffers alone. The kit's delay
  cells, which the platform's ``*xp*`` pattern had barred, are now free for
  hold repair in both ECOs, and brought it to 66.34%.
- ``drawn-timing``, a project check, times both modes at SS and FF on the
  router's extraction of the final layout and fails on a negative slack or a
  missing report. Sign-off's own timing stays on its extraction; this check
  stands in for the drawn reading.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run J
     - Run K
   * - setup at worst, sign-off's slack check of the release run
     - +59.1 ps
     - +64.2 ps
   * - hold at worst, sign-off's slack check of the release run
     - +5.6 ps (``shift`` FF)
     - +7.6 ps (``func`` and ``shift`` FF)
   * - setup, ``func`` SS, sign-off's reading (flow)
     - +58.5 ps
     - +64.0 ps
   * - setup, ``func`` SS, drawn width
     - +49.8 ps
     - +61.1 ps
   * - hold, worst mode at FF, sign-off's reading (flow)
     - +5.7 ps (``shift``)
     - +7.6 ps (``func`` and ``shift``)
   * - hold, worst mode at FF, drawn width
     - -7.3 ps (``shift``)
     - +2.0 ps (``shift``)
   * - link tree in shift mode at FF, against the core trees
     - +1 ps sign-off, +20 ps drawn
     - -5 ps sign-off, +12 ps drawn
   * - hold buffers added by the shift ECO
     - 2,273
     - 1,747
   * - utilization
     - 66.44%
     - 66.34%

The sign-off figures are from the release runs of each layout (Sign-off
excerpts). The drawn-width figures of run K are from ``make checks`` in the
release 1.1 run, and those of run J from the same check run on its layout;
the flow's figures on sign-off's reading are from the hand-off SDC
comparison of each layout.

Router violations in the ECOs
-----------------------------

An ECO's incremental route left up to 13 violations at the pins on the east
edge of the reference-queue macros ``g_ref[4]`` and ``g_ref[5]`` (M4
end-of-line spacing and shorts to the supply strap beside them), on the
nets that feed all six queue macros. Release 1.0 relied on the shift ECO's
route to clear what the functional ECO left. Each ECO now reroutes the nets
that its violations name from fresh guides, then routes again over what is
left, then reroutes every net of the macros named, up to four rounds. In run
K the functional ECO went from 13 to 10 to 10 to 0, and the shift ECO had
none. The flow gate reads the count of detailed routing, of both ECOs and of
the finish stage, and fails on any.

Hand-off constraints by corner
------------------------------

A port's budget counts from the register nearest the mean clock arrival, and
that register is not the same at SS and at FF. Release 1.0 wrote one copy
of each mode for both corners, and its port slacks were up to 18.4 ps off
the flow's. Release 1.1 writes a copy for each mode and corner, and the
comparison now holds every slack to 1 ps, ports included:

.. list-table::
   :header-rows: 1

   * - Copy
     - Slacks compared
     - Largest difference at a register
     - Largest difference at a port
   * - ``func``, SS
     - 67,237
     - 0.00 ps
     - 0.00 ps
   * - ``func``, FF
     - 67,237
     - 0.00 ps
     - 0.00 ps
   * - ``shift``, SS
     - 67,237
     - 0.00 ps
     - 0.00 ps
   * - ``shift``, FF
     - 67,237
     - 0.00 ps
     - 0.00 ps

The self-test cuts the east input budget of the ``func`` SS copy by 2 ps and
sees 1,757 slacks fail.

Reset faults and the power-on runs
----------------------------------

A two-state run of the resets test from random flop and memory contents
failed at the first core edge with seeds 1, 4 and 11. The FIFO end resets
are plain flops that keep their power-up value until the first edge of their
clock, and the FIFO and register port assertions read them at that edge
(seeds 1 and 11: ``reg_done without a pending request``; seed 4: ``write
while full`` in ``u_up_fifo``). The design does nothing there that the
interface forbids: with the port monitors started at the power-up reset, 40
seeds show no port transfer during it. The assertions now start at the
second edge, and ``make -f tb/bench.mk bench_power_on`` runs the three seeds
in CI and in ``make signoff``.

Five reset faults are kept as patches in ``tests/faults``:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - link port not masked by the core reset
     - caught by the gating and resets runs; a ``[[fault]]`` entry
   * - link-started flag cleared by the core reset
     - caught by the gating and resets runs; a ``[[fault]]`` entry
   * - link port opened before the core end's release
     - not caught; shows at no port (Plan, Resets)
   * - ``served_q`` without its reset
     - not caught; shows at no port (Plan, Resets)
   * - receive FIFO pointer synchronizer without its reset
     - not caught; shows at no port (Plan, Resets)

A random extra destination cycle in every synchronizer was tried in a scratch
copy of the RTL: the clean design passed 18 seeds and the three faults stayed
uncaught. The bench build has no such synchronizer model, because the design
check allows no bench-only code in the RTL and the sign-off configuration's
model table replaces only modules that the sources leave undefined. In that
trial the ``reg_done`` assertion fired once during a host-reset sweep, a
cycle too strict for real crossing delays, though nothing showed at the
ports.

DRC coverage
------------

The DRC check cuts the die into 22 by 28 windows (616) and runs the deck on
124 of them in each draw; ``--seed`` draws others. On the release 1.1 GDS
(run K, the same content as the release run's), besides the release run's
own draw, seeds 1, 2, 3 and 7 each ran alone with its own output folder, two
or three at a time beside each other and beside the release run
(``signoff run signoff/velourite_llx.toml -D layout=build/k --only drc
--seed N --out build/drc_k_sN``). Every draw passed, with no marker outside
the rules that stock blocks break too.

Each window is found again from the extent of its clip, which most layers of
the clip share, and named by the grid cell that holds its centre
(``scripts/drc_windows.py``; ``runs/drc_coverage.txt`` is its output, with
the map and the list of windows that no draw reached):

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - New
     - Covered
     - Stock markers (not judged)
   * - release run
     - 124
     - 124
     - 124 (20.1%)
     - 132,262
   * - seed 1
     - 124
     - 77
     - 201 (32.6%)
     - 129,567
   * - seed 2
     - 124
     - 52
     - 253 (41.1%)
     - 129,848
   * - seed 3
     - 121
     - 27
     - 280 (45.5%)
     - 131,205
   * - seed 7
     - 123
     - 20
     - 300 (48.7%)
     - 131,826

Five draws cover 300 of the 616 windows (48.7%), and 316 were reached by no
draw. Neither end that was set is reached: 90% of the windows, or five seeds
in a row that add fewer than six windows each. Each draw took 45 to 55
minutes on four cores beside the other runs, and the session had no room for
more. The map shows the draws seldom falling on the north and south bands,
where the macros stand, so they saturate well short of 616: on run J, seeds
1 to 6 and the release draw together reached 326 windows, and the last two
seeds added 19 and 18. Seeds 4, 5 and 8 were started on run K and stopped
unfinished; they are not counted. The DRC of the windows that no draw
reached is unchecked.
