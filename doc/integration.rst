Velourite-LLX integration
=========================

Velourite-LLX is delivered as one hard macro, and the chip places four copies,
one per emulated x16 port. Each copy abuts its link controller on the east
edge, reaches the host fabric across the die to the west, and takes its
clocks, resets and scan from the north. The outline is 212.814 x 276.480 um.
It was fixed at RTL freeze and stays fixed for every later layout. The design
is described in *Velourite-LLX plan*, and the port behaviour and registers in
*Velourite-LLX interface*.

Each figure below names the run that made it. Run J is the layout of
release 1.0, and its sign-off figures come from the release run.

Outline and pins
----------------

Coordinates are for the block in R0, from the lower left corner of the
outline. Every pin lies on the outline, and the south edge has none. The
spans are pin centres along the edge, from the final DEF of run J.

.. list-table::
   :header-rows: 1

   * - Side
     - Interface
     - Pins
     - Span (um)
     - Layers
   * - east
     - link receive (``lnk_rx_*``)
     - 578
     - y 6.8 to 88.0
     - M4, M6
   * - east
     - link transmit (``lnk_tx_*``)
     - 578
     - y 97.0 to 164.8
     - M4, M6
   * - west
     - register port (``hst_reg_*``)
     - 79
     - y 10.0 to 129.1
     - M4, M6
   * - west
     - host download (``hst_dn_*``)
     - 130
     - y 11.0 to 180.0
     - M4, M6
   * - west
     - host upload (``hst_up_*``)
     - 130
     - y 44.3 to 119.8
     - M4, M6
   * - north
     - ``hst_clk``, ``hst_rst_n``
     - 2
     - x 8.0, 16.0
     - M7, M5
   * - north
     - ``scan_in[23:0]``
     - 24
     - x 20.0 to 84.9
     - M5, M7
   * - north
     - ``scan_en``, ``scan_mode``, ``scan_clk``
     - 3
     - x 94.4, 96.2, 102.4
     - M7
   * - north
     - ``core_clk``, ``core_rst_n``
     - 2
     - x 106.4, 109.5
     - M7, M5
   * - north
     - ``scan_out[23:0]``
     - 24
     - x 126.4 to 129.1
     - M5, M7
   * - north
     - ``lnk_rst_n``, ``lnk_clk``
     - 2
     - x 196.8, 204.8
     - M7

The three host interfaces interleave along the west edge. The clock pins are
0.032 x 0.4 um on M7 tracks.

Neighbours and layers
---------------------

The link controller abuts the east edge, and its pins must meet the block's
pins at the same height and on the same layer. The link budgets assume this
abutment. The host fabric is across the die to the west, and the host budgets
leave time for that route. Clocks, resets and scan come from the north.

Inside the outline the block uses M1 to M7 for its cells and signals (the
router uses M2 to M7) and M1 to M9 for its power grid. Its core stands
0.54 um inside the outline. The LEF abstract obstructs M1 to M7 over the whole
outline, except at the pins, and leaves M8 and M9 to the supply pins. You
must not route chip signals over the block on M1 to M7. M8 and M9 carry the block's own supply straps over the whole
core, and these straps are its supply pins:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Straps
     - Width, pitch
     - Positions (um)
   * - M9
     - vertical, y 0.53 to 275.95
     - 20 ``VDD``, 19 ``VSS``
     - 2.0 um, 10.8 um per net
     - ``VDD`` at x 3.54 + 10.8 k, ``VSS`` at x 6.54 + 10.8 k (left edges)
   * - M8
     - horizontal, x 0.54 to 212.27
     - 26 ``VDD``, 25 ``VSS``
     - 2.0 um, 10.8 um per net
     - ``VDD`` at y 3.54 + 10.8 k, ``VSS`` at y 6.54 + 10.8 k (lower edges)

The M8 and M9 straps are joined inside the block, so the chip needs to
connect only the M9 straps. The chip grid must feed every one of them, for
example with M9 straps of its own on the same positions. No chip signal may
cross the block on M8 or M9. The drop in the chip's feed counts against the
chip's share of the IR-drop budget (Power).

Views
-----

