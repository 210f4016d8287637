First routed layouts
====================

These runs took the placed design through the clock tree, global route with
timing repair at both corners, detailed route, an ECO for hold and the final
fill and GDS merge (``make final``). Slacks are the router's own timing with
extracted parasitics, worst over SS and FF in ``func`` mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - A: 8 streams
     - B: 6 streams, frozen outline
     - C: 6 streams, queues in two columns of three
     - D: 6 streams, the landed flow
   * - Die (um)
     - 216.1 x 280.5
     - 212.8 x 276.5
     - 212.8 x 276.5
     - 212.8 x 276.5
   * - Setup slack after the ECO (ps)
     - +23.6
     - +93.4
     - -407 at global route, stopped
     - +54.4
   * - Hold slack after the ECO (ps)
     - +9.6
     - +9.4
     - -133 at global route, stopped
     - +9.8
   * - Global route overflow (edges over the adjusted capacity)
     - 49, all with free tracks
     - 63, all with free tracks
     - 7,343
     - not recorded
   * - Router violations
     - 2,019
     - 2,006
     - not routed
     - 2,068
   * - ``core_clk`` insertion, skew, tap spread (ps, SS)
     - 316.2, 45.0, 5.3
     - 308.5, 28.7, 10.5
     -
     - 333.8, 40.8, 10.4
   * - Gated flops
     - 99.2%
     - 
     -
     - 99.2%

Run A was the first to reach a GDS. Sign-off's slack and electrical checks
were then run on it: setup passed in every mode and corner, but in ``shift``
mode 170 endpoints missed hold by up to 94 ps, the worst at the download
FIFO's pointer synchronizer, and 126 host outputs missed output hold by up to
13 ps. The electrical check found 33 host and link ports that meet logic with
no buffer between. These stand in ``signoff/pending``.

Run B is the frozen outline at six streams. Setup and hold close, and the
clock meets its targets with room (308.5 ps of 380 insertion, 28.7 ps of 60
skew, 10.5 ps of 20 tap spread). The router leaves 2,006 violations after
eight rounds (DRT-9910): 1,783 are on M4, all between x 15 and 20 um and y 40
and 185 um, at the east pins of the four reference queues of the first column.
Those pins face the pinless back of the second column across a 5 um channel,
so about 830 pins must escape through 60 M5 tracks. The router's note names
the cause: violations at pins and supply wires do not move.

Run C tried the cure of a wider channel: two columns of three queues 18.6 um
apart with aligned 17 um gaps between rows. The second column then stood at x
37, in the middle of the logic that the first placement had put there.
Global routing overflowed on 7,343 edges and setup fell to -407 ps at the
receive FIFO's input register, so the run was stopped at global route and the
floorplan returned to the plan's columns. The next attempt should keep both
columns where the plan has them and open only horizontal gaps between the
rows, or turn the first column's pins to face the host strip.

