Closure: hold that sign-off sees, spare cells, hand-off
=======================================================

Run J is the flow of this record, built twice on pinned cores with the same
DEF at every stage: once in a working folder and once from a clean checkout
for release 1.0. The layout before it is run H, rebuilt here from its commit
with an identical DEF.

Hold margin
-----------

Sign-off timed run H with 0.7 ps of hold, where the flow had reported
8.9 ps. A ``slack`` run of sign-off on the rebuilt run H named these worst
endpoints:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Hold (ps)
     - Path
   * - ``shift``, FF
     - +0.74
     - ``u_dn_fifo.storage[1][78]`` to ``u_dn_fifo.out_data[78]``, launched
       on the ``hst_clk`` tree and captured on the core tree, both on
       ``scan_clk``
   * - ``func``, FF
     - +8.08
     - ``u_rx_fifo.write_pointer[0]`` to the write address of a receive
       FIFO macro
   * - ``shift`` and ``func``, SS
     - +28.5
     - ``u_tx.txf_data[569]`` to the scan input of ``u_tx.txf_data[570]``

Timed by the router on the same database, the first path had +19.6 ps. Its
two reports differ on one net, ``trunk_ctrl``, from the trunk buffer to the
``ctrl`` gate: sign-off gives ``u_trunk_ctrl`` 38.8 ps and the gate 18.5 ps,
where the router gave 24.2 and 15.7, so the capture clock came 17.3 ps later.
Sign-off extracts in OpenROAD from the DEF, with the kit's via resistances on
the cut layers, and reads the trunk's 54 um run on M6 at the layer's default
width (647 ohm). The router's own extraction reads it at its drawn 0.16 um
(129 ohm). OCV mode, the corner libraries and the clock latencies were the
same in both sessions.

A second, smaller cause sat in the flow's own sessions. They read the
constraints before the parasitics, so the port budgets, which count from the
register nearest the mean clock arrival, took a register chosen on
unannotated wires, up to 14 ps away from the mean of the extracted tree.

Fixes, all in the flow:

- The DEF of each routed stage is extracted in OpenROAD as sign-off does it
  (``flow/extract.tcl``), and the two ECOs and every session on the final
  layout time on that SPEF. On run H's DEF it equals sign-off's SPEF byte for
  byte, and the router then times the path above at +0.93 ps against
  sign-off's +0.74.
- Routed sessions read the constraints after the parasitics, and global
  routing after its own estimates.
- Both ECOs keep 6 ps of hold in hand, and the functional ECO holds setup at
  57 ps. A first try at 8 ps of hold and 60 ps of setup took 4,900 buffers
  and raised utilization to 66.67%, beyond the 66.5% that the outline allows.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Run H, flow
     - Run H, sign-off
     - Run J, flow on the sign-off extraction
     - Run J, sign-off (release 1.0 run)
   * - setup, ``func``, SS
     - +51.2
     - +56.3
     - +58.5
     - +59.1
   * - hold, ``func``, FF
     - +8.9
     - +8.1
     - +9.3
     - +9.3
   * - hold, ``shift``, FF
     - +8.9
     - +0.7
     - +5.7
     - +5.6
   * - hold, ``shift``, SS
     - 
     - +28.5
     - +20.3
     - +20.9

The flow and sign-off now agree within 0.6 ps on each of these figures.
Sign-off's worst hold in ``shift`` at FF is
``lnk_rx_data[237]`` into ``u_rx_fifo.g_link_write.input_data[237]`` (+5.56
ps), and in ``func`` at FF the scan input of
``u_rx_fifo.g_link_write.input_data[149]`` (+9.28 ps). The GDS draws the
trunk's wires 0.16 um wide, and sign-off reads them at the default width.
That reading is not the pessimistic one for every path: at the drawn width
run J misses hold in ``shift`` at FF by 7.3 ps at the link inputs (Release
1.1, Two readings of the trunk, where release 1.1 closes both readings).

Spare cells
-----------

A spare stage after global placement adds 94 groups of ten cells (940 cells,
1.06% of the 88,821 logic cells at that point): gen 20, tx 31, rx 27, fifo 8
and ctrl 8 groups. Run J ends at 66.44% utilization against 66.25% for run H.
The floorplan check finds spares in every region and none on a chain, and the
equivalence check proves run J's routed netlist equal to the RTL with them.

Hand-off constraints
--------------------

The stand-alone SDC of each mode replaces the sign-off helper with a fixed
reference register, the one nearest the mean clock arrival at both corners.
Retimed under both SDCs, run J gives the same worst slacks within 0.5 ps in
each mode and corner, and every register input within 0.6 ps. Port slacks
differ by up to 18.4 ps (shift, SS), because a session of one corner takes the
register nearest its own mean, which differs in latency and in the clock path
that it shares with the launching register. The comparison allows 25 ps at a
port and fails on a copy whose east input budget is cut by 100 ps.

.. list-table::
   :header-rows: 1

   * - Run J, worst (ps)
     - Flow SDC, setup
     - Hand-off SDC, setup
     - Flow SDC, hold
     - Hand-off SDC, hold
   * - ``func``, SS
     - +58.48
     - +58.48
     - +32.08
     - +32.08
   * - ``func``, FF
     - +332.29
     - +332.42
     - +9.27
     - +9.27
   * - ``shift``, SS
     - +7,513.37
     - +7,513.95
     - +20.31
     - +20.92
   * - ``shift``, FF
     - +7,698.17
     - +7,698.57
     - +5.67
     - +6.05

Router violations in the ECO
----------------------------

The functional ECO's incremental route leaves 7 violations at the pins of the
second reference-queue column (``g_ref[4]`` and ``g_ref[5]``, M4 shorts and
end-of-line spacing to the macro's supply bars) on the nets that its hold
buffers changed. The scan-shift ECO's route, which follows, clears them, and
the final database has 0. Nothing in the flow requires that order, so a change
to the ECOs must be checked for it.

DRC coverage
------------

The DRC check samples the die in windows of 10 um, 124 of the 616 in each
draw, and ``--seed`` draws others. Besides the release run's own draw, the
check ran alone on run J's GDS (the same final DEF) with seeds 1 to 6, each
with its own output folder (``signoff run signoff/velourite_llx.toml -D
layout=build/next --only drc --seed N``). Every draw passed with no marker
outside the rules that stock blocks break too.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Result
     - Stock markers (not judged)
   * - release run
     - 124
     - pass
     - 132,678
   * - seed 1
     - 124
     - pass
     - 129,704
   * - seed 2
     - 124
     - pass
     - 129,856
   * - seed 3
     - 124
     - pass
     - 131,172
   * - seed 4
     - 124
     - pass
     - 131,630
   * - seed 5
     - 124
     - pass
     - 130,516
   * - seed 6
     - 124
     - pass
     - 131,081

The windows of different draws overlap. Each window was placed on the 10 um
grid by the centre of the shapes that its clip holds on four metal and via
layers, and the draws together cover about 324 of the 616 windows
(53%). The count is approximate, since a few windows of one draw fell
on the same grid cell (119 to 123 distinct of 124 in each). The draws are not
uniform over the die, so each further seed adds fewer new windows than a
uniform draw would; seven draws of 124 would cover 79% if they were. This is
just over half of the die, not well over half: more seeds are needed for
that. The other 292 windows were not
checked in any draw.