``make handoff`` builds the routed layout and its views and copies them to
``build/handoff/``, with their checksums in ``SHA256SUMS``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``velourite_llx.gds``
     - the merged layout. The SRAM and register-file macros are the kit's
       fake macros and are left empty
   * - ``velourite_llx.lef``
     - the abstract: outline, signal pins, ``VDD`` and ``VSS`` on M8 and M9,
       obstructions on M1 to M7 over the whole outline
   * - ``velourite_llx_slow.lib``, ``velourite_llx_fast.lib``
     - timing models at SS and FF, functional mode
   * - ``velourite_llx.v``
     - the routed netlist, with scan chains stitched and spare cells
   * - ``velourite_llx.spef``
     - parasitics extracted from the routed DEF as sign-off reads them, every
       wire at its layer's default width
   * - ``velourite_llx_drawn.spef``
     - parasitics from the router's extraction of the routed layout, the
       trunk at its drawn width of 0.16 um
   * - ``velourite_llx_func_slow.sdc``, ``velourite_llx_func_fast.sdc``,
       ``velourite_llx_shift_slow.sdc``, ``velourite_llx_shift_fast.sdc``
     - stand-alone constraints of the functional and scan shift modes at SS
       and FF, each with the reference register of its corner written out
   * - ``velourite_llx_trunk.rpt``
     - trunk report: tap arrivals, insertion and spread of ``core_clk`` and
       the share of gated flops, in both modes at SS and FF
   * - ``velourite_llx_enable.rpt``
     - enable report: slack of the gating checks at each regional gate's
       enable and the share of gated flops, in both modes at SS and FF

Each timing model is written from the routed database with its extracted
parasitics, one corner per session, under the functional constraints with
the driving cells removed. The chip drives the inputs itself, and a driving
cell left in the model would be counted into every arc of the clock ports.
The models have no shift-mode arcs, so time scan shift at the chip with the
netlist, the SPEF and the shift constraints. Every figure read from the
models is an estimate of the routed block.

Port budgets
------------

The block is timed against these budgets, which you must meet at the chip.
Input and output delays count from the mean clock arrival at the block's port
registers. The stand-alone SDC names the register nearest that mean, which
is not the same register at SS and at FF, so use each copy at its own corner
only. Timed so, every slack of the routed layout, ports included, equals the
one under the project's constraints within 1 ps.

The two SPEF files differ mainly on the trunk. Sign-off reads the trunk's
wide wires at the default width, so its taps arrive up to 19 ps later at FF
than at the width drawn. The layout meets timing on both: on release 1.1
(run K) the worst hold at FF is +7.6 ps on the first reading and +2.0 ps on
the second, in shift mode. Silicon follows the drawn width, and the
difference matters most for hold at the ports in shift mode, where the port
budgets count from registers below the trunk and the link and host trees have
none.

.. list-table::
   :header-rows: 1

   * - Interface
     - Mode
     - Clock
     - Input delay, max and min
     - Output delay, max and min
     - Driver, load
   * - link transmit and receive
     - ``func``
     - ``lnk_clk``
     - 0.4 ns, 0
     - 0.4 ns, 0
     - BUFx2, 3 fF
   * - host download, upload and register port
     - ``func``
     - ``hst_clk``
     - 1.0 ns, 0
     - 1.0 ns, 0
     - BUFx4, 10 fF
   * - resets, ``scan_in``
     - ``func``
     - none
     - bounded to 0.8 ns, no hold check
     -
     - BUFx4
   * - ``scan_out``
     - ``func``
     - ``core_clk``
     -
     - 0, held at 0 by ``scan_mode``
     - 5 fF
   * - every port but the clocks
     - ``shift``
     - ``scan_clk``
     - 2.0 ns, 0
     - 2.0 ns, 0
     - BUFx4, 5 fF

In ``func`` mode ``scan_mode`` and ``scan_en`` are held at 0. The setup
uncertainty is 27 ps on ``core_clk``, 30 ps on ``lnk_clk`` and 60 ps on
``hst_clk`` and ``scan_clk``, and the hold uncertainty is 8 ps on every
clock.

Port latencies
--------------

