Velourite-LLX integration
=========================

Velourite-LLX is delivered as one hard macro, and the chip places four copies,
one per emulated x16 port. Each copy abuts its link controller on the east
side, reaches the host fabric on the west side and takes its clocks, resets
and scan on the north side. The first outline is 208 um wide and 270 um tall.
The exact outline is fixed at RTL freeze, so you should plan the chip around
an outline of up to about 211 x 274 um until then. The design itself is
described in *Velourite-LLX plan*, and the port behaviour and registers in
*Velourite-LLX interface*.

Layers
------

The block routes signals on M2 to M7, and its power grid uses M8 and M9 over
the whole outline. You cannot route chip signals over the block. Its LEF
obstructs every routing layer except at the pins.

Ports and budgets
-----------------

Port budgets count from the mean clock arrival at the block's port registers.
The block's Liberty model gives the insertion delay to those registers, so you
can balance the neighbour's clock against it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Side
     - Ports
     - Clock
     - Input and output delay
     - Driver and load assumed
   * - link transmit
     - east
     - ``lnk_tx_data[575:0]``, ``lnk_tx_valid`` out, ``lnk_tx_ready`` in
     - ``lnk_clk``
     - 0.4 ns
     - BUFx2, 3 fF (abutting)
   * - link receive
     - east
     - ``lnk_rx_data[575:0]``, ``lnk_rx_valid`` in, ``lnk_rx_ready`` out
     - ``lnk_clk``
     - 0.4 ns
     - BUFx2, 3 fF (abutting)
   * - host download
     - west
     - ``hst_dn_data[127:0]``, ``hst_dn_valid`` in, ``hst_dn_ready`` out
     - ``hst_clk``
     - 1.0 ns
     - BUFx4, 10 fF
   * - host upload
     - west
     - ``hst_up_data[127:0]``, ``hst_up_valid`` out, ``hst_up_ready`` in
     - ``hst_clk``
     - 1.0 ns
     - BUFx4, 10 fF
   * - register port
     - west
     - ``hst_reg_req``, ``hst_reg_write``, ``hst_reg_addr[11:0]``,
       ``hst_reg_wdata[31:0]`` in, ``hst_reg_ack``, ``hst_reg_rdata[31:0]``
       out
     - ``hst_clk``
     - 1.0 ns
     - BUFx4, 10 fF
   * - clocks and resets
     - north
     - ``core_clk``, ``lnk_clk``, ``hst_clk``, ``scan_clk``, ``core_rst_n``,
       ``lnk_rst_n``, ``hst_rst_n``
     -
     - resets asynchronous
     - BUFx4, 5 fF
   * - scan
     - north
     - ``scan_mode``, ``scan_en``, ``scan_in[23:0]`` in, ``scan_out[23:0]``
       out
     - ``scan_clk``
     - 2.0 ns in shift
     - BUFx4, 5 fF

The east edge carries 1,156 pins in two halves of 578. The transmit half lies
at y 97 to 183 and the receive half at y 2 to 88, on M4 and M6, and the link
controller's pins must face them. The host pins lie on the west edge along
y 10 to 180.

All link and host ports use valid/ready handshakes, and the register port a
four-phase handshake. You must hold ``scan_mode`` and ``scan_en`` at 0 in
functional use.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Pin
     - Notes
   * - ``core_clk``
     - 1.11 GHz
     - north edge, x 104
     - from the chip PLL over the top spine. Insertion to every flop and SRAM
       is at most 380 ps at SS
   * - ``lnk_clk``
     - 1.0 GHz
     - north edge, x 202 to 208
     - the link controller's PHY clock, asynchronous to the others
   * - ``hst_clk``
     - 500 MHz
     - north edge, x 0 to 6
     - the host fabric clock, asynchronous to the others
   * - ``scan_clk``
     - 100 MHz
     - north edge
     - shift only. It replaces all three functional clocks when ``scan_mode``
       is 1

The block has no clock output and needs no phase relation between its
functional clocks.

Resets
------

Each reset is active low and asserted asynchronously. The block synchronizes
it into every domain that it clears. You must hold a reset low for at least
64 ns with every clock running.

- At power-up, assert all three resets together. You may release them in any
  order.
- ``lnk_rst_n`` alone takes the data link layer down and restarts it.
- ``hst_rst_n`` alone clears the host FIFOs and the register handshake. A
  register write in flight may or may not take effect.
- ``core_rst_n`` alone clears the core. If the link had been started,
  ``STATUS.LINK_HELD`` is then 1 and the link stays inactive until you pulse
  ``lnk_rst_n``. The block cannot request a link reset itself.

No port takes a transfer while the logic behind it is in reset, and no port
takes one until both ends of its FIFO have left reset.

Scan
----

The block has 24 scan chains on ``scan_in[23:0]`` and ``scan_out[23:0]``.
Each chain stays within one clock domain. In shift mode (``scan_mode`` and
``scan_en`` at 1) ``scan_clk`` drives every flop and every regional clock gate
is open. The chip's scan controller must hold ``scan_mode`` static during a
test.

Abstract views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - LEF
     - outline, pins, supply pins, obstructions on every layer
   * - Liberty
     - port timing at SS and FF, in the ``func`` and ``shift`` modes
   * - netlist
     - the routed netlist with scan chains stitched
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - constraints of the ``func`` and ``shift`` modes
   * - GDS
     - the merged layout

The SRAMs have only a typical model, so the timing and power figures that rest
on them are estimates.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M8 and M9 straps, and you
connect the chip grid to the M9 straps. The block keeps its static IR drop
within 3% of each rail, measured from its supply pins. The chip's own drop to
those pins adds to it, so the chip budget must leave the block its 3%.

The SRAMs draw 95.6 mW for the drop analysis at 8 streams (1.8 mW more per
added stream). Cell power comes from the sustained workload run of the
testbench.
