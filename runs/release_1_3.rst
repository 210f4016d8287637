Release 1.3: memory clock gates
===============================

Run M is release 1.3, a new placement and routing of every mask in release
1.2's outline, with release 1.2's pins and ports, on release 1.3's RTL. It was
built on seven pinned threads in a working folder (``build/lp_mem``) and
again from a clean checkout for the release run (``make signoff_1_3`` at
commit 268e63f), which rebuilt its final DEF byte for byte and ended SIGNOFF
PASS at the release bars (Sign-off excerpts, Release 1.3). The figures below
are from the working run's sign-off (every check but the function group,
DRC, LVS, mutants and faults) and the project's checks, unless a line names
the release run. The release run's figures equal them, and its power
breakdown equals run M's line for line.

Where the power went
--------------------

Sign-off's power check on release 1.2's layout (run L) gives 315.07 mW at
the typical corner on the workload run (``runs/power_1_2.txt``, written by
``scripts/power_breakdown.py`` from that check's instance table and
activity). Of that, 92.0 mW is the specification's SRAM power, added for each
macro and out of reach of any change here, and 164.3 mW is the internal power
of the 66 macro clock pins. The kit's macro Liberty charges 1.345 pJ for each
rising and each falling edge at a macro clock pin, enabled or not. The
regional gates already stop the core clock on about a fifth of the cycles,
but the ports see an access on far fewer:

.. list-table::
   :header-rows: 1

   * - Memories
     - Macros
     - Pin
     - Clock
     - Edges, run L
     - Accesses
     - Pins, run L (mW)
     - Pins, run M (mW)
   * - replay data
     - 8
     - ``clk``
     - core
     - 80.4%
     - 34.3%
     - 19.21
     - 8.18
   * - replay framing
     - 2
     - ``clk``
     - core
     - 80.4%
     - 34.3%
     - 4.80
     - 2.05
   * - tag table
     - 4
     - ``clk``
     - core
     - 79.9%
     - 0.5%
     - 9.55
     - 0.06
   * - byte counts
     - 4
     - ``clk``
     - core
     - 79.9%
     - 0.7%
     - 9.55
     - 0.09
   * - reference queues
     - 6
     - ``wclk``
     - core
     - 76.9%
     - 3.7%
     - 13.78
     - 0.66
   * - reference queues
     - 6
     - ``rclk``
     - core
     - 79.9%
     - 3.7%
     - 14.32
     - 0.66
   * - transmit FIFO
     - 9
     - ``wclk``
     - core
     - 80.6%
     - 69.5%
     - 21.66
     - 18.67
   * - transmit FIFO
     - 9
     - ``rclk``
     - link
     - 100%
     - 77.1%
     - 24.21
     - 18.68
   * - receive FIFO
     - 9
     - ``wclk``
     - link
     - 100%
     - 77.6%
     - 24.21
     - 18.79
   * - receive FIFO
     - 9
     - ``rclk``
     - core
     - 80.6%
     - 69.9%
     - 21.66
     - 18.79
   * - all
     - 42
     -
     -
     -
     -
     - 162.94
     - 86.63

The pin figures are the pins' edge rates times 1.345 pJ. Run M's edges equal
its accesses at every pin, which shows each gate passing exactly the access
cycles.

The change
----------

``lp/memory_clock_gates.patch`` puts an ``llx_clock_gate`` in front of each
macro clock pin in the wrappers (``llx_sram_256x128``, ``llx_sram_256x64``,
``llx_sram_256x32``, ``llx_regfile_128x64``, ``llx_regfile_64x64``),
enabled by the port's access (``enable``, ``write_enable`` or
``read_enable``, which also drives the macro's own enable), with its test
enable on ``scan_en``. The parents pass ``scan_en`` down as ``test_enable``
(``llx_tx``, ``llx_replay``, ``llx_rx``, ``llx_tag_table``,
``llx_link_fifo`` and the top). ``ID`` stays 0x4C4C5802. The layout places
each gate beside its macro's clock pin and sizes it to ``ICGx5``:

.. list-table::
   :header-rows: 1

   * - Gates
     - Clock
     - Behind
   * - 10, replay data and framing
     - ``core_clk``
     - ``tx`` gate
   * - 8, tag table and byte counts
     - ``core_clk``
     - ``rx`` gate
   * - 6, reference queue write ports
     - ``core_clk``
     - ``gen`` gate
   * - 6, reference queue read ports
     - ``core_clk``
     - ``rx`` gate
   * - 18, transmit FIFO write and receive FIFO read ports
     - ``core_clk``
     - ``fifo`` gate
   * - 18, transmit FIFO read and receive FIFO write ports
     - ``lnk_clk``
     - the link tree

The trunk report counts 48 gates inside the core clock's regions, each with
its test enable on ``scan_en``; the gated flop share stays 99.1%.

Power before and after
----------------------