The figures below are read from the timing models of run J at a transition
of 20 ps on the clock and data pins and at the loads of the budgets. They are
estimates. Setup, hold and clock-to-output are counted from the clock pin, so
they include the block's insertion delay.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Insertion at SS, min to max (ps)
     - Insertion at FF, min to max (ps)
     - Pin capacitance at SS (fF)
   * - ``core_clk``
     - 247.4 to 285.5
     - 155.4 to 185.5
     - 1.05
   * - ``lnk_clk``
     - 203.4 to 227.9
     - 135.0 to 155.5
     - 10.51
   * - ``hst_clk``
     - 175.8 to 189.4
     - 118.7 to 128.9
     - 10.32
   * - ``scan_clk``
     - no arc in the functional model
     -
     - 2.56

The trunk report gives a ``core_clk`` insertion of at most 313.4 ps at SS
with the late derate (run J, release 1.0 run).

Inputs, worst bit of each port:

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
     - Capacitance SS (fF)
   * - ``lnk_rx_data``
     - ``lnk_clk``
     - 50.9
     - 106.6
     - -6.2
     - 93.6
     - 8.96
   * - ``lnk_rx_valid``
     - ``lnk_clk``
     - 37.0
     - 54.9
     - -10.2
     - 59.5
     - 0.65
   * - ``lnk_tx_ready``
     - ``lnk_clk``
     - 200.4
     - 74.7
     - 111.0
     - 61.8
     - 0.64
   * - ``hst_dn_data``
     - ``hst_clk``
     - 103.9
     - 47.3
     - 28.3
     - 55.5
     - 5.41
   * - ``hst_dn_valid``
     - ``hst_clk``
     - 229.0
     - 33.1
     - 103.7
     - 41.4
     - 0.61
   * - ``hst_up_ready``
     - ``hst_clk``
     - 239.6
     - 51.3
     - 123.6
     - 50.5
     - 0.61
   * - ``hst_reg_req``
     - ``hst_clk``
     - 237.6
     - 25.4
     - 109.2
     - 43.2
     - 0.90
   * - ``hst_reg_write``
     - ``hst_clk``
     - 51.3
     - 35.1
     - 2.1
     - 48.7
     - 0.62
   * - ``hst_reg_addr``
     - ``hst_clk``
     - 65.3
     - 29.2
     - 9.5
     - 45.3
     - 0.96
   * - ``hst_reg_wdata``
     - ``hst_clk``
     - 64.3
     - 44.0
     - 9.1
     - 53.9
     - 0.93

Outputs, over all bits of each port:

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Clock to output SS, min to max (ps)
     - Clock to output FF, min to max (ps)
     - Capacitance SS (fF)
   * - ``lnk_tx_data``
     - ``lnk_clk``
     - 284.7 to 341.7
     - 179.5 to 206.0
     - 3.21
   * - ``lnk_tx_valid``
     - ``lnk_clk``
     - 352.1 to 419.3
     - 216.7 to 249.2
     - 0.21
   * - ``lnk_rx_ready``
     - ``lnk_clk``
     - 335.5 to 443.3
     - 207.1 to 261.8
     - 0.80
   * - ``hst_dn_ready``
     - ``hst_clk``
     - 307.6 to 429.0
     - 186.6 to 249.1
     - 0.15
   * - ``hst_up_data``
     - ``hst_clk``
     - 284.7 to 338.7
     - 177.8 to 201.7
     - 2.16
   * - ``hst_up_valid``
     - ``hst_clk``
     - 327.0 to 429.6
     - 195.0 to 248.7
     - 0.38
   * - ``hst_reg_ack``
     - ``hst_clk``
     - 323.1 to 442.8
     - 196.6 to 258.9
     - 0.29
   * - ``hst_reg_rdata``
     - ``hst_clk``
     - 285.5 to 324.1
     - 177.1 to 191.9
     - 1.46

The handshake bits (``*_valid``, ``*_ready``, ``hst_reg_req`` and
``hst_reg_ack``) have the longest arcs. The models also carry setup arcs for
the resets and ``scan_in``, which follow from their 0.8 ns bound and not
from a budget. ``scan_out`` has no arc in functional mode.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``core_clk``
     - 1.11 GHz
     - the chip PLL over the top spine
   * - ``lnk_clk``
     - 1.0 GHz
     - the link controller's PHY clock
   * - ``hst_clk``
     - 500 MHz
     - the host fabric clock
   * - ``scan_clk``
     - 100 MHz
     - the chip's scan controller, shift only

The functional clocks are asynchronous to each other, and the block needs no
phase relation between them. The block has no clock output.

Resets
------