Run D is the flow as it landed, from a clean clone on pinned cores: the
shift-mode scenes that had been added to the tree and routing repairs were
taken out again, because with them the tree kept 0.7 ps of setup and global
routing stopped on congestion at the east link strip (GRT-0116, 2,122 nets
across 1,333 tracks beside the receive FIFO's last column). Without them the
layout routes with +54.4 ps setup and +9.8 ps hold, the flow gate passes with
the router violations listed, and the routed netlist is proved equal to the
RTL in 30 s.

Sign-off's logic, timing and layout groups were run on B with two cores. They
passed size, equiv, rtl, placement, grid, parasitics, corners and power, and
found these misses, now in ``signoff/pending``: 22 unread input bits not
listed, 1,132 crossings without an entry, 30 ports without a buffer, and in
``shift`` mode 167 hold misses of up to 77 ps at the download FIFO's pointer
synchronizer and output hold misses of up to 16 ps at ``hst_up_data``.

Not run on B or D: the whole sign-off (its slack, electrical, power, IR drop, DRC
and LVS checks), the project's clock and enable reports on the final DEF, and
the scan shift simulation of ``final.v``.

Runs E to H
-----------

These runs were made in one working tree on pinned cores (eight threads),
each from the floorplan, with the changes named below; E and F are the same
flow and gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - E: queues on the track phase
     - G: wide trunk rule
     - H: new grid, shift-mode repair
   * - Router violations after detailed routing
     - 0
     - 0
     - 0
   * - Setup and hold after the last repair (ps, SS and FF, ``func``)
     - +45.0, +9.1
     - +47.5, +9.4
     - +51.2, +8.9
   * - Hold in ``shift`` mode, the flow's own timing (ps)
     - not timed
     - not timed
     - -9.4 before its repair, +8.9 after
   * - ``core_clk`` insertion, skew, tap spread (ps, SS, routed)
     - 310.9, 25.1, 9.9
     - 304.2, 28.0, 6.0
     - 298.4, 28.9, 12.2
   * - Global route overflow (edges over the adjusted capacity)
     - 66, all with free tracks
     - 41, all with free tracks
     - 143, all with free tracks

Run E removed the router violations. The first reference-queue column stood
at x 10.0, where an M5 track crossed each pin 12 nm inside its edge, so the
router dropped a via onto the pin whose M4 enclosure came within 13 nm of the
macro's supply bar, 24 nm away: 1,809 spacing, end-of-line and corner
markers on M4. A trial on the routed database of run D moved the column by
12 nm (track at the pin's inner edge: 411 markers) and by 24 nm (track in the
gap between bar and pin, so every pin is reached by M4 from outside: none
left but 13 at the clock ports). Both columns now stand on that phase, and
the clock ports take M7's least width on an M7 track, which cleared the last
13. The same run added pads on the ``scan_clk`` inputs of the link and host
clock muxes, which bring those trees to the core trees' mean arrival in
shift mode only, and listed the 22 input bits that the specification
ignores.

Run G took the trunk from double spacing alone to a rule of 0.16 um width
(the least the kit's width table allows above double) and double the
wide-wire spacing: the tap spread fell from 9.9 to 6.0 ps.

The whole sign-off was run on G (Sign-off excerpts, run G). It passed lock,
size, structure, design, bench, placement, coverage, crossings, grid, equiv,
LVS, gatesim, rtl, parasitics, corners, macros, mutants and power; routing
(no violation) and electrical met their bars and failed only on their pending
rows, which were no longer needed. It failed:

- slack: shift-mode hold at SS, TT and FF, worst -16.1 ps at FF on 10 of
  43,650 endpoints, from ``core_clk`` flops to link-domain synchronizers;
- DRC: 272 M4.S.2 and 86 M4.W.5 markers, all on the pins and supply bars of
  the fake macros, which the GDS merge had drawn from their LEF;
- IR drop: 9.6% on VDD and 11.2% on VSS, against 3%, worst beside the
  receive FIFO's macros.

Its timing audit (the clocks, SDC, constrained and exceptions checks) had
run for an hour without a verdict when the run was stopped for run H.

Run H answers the three: a denser upper grid (the plan document, Power),
the fake macros left empty in the GDS, and a shift-mode hold repair on the
routed database in a session with the shift constraints alone, which
took shift hold from -9.4 to +8.9 ps with no router violation. The tree
stage now gives the last pad of each shift-mode chain the size that comes
nearest, which left the link and host trees 1.3 and 0.2 ps from the core
trees. Each chain's last output is gated with ``scan_mode``, so that no
output is unknown after reset in the four-state run. The drop was estimated
before the run on G's placement with sign-off's instance powers: 10.4% for
the first grid and 1.7% on VDD and 1.6% on VSS for this one.

The whole sign-off on H (Sign-off excerpts, run H) passed 26 checks,
among them slack in both modes at SS, TT and FF (45 of 45 items), DRC, LVS,
IR drop (1.63% on VDD, 1.61% on VSS), routing, electrical, clocks,
constrained and SDC. It failed crossings and exceptions on the ``scan_out``
entry and the false path to ``scan_out``, which the ``scan_mode`` gates had
left matching nothing, and record, for want of a first recorded row. The
entry and the false path were removed, and the final run of the sign-off
records its figures.
