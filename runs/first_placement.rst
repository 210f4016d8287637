First full-size placements
==========================

These runs took the RTL through synthesis, floorplan, power grid, scan and
placement (``make place``) once all regions had landed. They fixed the macro
slots, showed whether the constraints cover every crossing, and gave the cell
count from which ``STREAMS`` was set. The first run had 8 streams and the
second 6.

Results
-------

Setup is at SS with the 5% and 10% derates and the setup uncertainty, with
ideal clocks and estimated wires.

============================== ============== ==============
Figure                         8 streams      6 streams
============================== ============== ==============
Synthesized cells              87,720         84,851
Registers                      20,872         20,150
Area with macros (um2)         35,902         34,837
Macros                         44             42
Die (um)                       216.1 x 280.5  212.8 x 276.5
Placed standard cells          93,755         90,773
Utilization (checker)          0.646          0.645
core_clk WNS (ps)              +74            +45
lnk_clk WNS (ps)               +214           +207
hst_clk WNS (ps)               +432           +509
TNS (ps)                       0              0
Global route overflow          0              not run
============================== ============== ==============

At 8 streams the global route of the placed layout used 24.7% of the tracks
(M3 the most, at 39.7%) and had no overflow.

Worst paths
-----------

The six-stream run has these core paths at the top:

========= ============================================ =================================
Slack     From                                         To
========= ============================================ =================================
+45 ps    ``u_clock_ctrl.rx_clocked``                  ``u_ctrl.counter_q[11][31]``
+49 ps    ``u_rx.u_seq.expected[0]``                   ``u_rx.u_seq.nak_owed``
+54 ps    ``u_ctrl.counter_q[12][0]``                  ``u_ctrl.counter_q[12][31]``
+64 ps    ``u_rx_fifo.out_data[548]``                  ``u_rx.u_dllp.ack_nak_valid``
+65 ps    ``u_rx.u_tag_table.write_queue[4][15]``      ``u_rx.u_tag_table.held_count[7]``
+66 ps    ``u_gen.g_stream[2].u_stream.random[7]``     ``u_gen.g_stream[2].u_stream.head_address[27]``
========= ============================================ =================================

The event counters in ``u_ctrl`` take their pulses from the ``clocked`` flags
of ``u_clock_ctrl`` and then add one to 32 bits in the same cycle. The second
path is the receive sequence compare, and the fourth is stage 2 of the NAK
path (the DLLP CRC check), which must not take another stage. These margins
will shrink by the skew of the regional trees.

Floorplan
---------

The outline follows from the measured area: the cells, with the growth from
plain to scan flops (1,468 um2 at 6 streams) and a 12% allowance for tree and
repair buffers, and the macros, at 66% of the core. Both runs came out a
little over the first outline of 208 by 270 um, so the north and east bands
moved out with their edges.

A first try stacked the reference queues and FIFO macros 0.96 um apart,
because the macro placer snaps to the M4 grid (48 nm). The slot rows were
moved so that every snapped gap is at least 1.04 um.

Scan
----

All flops but the reset synchronizers became SDFH scan flops (20,140 at 6
streams). The 24 chains are shared by flop count so that the longest is as
short as possible:

====== ====== ====== ==========
Domain Flops  Chains Length
====== ====== ====== ==========
core   18,200 21     866 to 867
lnk    1,221  2      610 to 611
hst    719    1      719
====== ====== ====== ==========

The scan_en net got a tree of 481 cells (463 of them BUFx12f, 123 um2) during
timing-driven placement.

Constraints
-----------

The early sign-off found two faults, each fixed in ``constraints/func.sdc``:

- The synchronizer bound named every first stage from both clocks. The stages
  have a synchronous reset of their own clock, so that reset path lost its
  hold check (``u_resets.link_end_reset_q`` into the transmit FIFO's pointer
  synchronizer). Each receiving clock now has its own list of stages.
- ``scan_in`` had an input delay on ``core_clk`` and a false path. Since the
  first flop of a chain can be in any domain, the crossing check found no bound
  from ``core_clk`` into the lnk and hst chains. ``scan_in`` is now a static
  input with the same 800 ps bound as the resets.

After both, the early run on the six-stream placement passed lock, placement,
exceptions, constrained and sdc (SIGNOFF PARTIAL).

Not checked
-----------

Hold, the clock trees and routing were not judged here. The link start record
(``u_resets.u_start_in_lnk``) takes ``dl_init | dl_active`` through a gate from
two flops, which the crossing check of a full sign-off is expected to reject.