Each reset is active low and asserted asynchronously, and the block
synchronizes it into every domain that it clears. Hold a reset low for at
least 64 ns with every clock running.

At power-up you must assert all three resets together, because the record of
a started link lives in the ``lnk_clk`` domain and is random until
``lnk_rst_n`` clears it. You can release them in any order. The block
orders its own release: the link or host end of each FIFO leaves reset
first, then its core end, and a port takes no transfer until both ends run.

- ``lnk_rst_n`` alone takes the data link layer down and restarts it.
- ``hst_rst_n`` alone clears the host FIFOs and the register handshake. A
  register write in flight may or may not take effect.
- ``core_rst_n`` alone clears the core. If the link had been started,
  ``STATUS.LINK_HELD`` is then 1 and the link stays inactive until you pulse
  ``lnk_rst_n``. The block cannot request a link reset itself.

Scan
----

The block has full scan with 24 chains. Each chain keeps to one clock domain.
The lengths below are from the scan stitching of run J.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Domain
     - Flops per chain
     - Flops
   * - 0 to 20
     - ``core_clk``
     - 866 or 867
     - 18,201
   * - 21, 22
     - ``lnk_clk``
     - 610, 611
     - 1,221
   * - 23
     - ``hst_clk``
     - 719
     - 719
   * - all 24
     -
     - 610 to 867
     - 20,141

The reset synchronizer flops and the spare flops are on no chain. ASAP7's
scan flop (``SDFH``) has only a QN output, so every stage inverts, and a
chain passes its data straight or inverted depending on its length and the
inverters along it. The scan check (``make checks``) lists each chain as
inverting or direct in its report.

To shift:

1. Set ``scan_mode`` to 1. The clock muxes then drive all three trees from
   ``scan_clk``. Hold ``scan_mode`` static for the whole test.
2. Set ``scan_en`` to 1. Every scan flop then takes its scan input and every
   regional clock gate is open.
3. Clock ``scan_clk`` at up to 100 MHz (10 ns period). Inputs and outputs
   have the 2.0 ns shift budgets, and the resets are timed on ``scan_clk`` in
   this mode too.

Each ``scan_out`` is gated by ``scan_mode``, so it stays at 0 in functional
use. Hold ``scan_mode`` and ``scan_en`` at 0 in functional use. Only shift is
constrained: the shift constraints hold ``scan_en`` at 1, and no capture
mode is timed.

Power
-----

The specification's limit on static IR drop, 3% of each rail (21 mV of the
0.7 V supply), is shared between the block and the chip grid. Sign-off's IR
check measures the block's drop from its M9 straps with an ideal supply on
each of them, and the rest is left for the chip grid up to those straps. Each
release has a layout of its own and so a drop of its own:

.. list-table::
   :header-rows: 1

   * - Release
     - Run
     - Block ``VDD``
     - Block ``VSS``
     - Chip grid ``VDD``
     - Chip grid ``VSS``
   * - 1.3, 1.11 GHz
     - run M, release 1.3 sign-off
     - at most 1.69% (11.83 mV)
     - at most 1.69% (11.83 mV)
     - 1.31% (9.17 mV)
     - 1.31% (9.17 mV)
   * - 1.4, 1.25 GHz grade
     - run O, release 1.4 sign-off
     - 1.35% (9.45 mV)
     - 1.41% (9.87 mV)
     - 1.65% (11.55 mV)
     - 1.59% (11.13 mV)
   * - 1.5, 1.11 GHz
     - run P, release 1.5 sign-off
     - 1.34% (9.35 mV)
     - 1.39% (9.74 mV)
     - 1.66% (11.65 mV)
     - 1.61% (11.26 mV)
   * - 1.6, 1.25 GHz grade
     - run Q, release 1.6 sign-off
     - 1.35% (9.44 mV)
     - 1.40% (9.83 mV)
     - 1.65% (11.56 mV)
     - 1.60% (11.17 mV)

Release 1.3's sign-off record gives only its worst rail, 1.69%, so both of
its rails are held to that figure. A chip grid that drops at most 1.31%
(9.17 mV) on either rail up to the M9 straps meets the limit with every
release from 1.3 on.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - total power of one copy at 1.11 GHz (estimate)
     - 237.79 mW
     - run P, release 1.5 sign-off
   * - total power of one copy at 1.25 GHz (estimate)
     - 243.36 mW
     - run Q, release 1.6 sign-off
   * - SRAM power in the drop analysis, six streams
     - 92.0 mW
     - the specification's SRAM powers

