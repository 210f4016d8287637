Runs
====

Each row is one run that decided something. Slacks are at SS in ``func``
mode with the specification's derates and uncertainty; hold is the worst at
FF unless the row says otherwise. Placement rows have ideal clocks and
estimated wires. From run J on, routed slacks are the flow's timing on the
sign-off extraction of the final DEF (Closure, Hold margin); from run K on,
the drawn-width figures are on the router's extraction of the final layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Area (um2)
     - Record
   * - Trial synthesis, 5 to 8 streams
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 34,272 to 35,902
     - Stream count from trial synthesis
   * - First placement, 8 streams
     - detailed placement
     - +74
     - 0
     - 
     - 0 (global route trial)
     - 
     - 35,902 synthesized
     - First full-size placements
   * - First placement, 6 streams
     - detailed placement
     - +45
     - 0
     - 
     - 
     - 
     - 34,837 synthesized
     - First full-size placements
   * - A: routed, 8 streams
     - GDS
     - +23.6
     - 0
     - +9.6
     - 49 edges, free tracks
     - 2,019
     - 216.1 x 280.5 die
     - First routed layouts
   * - B: routed, 6 streams, frozen outline
     - GDS
     - +93.4
     - 0
     - +9.4
     - 63 edges, free tracks
     - 2,006
     - 212.8 x 276.5 die
     - First routed layouts
   * - C: queues in two columns of three
     - global route
     - -407
     - -107,735
     - -133
     - 7,343 edges
     - 
     - 212.8 x 276.5 die
     - First routed layouts
   * - D: the landed flow, 6 streams
     - GDS
     - +54.4
     - 0
     - +9.8
     - 
     - 2,068
     - 212.8 x 276.5 die
     - First routed layouts
   * - E: queues on the track phase, shift-mode pads
     - GDS
     - +45.0
     - 0
     - +9.1
     - 66 edges, free tracks
     - 0
     - 212.8 x 276.5 die
     - First routed layouts
   * - G: trunk at 0.16 um; whole sign-off
     - GDS
     - +47.5
     - 0
     - +9.4
     - 41 edges, free tracks
     - 0
     - 212.8 x 276.5 die
     - First routed layouts; Sign-off excerpts
   * - H: denser grid, shift-mode hold repair, gated scan_out; whole sign-off
     - GDS
     - +51.2
     - 0
     - +8.9 (``shift`` +8.9)
     - 143 edges, free tracks
     - 0
     - 212.8 x 276.5 die
     - First routed layouts; Sign-off excerpts
   * - J: spare cells, ECOs on sign-off's extraction; release 1.0
     - GDS
     - +58.5
     - 0
     - +9.3 (``shift`` +5.7)
     - 174 edges, free tracks
     - 0
     - 212.8 x 276.5 die, 66.44% utilization
     - Closure; Sign-off excerpts
   * - K: ECOs on both readings of the trunk, shift pads sized, delay cells
       for hold; release 1.1
     - GDS
     - +64.0 (drawn width +61.1)
     - 0
     - +7.6 (``shift`` +7.6; drawn width ``shift`` +2.0)
     - 140 edges, free tracks
     - 0 at every routed stage
     - 212.8 x 276.5 die, 66.34% utilization
     - Release 1.1; Sign-off excerpts
   * - L: metal-only ECO on run K for CLEAR_COUNTERS and ID revision 2;
       release 1.2
     - GDS
     - +64.2 (drawn width +61.1)
     - 0
     - +7.6 (``shift`` +7.6; drawn width ``shift`` +2.4)
     - 18 nets rerouted alone
     - 0
     - 212.8 x 276.5 die, 66.34% utilization, no cell added or moved
     - Release 1.2; Sign-off excerpts
   * - M: memory clock gates, a new layout in release 1.2's outline and
       pins; release 1.3
     - GDS
     - +88.5 (drawn width +84.4)
     - 0
     - +9.2 (``shift`` +9.2; drawn width ``shift`` +3.0)
     - 0
     - 0
     - 212.8 x 276.5 die, 66.14% utilization, 237.71 mW
     - Release 1.3
   * - N: release 1.3's RTL at 0.8 ns, a new layout in release 1.3's
       outline and pins
     - GDS
     - +55.0 (drawn width +58.4)
     - 0
     - +7.9
     - 262 edges, free tracks
     - 0
     - 212.8 x 276.5 die, 66.60% utilization
     - Release 1.4, Fixes and what each gained
   * - O: run N with the routed ECO's setup target at 25 ps; release 1.4
     - GDS
     - +36.4 (drawn width +31.7)
     - 0
     - +7.8 (``shift`` +7.8; drawn width ``shift`` +2.7)
     - run N's
     - 0
     - 212.8 x 276.5 die, 66.36% utilization, 243.80 mW
     - Release 1.4
   * - P: release 1.5's RTL (three faults mended), a new layout in release
       1.2's outline and pins; release 1.5
     - GDS
     - +57.0 (drawn width +52.2)
     - 0
     - +8.7 (drawn width ``shift`` +4.2)
     - 285 edges, free tracks
     - 9 after detailed routing, 0 after the ECO
     - 212.8 x 276.5 die, 66.41% utilization, 237.79 mW
     - Releases 1.5 and 1.6
   * - Q: release 1.5's RTL at 0.8 ns, a new layout in release 1.5's outline
       and pins; release 1.6
     - GDS
     - +37.0 (drawn width +30.1)
     - 0
     - +9.7 (drawn width ``shift`` +2.3)
     - 211 edges, free tracks
     - 0
     - 212.8 x 276.5 die, 66.21% utilization, 243.36 mW
     - Releases 1.5 and 1.6
