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