.. list-table::
   :header-rows: 1

   * - Part (sign-off, mW)
     - Run L, release 1.2
     - Run M, release 1.3
   * - ``power_mw``
     - 315.07
     - 237.71
   * - internal
     - 198.20
     - 121.19
   * - switching
     - 19.29
     - 18.95
   * - leakage (TT)
     - 5.58
     - 5.58
   * - clock
     - 12.33
     - 11.65
   * - sequential
     - 26.87
     - 26.84
   * - combinational
     - 14.20
     - 13.88
   * - macro (92.0 of it the specification's SRAM power)
     - 261.67
     - 185.34

.. list-table::
   :header-rows: 1

   * - Class (dynamic, mW)
     - Run L
     - Run M
   * - macro clock pins
     - 164.26
     - 87.93
   * - flop clock pins and state
     - 26.81
     - 26.79
   * - clock gates, tree buffers and clock wire
     - 12.30
     - 11.62
   * - combinational
     - 14.12
     - 13.79

.. list-table::
   :header-rows: 1

   * - Region (instance totals, mW)
     - Run L
     - Run M
   * - link FIFO ends
     - 101.31
     - 84.20
   * - tx and replay
     - 40.74
     - 27.41
   * - rx
     - 31.56
     - 12.59
   * - reference queues
     - 28.89
     - 2.12
   * - clock network
     - 12.33
     - 11.16
   * - gen
     - 4.82
     - 4.82
   * - ctrl
     - 1.48
     - 1.43
   * - host FIFO ends
     - 1.30
     - 1.34

Cells without a hierarchical name take the region of the named cells in
their 10 um tile. Leakage counts toward none of the targets. At SS it is
6.65 mW on run L and 6.63 mW on run M, 1.23 and 1.21 mW of it in cells and
5.41 mW in the macros, whose only view is typical (``make lp_leakage``).

Timing and clocks against release 1.2
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run L (release 1.2)
     - Run M
   * - setup, ``func`` SS (sign-off)
     - 0
     - +64.2 ps
     - +88.5 ps
   * - setup, ``func`` TT / FF
     - 0
     - +283.8 / +328.8 ps
     - +247.9 / +313.9 ps
   * - hold, ``func`` FF (sign-off)
     - 0
     - +7.6 ps
     - +9.2 ps
   * - hold, ``shift`` SS / FF
     - 0
     - +24.1 / +7.6 ps
     - +24.5 / +9.2 ps
   * - drawn width, setup ``func`` SS / hold ``shift`` FF
     - 0
     - +61.13 / +2.42 ps
     - +84.36 / +2.99 ps
   * - memory gate enables, setup SS / hold FF
     -
     -
     - +128.4 / +89.6 ps
   * - insertion at the latest sink, SS
     - 380 ps
     - 314.4 ps
     - 337.3 ps
   * - skew over all flops and SRAMs, SS
     - 60 ps
     - 26.4 ps
     - 37.3 ps
   * - tap spread, SS
     - 20 ps
     - 10.5 ps
     - 12.6 ps
   * - gated flop share
     - at least 85%
     - 99.1%
     - 99.1%
   * - SLVT share
     - at most 35%
     - 1.94%
     - 2.45%
   * - utilization (cells report)
     - 66% planned
     - 66.34%
     - 66.14%
   * - IR drop (worst rail)
     - 3%
     - 1.61%
     - 1.69%
   * - router violations
     - 0
     - 0
     - 0

The latest sink is now a memory clock pin behind its gate
(``u_tx_fifo.g_slice[8].u_ram.u_macro/wclk``), because the tree builder
balances each regional tree to the pins behind the gates, about 53 ps behind
the gate's clock pin at SS. The worst setup path runs from
``u_gen.g_stream[5].u_stream.address_mask[0]`` to
``head_address[26]`` of the same stream (+88.5 ps), and the worst hold path
from ``u_rx.u_check.data_5[183]`` to ``data_6[180]`` at FF (+10.5 ps on the
path report, +9.2 ps the worst endpoint). The memory gates add 66 cells;
synthesis gives 84,837 cells against 85,321, and the placed cell area is
15,816 against 15,934 um2, so utilization falls a little.

The project's checks pass on run M: the trunk and enable reports in both
modes at SS and FF, timing at the drawn width, cells and utilization, the
shift simulation through all 24 chains and the four-state run through reset.

Function and equivalence
------------------------

The locked bench passes on release 1.3's RTL (18 of 18 runs, coverage 3 of
3), in gate simulation of the routed netlist (24 of 24) and in the power-on
runs (seeds 1, 4, 11); the jitter build passes 36 of 36 runs; the revision
runs give no unexpected outcome with release 1.3's routed netlist at revision
2; the unit test of the counter clear passes on release 1.3's RTL and fails on
its mutant. Sign-off's equiv and rtl checks pass on release 1.3's own RTL and
netlist (rtl: 281 of 66,466 points rest on random cycles, the LCRC partial
sums, as in release 1.2). ``make lp_equivalence`` proves the routed netlist
equal to release 1.2's RTL in three links, each EQUIVALENT, and ``make
lp_equivalence_selftest`` shows each link finding a read gate that takes the
write enable (the plan, Memory clock gates). The last link proves the macro
behaviour for the models in ``macros/`` only; glitches on gated clocks and
shift mode are outside these proofs, and the trunk report checks each gate's
test enable instead.