The cell activity comes from the testbench's workload run, which holds every
clock at its nominal period and keeps the link busy both ways. The SRAMs and
register files have only typical models, and their power is the
specification's figure per macro, so the power and the drop are estimates.

Shipping releases
-----------------

The shipping parts are release 1.5 at 1.11 GHz and release 1.6, its
1.25 GHz grade. Both drop into the place of releases 1.3 and 1.4: the
outline, the pins with their layers, positions and order, the ports, the
supply straps, the register map and ``ID`` (0x4C4C5802) are unchanged, and
sign-off's frozen checks hold release 1.5 to release 1.2's final DEF and
release 1.6 to release 1.5's. Every mask is drawn again, so the timing
models, SPEF and stand-alone SDC of releases 1.3 and 1.4 must not be mixed
with theirs. Three behaviours differ at the ports (Velourite-LLX interface):

- In initialization the block sends its InitFC of the current phase again
  every 1,024 core cycles until the phase completes, so the link partner
  sees repeated InitFC1 and InitFC2 and the link comes up after an InitFC
  lost to a CRC error.
- A completion part with a wrong byte count or length frees its tag, so MRd
  issue goes on after tag errors. Later parts of that completion count as
  unknown-tag errors in counter 13.
- A stream held only by the arbiter's reserve margin is granted within
  ``STREAMS`` grants, at the cost of one idle issue cycle.

1.25 GHz grade
--------------

Release 1.6 is the 1.25 GHz grade of release 1.5. It drops into the same
place: the outline, the pins with their layers, positions and order, the
ports and the supply straps are release 1.5's, and sign-off's frozen check
holds them to release 1.5's final DEF. The function, the register map and
``ID`` (0x4C4C5802) are release 1.5's. What differs for the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.6
   * - ``core_clk`` period
     - 0.9009 ns (1.11 GHz)
     - 0.800 ns (1.25 GHz)
   * - core-side throughput, each way
     - 71.04 GB/s
     - 80.00 GB/s
   * - bound of the crossings, the resets and ``scan_in`` (setup arcs of the
       timing models)
     - 800 ps
     - 700 ps
   * - time of the fields that count core cycles (``REPLAY_TIMEOUT``,
       ``ACK_DELAY``, the event record time stamp)
     - 0.9009 ns a count
     - 0.800 ns a count, with the same ``ID``; the chip must give software
       the grade (Velourite-LLX interface, Registers)
   * - constraints
     - ``constraints/func.sdc``
     - ``constraints/func_1g25.sdc``, generated from ``constraints/func.sdc``
   * - layout
     - run P
     - run Q, every mask drawn again
   * - ``core_clk`` insertion at the latest sink, SS
     - 327.8 ps
     - 331.3 ps
   * - power at the workload, typical corner (estimate)
     - 237.79 mW
     - 243.36 mW
   * - static IR drop of the block, worst rail (Power)
     - 1.39% (``VSS``)
     - 1.40% (``VSS``)

The replay timer is the field that the link partner can see (DR-29). The
far-end test (``make far_end``, the whole block on release 1.5's RTL with
the bench's link partner, at both periods) sends
bursts from an idle link to a far end that sends each Ack a set number of
link cycles after it takes a TLP. With ``REPLAY_TIMEOUT`` at its reset value, the grade
replays from an Ack delay of 398 link cycles (396 did not), and release 1.5
from 448 (446 did not). With ``REPLAY_TIMEOUT`` written to 0x0240 the
grade's boundary is 448 as well. A chip that uses the grade with a far end
whose Acks may come later than about 396 ns should write 0x0240 at start.

``lnk_clk``, ``hst_clk``, ``scan_clk``, the uncertainties, the port budgets,
the resets and the scan chains are unchanged. The chip grid's share of the
IR-drop limit follows each release's own drop (Power). ``make
handoff_1_6`` builds the grade's views under ``build/handoff_1g25/``, the
same set of files as ``make handoff``. Its timing models, SPEF and
stand-alone SDC belong to run Q and the 0.8 ns period, so the chip must not
mix them with release 1.5's. The LEF written from run Q equals release
1.5's hand-off LEF byte for byte.