Mutants that survive the bench
------------------------------

Sign-off's mutation check passes in the release run (90% of all mutants,
95% of the control mutants), but four mutants survive the locked bench, the
same in release 1.2 but for the memory gate. The bench stays locked, so each
has a unit test of its own under ``tests/``, whose self-test applies the
mutant as a patch and must see the test fail on it. ``make ci`` runs them on
the RTL of releases 1.2 and 1.3 (``memory_gates`` on 1.3 only).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the bench passes
     - Unit test and its result on the mutant
   * - ``llx_reset_sync``: first stage stuck at 1 (``u_resets.u_lnk_own``)
     - the link reset releases one edge early, which no port shows
     - ``reset_sync``: release at exactly the second rising edge over 400
       random releases, assertion without a clock; 758 of 4,043 checks fail
   * - ``llx_clock_ctrl``: ``rx_on`` without its hold term
     - no bench run shows a difference at the ports; which cycles the hold
       covers in the bench was not traced
     - ``clock_hold``: each region's enable on from the registered wake
       through the hold and off after it, all on in reset; 677 of 28,405
       fail, rx only
   * - ``llx_gen``: stream 1's ``holding`` left out of ``busy``
     - the descriptor's own wake holds the region open for 4 cycles, exactly
       the load hold, so the mutant is equivalent at the ports
     - ``gen_busy``: ``llx_gen`` behind the real clock controller and gate,
       every load hold must end with no other wake (passes on the mutant),
       and ``busy`` set after every edge with a stream holding, a white-box
       check; 4 of 56 fail
   * - memory clock gate: ``test_enable`` stuck at 1
     - the macro is clocked on idle cycles, which costs power only
     - ``memory_gates``: each of the five wrappers, an edge at every macro
       clock pin exactly in cycles with an access or ``scan_en``, no glitch,
       read data against a model; 12,591 of 139,441 fail, all idle edges
       at all seven pins

The ``gen_busy`` mutant becomes a real fault only if the clock controller's
hold is made shorter than the stream's load hold: in a scratch copy with a
hold of one cycle, the load hold froze in the closed region.

DRC coverage
------------

Release 1.3 redraws every mask, so the DRC draws of release 1.1 say nothing
about it. Besides the release run's own draw, the DRC check ran alone on run
M's GDS (the same final DEF) with seeds 1 to 8, each with its own output
folder (``signoff run signoff/velourite_llx_1_3.toml -D layout=build/lp_mem
--only drc --seed N``). Every draw passed, with 130,485 to 134,496 markers in
the rules that stock blocks break too, which the check does not judge.
``runs/drc_coverage_1_3.txt`` (written by ``scripts/drc_windows.py``) maps
the windows that the nine draws reached:

.. list-table::
   :header-rows: 1

   * - Draws
     - Windows covered
     - Share of 616
   * - release run
     - 124
     - 20.1%
   * - and seeds 1 to 4
     - 312
     - 50.6%
   * - and seeds 5 to 8
     - 349
     - 56.7%

The other 267 windows were checked by no draw. 191 of them lie more than
half over a macro, whose inside is a black box to the check (of the 349
windows reached, 36 do). The last four seeds added 8 to 12 windows each.

What was tried and failed
-------------------------

- The memory gates as the placer left them, at the RTL's ``ICGx2``: up to
  80 um from the macro, 85 ps through the gate and a 150 ps edge at the macro
  pin at SS; the regional trees came to 371 ps at the tree stage. Placing each
  gate beside its pin took that to 338 ps, and ``ICGx5`` to 320 ps.
- Register bank gates from synthesis (banks of 8 to 16 bits, 626 gates for
  7,855 bits) in four forms, all over the 380 ps insertion limit: as leaf
  sinks at ``ICGx2`` (366 ps at the tree stage, 184 to 230 ps edges at the
  flops), on trees of their own (400 ps), at ``ICGx5`` at the centre of their
  flops (412.8 ps insertion after global route) and on one extra tree per
  region padded to the regional tree (520 to 620 ps). Flop clock pins and
  state are 26.8 mW in all, so these gates could not have saved more than a
  few milliwatts. They stay out of release 1.3 (the plan, Memory clock gates).

Downsizing off the critical paths and operand isolation of logic that
toggles on idle cycles were not tried. In run M the combinational cells draw
13.8 mW and the clock gates, tree buffers and clock wire 11.6 mW
(``runs/power_1_3.txt``), against 30 mW of room below the goal.

Not checked
-----------

- The macros' power and timing rest on their typical view and Liberty alone,
  as before.
- Glitch power is left out of sign-off's power check.
- DRC is sampled: 349 of the 616 windows of release 1.3's GDS were checked
  in nine draws, and 267 in none (DRC coverage).
