Sign-off excerpts
=================

Short excerpts of the sign-off command's output, each under the run that it
judged. The whole reports stay in the build folder of that run.

Run G
-----

``signoff run signoff/velourite_llx.toml -j 12`` on routed run G (First
routed layouts, runs E to H), stopped after 80 minutes, when its timing
audit had run for an hour, so the clocks, SDC, constrained, exceptions and
record checks have no verdict here. Electrical and routing met their bars;
they are marked failed only because their pending rows were no longer needed. The lines as printed, notes left out:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 85 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 108 s
   PASS  design       14 of 14 items passed, 160 s
   PASS  bench        18 of 18 items passed, 169 s
   PASS  placement    4 of 4 items passed, 189 s
   PASS  coverage     3 of 3 items passed, 276 s
   PASS  crossings    9 of 9 items passed, 365 s
   PASS  grid         7 of 7 items passed, 366 s
   PASS  equiv        6 of 6 items passed, 418 s
   PASS  lvs          7 of 7 items passed, 890 s
   PASS  gatesim      24 of 24 items passed, 1132 s
   PASS  rtl          7 of 7 items passed, 1214 s
   FAIL  electrical   13 of 14 items passed, 1305 s
           fail pending/*: nothing fails under the pending row velourite_llx:electrical: remove the row
   PASS  parasitics   3 of 3 items passed, 1309 s
   OPEN  slack        42 of 45 items passed, 1319 s
           fail hold/shift/SS: -0.001629 ns (at least 0), u_resets.link_starting_q$_SDFF_PP0_/QN to u_resets.u_start_in_lnk.stage1$_SDFF_PP0_/D; 1 of 43650 endpoints miss, by 0.001629 ns in all [open: sh...
           fail hold/shift/TT: -0.009664 ns (at least 0), u_resets.link_starting_q$_SDFF_PP0_/QN to u_resets.u_start_in_lnk.stage1$_SDFF_PP0_/D; 7 of 43650 endpoints miss, by 0.01686 ns in all [open: shi...
           fail hold/shift/FF: -0.016093 ns (at least 0), u_resets.link_starting_q$_SDFF_PP0_/QN to u_resets.u_start_in_lnk.stage1$_SDFF_PP0_/D; 10 of 43650 endpoints miss, by 0.03888 ns in all [open: sh...
   PASS  corners      11 of 11 items passed, 1319 s
   PASS  macros       23 of 23 items passed, 1417 s
   PASS  mutants      2 of 2 items passed, 1702 s
   PASS  power        6 of 6 items passed, 1807 s
   FAIL  drc          3 of 5 items passed, 1942 s
           fail rule/M4.S.2: 272 of 'Min. horizontal spacing between M4 : 40nm' at (133.98, 197.34) in velourite_llx, (133.96, 197.34) in velourite_llx, (133.98, 196.19) in velourite_llx and 269 more; st...
           fail rule/M4.W.5: 86 of 'Min. horizontal width of M4 : 44nm' at (148.30, 17.92) in velourite_llx, (148.32, 17.92) in velourite_llx, (148.30, 18.44) in velourite_llx and 83 more; stock blocks h...
   FAIL  ir           0 of 2 items passed, 2373 s
           fail drop/VDD: 9.6269 % (at most 3), 67.4 mV at u_rx_fifo.g_slice[5].u_ram.u_macro (185.274, 74.064)
           fail drop/VSS: 11.182 % (at most 3), 78.3 mV at u_rx_fifo.g_slice[5].u_ram.u_macro (185.274, 74.064)
   FAIL  routing      6 of 7 items passed, 2690 s
           fail pending/*: nothing fails under the pending row velourite_llx:routing: remove the row
   PASS  exceptions   3 of 3 items passed, 4731 s
   PASS  clocks       13 of 13 items passed, 4733 s
   PASS  constrained  19 of 19 items passed, 4733 s
   PASS  sdc          25 of 25 items passed, 4737 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run

Run H
-----

``signoff run signoff/velourite_llx.toml -j 12`` on routed run H, whole,
in both modes (88 minutes). It failed three checks, each answered since in
the sources: crossings, on the entry for ``scan_out`` that the ``scan_mode``
gates had made empty; exceptions, on the false path to ``scan_out`` in
``func.sdc`` that the gates had made empty; and record, because
``runs/signoff.csv`` had no row yet. The lines as printed, with the notes
that qualify a pass:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 87 s
   PASS  structure    7 of 7 items passed, 131 s
   PASS  design       14 of 14 items passed, 131 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        18 of 18 items passed, 153 s
   PASS  placement    4 of 4 items passed, 244 s
   PASS  coverage     3 of 3 items passed, 281 s
   FAIL  crossings    8 of 9 items passed, 439 s
           fail other/u_dn_fifo.storage: u_dn_fifo.storage, u_tx_fifo.out_data, scan_out: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an input that the SDC times...
   PASS  equiv        6 of 6 items passed, 473 s
   PASS  grid         7 of 7 items passed, 854 s
   PASS  gatesim      24 of 24 items passed, 858 s
   PASS  lvs          7 of 7 items passed, 970 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  mutants      2 of 2 items passed, 1076 s
   PASS  macros       23 of 23 items passed, 1221 s
   PASS  rtl          7 of 7 items passed, 1236 s
           note: not a full proof: 281 of 66400 compare points rest on 20000 random cycles (u_rx.u_lcrc.part_crc_1[0][0], u_rx.u_lcrc.part_crc_1[0][10], u_rx.u_lcrc.part_crc_1[0][11] and 278 more)
   PASS  parasitics   3 of 3 items passed, 1426 s
   PASS  electrical   13 of 13 items passed, 1426 s
   PASS  slack        45 of 45 items passed, 1434 s
   PASS  corners      11 of 11 items passed, 1434 s
   PASS  power        6 of 6 items passed, 1544 s
   PASS  drc          3 of 3 items passed, 1806 s
           note: the deck ran on 124 of the die's 616 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1962 s
           note: static, with ideal supplies: VDD over its 20 pin shapes on M9; VSS over its 19 pin shapes on M9
   PASS  routing      6 of 6 items passed, 4753 s
   FAIL  exceptions   2 of 3 items passed, 5278 s
           fail paths: 1 of 25 exceptions match no path in any mode: set_false_path at constraints/func.sdc:165
   PASS  clocks       13 of 13 items passed, 5280 s
   PASS  constrained  19 of 19 items passed, 5281 s
   PASS  sdc          25 of 25 items passed, 5283 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for velourite_llx: run once with --record, and commit it
   SIGNOFF FAIL velourite_llx (not signed off): 26 passed; failed: crossings, exceptions, record; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures:

::

   bench_link_tx_gbytes_per_s=64
   bench_link_rx_gbytes_per_s=64
   bench_cycles=6611
   bench_tx_gbytes_per_s=71.04
   bench_rx_gbytes_per_s=71.04
   synth_cells=84883
   die_area_um2=58839
   core_area_um2=58312
   cell_area_um2=15878
   wire_length_um=9.2957e+05
   power_mw=315.18
   period_ns=0.9009
   setup_slack_ns=0.05633
   hold_slack_ns=0.000736
   timed_endpoints=88826
   exceptions=25
   excepted_endpoints=794
   max_delays_ns=0.8

Drop on the supplies, from its IR check: VDD 1.63% (11.4 mV), VSS 1.61%
(11.3 mV), fed over the M9 pins.

Final run
---------

``signoff run signoff/velourite_llx.toml -j 10 --record`` on the layout of the
clean-clone CI trial of commit 1a65b07, whose final DEF is identical to run
H's, whole, in both modes (about 90 minutes). It wrote the first rows of
``runs/signoff.csv``. The lines as printed, with the notes that qualify a
pass:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 100 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 130 s
   PASS  design       14 of 14 items passed, 153 s
   PASS  bench        18 of 18 items passed, 177 s
   PASS  placement    4 of 4 items passed, 241 s
   PASS  coverage     3 of 3 items passed, 313 s
   PASS  crossings    8 of 8 items passed, 431 s
   PASS  equiv        6 of 6 items passed, 463 s
   PASS  grid         7 of 7 items passed, 766 s
   PASS  lvs          7 of 7 items passed, 921 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128, fakeram_256x64, fakeregfile_128x64, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  electrical   13 of 13 items passed, 1334 s
   PASS  parasitics   3 of 3 items passed, 1337 s
   PASS  slack        45 of 45 items passed, 1343 s
   PASS  corners      11 of 11 items passed, 1343 s
   PASS  gatesim      24 of 24 items passed, 1392 s
   PASS  power        6 of 6 items passed, 1429 s
   PASS  rtl          7 of 7 items passed, 1564 s
           note: not a full proof: 281 of 66400 compare points rest on 20000 random cycles (u_rx.u_lcrc.part_crc_1[0][0], u_rx.u_lcrc.part_crc_1[0][10], u_rx.u_lcrc.part_crc_1[0][11] and 278 more)
   PASS  mutants      2 of 2 items passed, 1911 s
   PASS  macros       23 of 23 items passed, 1932 s
   PASS  ir           2 of 2 items passed, 1967 s
           note: static, with ideal supplies: VDD over its 20 pin shapes on M9; VSS over its 19 pin shapes on M9
   PASS  drc          3 of 3 items passed, 2000 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128, fakeram_256x64, fakeregfile_128x64, fakeregfile_64x64
           note: the deck ran on 124 of the die's 616 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 2381 s
   PASS  exceptions   3 of 3 items passed, 4662 s
   PASS  clocks       13 of 13 items passed, 4664 s
   PASS  constrained  19 of 19 items passed, 4665 s
   PASS  sdc          25 of 25 items passed, 4668 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS velourite_llx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures:

::

   bench_link_tx_gbytes_per_s=64
   bench_link_rx_gbytes_per_s=64
   bench_cycles=6611
   bench_tx_gbytes_per_s=71.04
   bench_rx_gbytes_per_s=71.04
   synth_cells=84883
   die_area_um2=58839
   core_area_um2=58312
   cell_area_um2=15878
   wire_length_um=9.2957e+05
   power_mw=315.18
   period_ns=0.9009
   setup_slack_ns=0.05633
   hold_slack_ns=0.000736
   timed_endpoints=88826
   exceptions=24
   excepted_endpoints=794
   max_delays_ns=0.8

Release 1.0
-----------

``make signoff`` from a clean checkout of commit c56f264, with an empty home
folder, on pinned cores: the flow rebuilt run J (the final DEF equals that of
the working build of run J), then ``signoff run signoff/velourite_llx.toml
--release -j 10`` ran every check at the release bars in 69 minutes, and
the project's checks, the hand-off SDC comparison and the hand-off followed.
The lines as printed, notes left out:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 84 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 115 s
   PASS  design       14 of 14 items passed, 138 s
   PASS  bench        18 of 18 items passed, 211 s
   PASS  placement    4 of 4 items passed, 219 s
   PASS  coverage     3 of 3 items passed, 274 s
   PASS  crossings    8 of 8 items passed, 414 s
   PASS  equiv        6 of 6 items passed, 459 s
   PASS  lvs          7 of 7 items passed, 946 s
   PASS  grid         7 of 7 items passed, 1329 s
   PASS  rtl          7 of 7 items passed, 1341 s
   PASS  electrical   13 of 13 items passed, 1469 s
   PASS  parasitics   3 of 3 items passed, 1475 s
   PASS  slack        45 of 45 items passed, 1481 s
   PASS  corners      11 of 11 items passed, 1481 s
   PASS  power        6 of 6 items passed, 1528 s
   PASS  gatesim      24 of 24 items passed, 1542 s
   PASS  macros       23 of 23 items passed, 1994 s
   PASS  ir           2 of 2 items passed, 2018 s
   PASS  drc          3 of 3 items passed, 2208 s
   PASS  mutants      2 of 2 items passed, 2238 s
   PASS  routing      6 of 6 items passed, 2531 s
   PASS  exceptions   3 of 3 items passed, 4041 s
   PASS  clocks       13 of 13 items passed, 4041 s
   PASS  constrained  19 of 19 items passed, 4042 s
   PASS  sdc          25 of 25 items passed, 4043 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS velourite_llx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS: clock_report
   PASS: enable_report
   PASS: cells report
   PASS: scan chains, table in build/checks/scan/scan_chains.svh
   PASS: scan shift, 24 chains

Figures of the run: setup_slack_ns 0.059089, hold_slack_ns 0.005555,
power_mw 315.31, cell_area_um2 15991, die_area_um2 58839, wire_length_um
923,530, synth_cells 84883. The record check held them within 2% of
``runs/signoff.csv``, which is left as the final run of run H wrote it.

Worst slacks by mode and corner, read from the run's timing facts:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Worst hold endpoint
   * - ``func``, SS
     - +59.1
     - +32.1
     - ``u_rx_fifo.out_data[211]`` (scan input)
   * - ``func``, TT
     - +282.7
     - +17.8
     - ``u_rx.u_check.data_3[249]`` (scan input)
   * - ``func``, FF
     - +332.3
     - +9.3
     - ``u_rx_fifo.g_link_write.input_data[149]`` (scan input)
   * - ``shift``, SS
     - +7,514.2
     - +20.9
     - ``u_rx_fifo.g_link_write.input_data[561]``
   * - ``shift``, TT
     - +7,638.9
     - +8.2
     - ``u_rx_fifo.g_link_write.input_data[561]``
   * - ``shift``, FF
     - +7,698.2
     - +5.6
     - ``u_rx_fifo.g_link_write.input_data[237]``

IR drop 1.54% on VDD (10.8 mV) and 1.61% on VSS (11.3 mV). DRC ran on 124 of
the 616 windows of this draw; further draws are in Closure, DRC coverage.
The project's checks in the same run: trunk and enable reports pass at SS and
FF in both modes, utilization 66.44% and SLVT 2.14%, 24 chains traced and
shifted, no unknown control output, and the hand-off SDC within its bounds in
every mode and corner.

Release 1.1
-----------

``make signoff`` from a clean checkout of commit 5d8b441, with an empty home
folder, on pinned cores: the flow rebuilt run K (the final DEF equals that of
the working build of run K, and the GDS differs from it only in the time
stamps of its cells), then ``signoff run signoff/velourite_llx.toml
--release -j 10`` ran every check at the release bars in 91 minutes, beside
DRC draws of other seeds on the same GDS. The power-on runs of the bench,
the project's checks, the hand-off SDC comparison and the hand-off followed.
The lines as printed, notes left out:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 82 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 114 s
   PASS  design       14 of 14 items passed, 148 s
   PASS  bench        18 of 18 items passed, 202 s
   PASS  placement    4 of 4 items passed, 223 s
   PASS  coverage     3 of 3 items passed, 307 s
   PASS  crossings    8 of 8 items passed, 418 s
   PASS  equiv        6 of 6 items passed, 462 s
   PASS  grid         7 of 7 items passed, 998 s
   PASS  lvs          7 of 7 items passed, 1002 s
   PASS  rtl          7 of 7 items passed, 1468 s
   PASS  electrical   13 of 13 items passed, 1588 s
   PASS  parasitics   3 of 3 items passed, 1592 s
   PASS  slack        45 of 45 items passed, 1602 s
   PASS  corners      11 of 11 items passed, 1602 s
   PASS  gatesim      24 of 24 items passed, 1678 s
   PASS  power        6 of 6 items passed, 1900 s
   PASS  macros       23 of 23 items passed, 1991 s
   PASS  drc          3 of 3 items passed, 2455 s
   PASS  ir           2 of 2 items passed, 2507 s
   PASS  mutants      2 of 2 items passed, 2528 s
   PASS  routing      6 of 6 items passed, 3144 s
   PASS  exceptions   3 of 3 items passed, 5426 s
   PASS  clocks       13 of 13 items passed, 5428 s
   PASS  constrained  19 of 19 items passed, 5429 s
   PASS  sdc          25 of 25 items passed, 5432 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 326 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS velourite_llx: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   bench power-on: 0 of 3 seeds failed
   PASS: clock_report
   PASS: enable_report
   PASS: drawn_timing
   PASS: cells report
   PASS: scan chains, table in build/checks/scan/scan_chains.svh
   PASS: scan shift, 24 chains
   PASS: xcheck
   PASS: hand-off sdc func_slow
   PASS: hand-off sdc func_fast
   PASS: hand-off sdc shift_slow
   PASS: hand-off sdc shift_fast
   handoff: 14 files in build/handoff

The faults check planted each of the two ``[[fault]]`` patches in a copy of
the project and saw the bench fail on each. Figures of the run:
setup_slack_ns 0.064151, hold_slack_ns 0.007612, power_mw 315.07,
cell_area_um2 15934, die_area_um2 58839, wire_length_um 924,160, synth_cells
84883.

Worst slacks by mode and corner, read from the run's report:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Worst hold endpoint
   * - ``func``, SS
     - +64.2
     - +29.4
     - ``u_rx_fifo.out_data[278]`` (scan input)
   * - ``func``, TT
     - +283.8
     - +16.0
     - ``u_rx_fifo.out_data[278]`` (scan input)
   * - ``func``, FF
     - +328.8
     - +7.6
     - ``u_rx_fifo.out_data[278]`` (scan input)
   * - ``shift``, SS
     - +7,513.0
     - +24.0
     - ``u_up_fifo.out_data[100]`` (scan input, from ``scan_in[23]``)
   * - ``shift``, TT
     - +7,641.7
     - +16.0
     - ``u_rx_fifo.out_data[278]`` (scan input)
   * - ``shift``, FF
     - +7,688.9
     - +7.6
     - ``u_rx_fifo.out_data[278]`` (scan input)

IR drop 1.54% on VDD and 1.61% on VSS. The project's checks in the same run:
trunk and enable reports pass at SS and FF in both modes (insertion 314.2 ps,
skew 26.2 and 26.1 ps, taps within 10.5 and 9.5 ps, 99.1% gated), timing at
the drawn width passes in both modes at SS and FF (setup +61.1 ps, hold
+2.0 ps in ``shift`` at FF), utilization 66.34% and SLVT 1.94%, 24 chains
traced and shifted, no unknown control output, and the hand-off SDC of each
mode and corner equal to the project's constraints at every endpoint
(largest difference 0.00 ps, at a port too, in ``func`` at SS and at FF).

Release 1.2
-----------

``make signoff_1_2`` from a clean checkout of commit 88219d7, with an empty
home folder, on pinned cores: the flow rebuilt run K (its final DEF equals
the working build's byte for byte) and then the ECO, run L (its final DEF
equals the working run's), then ``signoff run signoff/velourite_llx_1_2.toml
--release -j 10`` ran every check at the release bars in 69 minutes, frozen
among them. The jitter, power-on and revision runs of the bench at release
1.2, the two-step equivalence and its self-test, the project's checks on the
ECO's layout, the hand-off SDC comparison and the hand-off followed. The
lines as printed, notes left out:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 97 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 157 s
   PASS  bench        18 of 18 items passed, 193 s
   PASS  design       14 of 14 items passed, 328 s
   PASS  coverage     3 of 3 items passed, 358 s
   PASS  equiv        6 of 6 items passed, 449 s
   PASS  frozen       11 of 11 items passed, 640 s
   PASS  placement    4 of 4 items passed, 755 s
   PASS  crossings    8 of 8 items passed, 824 s
   PASS  grid         7 of 7 items passed, 881 s
   PASS  lvs          7 of 7 items passed, 910 s
   PASS  gatesim      24 of 24 items passed, 977 s
   PASS  power        6 of 6 items passed, 1120 s
   PASS  rtl          7 of 7 items passed, 1226 s
   PASS  parasitics   3 of 3 items passed, 1261 s
   PASS  electrical   13 of 13 items passed, 1261 s
   PASS  slack        45 of 45 items passed, 1271 s
   PASS  corners      11 of 11 items passed, 1271 s
   PASS  ir           2 of 2 items passed, 1614 s
   PASS  macros       23 of 23 items passed, 1680 s
   PASS  routing      6 of 6 items passed, 2001 s
   PASS  mutants      2 of 2 items passed, 2020 s
   PASS  drc          3 of 3 items passed, 2044 s
   PASS  exceptions   3 of 3 items passed, 4116 s
   PASS  clocks       13 of 13 items passed, 4118 s
   PASS  constrained  19 of 19 items passed, 4118 s
   PASS  sdc          25 of 25 items passed, 4120 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 240 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS velourite_llx: 31 passed; not applicable: antenna, rebuilt, levels
   bench jitter: 0 of 36 runs failed, seeds 1 2 3, 41 s
   bench power-on: 0 of 3 seeds failed
   bench revision: 0 unexpected outcomes, 0 runs skipped
   equivalence: PASS, EQUIVALENT (exit 0) in 32 s
   equivalence: PASS, EQUIVALENT (exit 0) in 12 s, registers paired
   equivalence self-test: release 1.1's netlist differs from release 1.2's synthesis, as it must
   PASS: clock_report
   PASS: enable_report
   PASS: drawn_timing
   PASS: cells report
   PASS: scan chains, table in build/checks/scan/scan_chains.svh
   PASS: scan shift, 24 chains
   PASS: xcheck
   PASS: hand-off sdc func_slow
   PASS: hand-off sdc func_fast
   PASS: hand-off sdc shift_slow
   PASS: hand-off sdc shift_fast
   PASS: clock_report
   PASS: enable_report
   handoff: 14 files in build/handoff_1_2

Figures of the run: setup_slack_ns 0.064151, hold_slack_ns 0.007612,
power_mw 315.07, ir_drop_pct 1.61, synth_cells 85321 (release 1.2's
resynthesized netlist), cells_added 0, cells_removed 0, cells_moved 0,
cells_resized 0, nets_rerouted 18, wire_length_um 924,275. The record check
compared them with ``runs/signoff.csv`` before its ``synth_cells`` was
renewed for release 1.2, all within 2%. Each of the 45 slack items has the
worst path of release 1.1's run. The other 29, every ``func`` item among
them, read the same slack; 16 items of ``shift`` mode at ports and resets
moved by at most 2.8 ps (``removal`` at TT, from +67.1 to
+64.4 ps).

Release 1.3
-----------

``make signoff_1_3`` from a clean checkout with an empty home folder, on
pinned cores, at commit 268e63f. The flow rebuilt run M (seven threads) and
run K (eight threads), whose final DEFs equal the working builds' byte for
byte (af6d8e91 and d4662ddc), then the release 1.2 ECO, the pin comparison
and the views, and ran ``signoff run signoff/velourite_llx_1_3.toml --release
-j 10``. It ended SIGNOFF PASS, with frozen (0 changes in each of its four
items), the six goals (``power_mw`` 237.71 against at most 268), the two
seeded reset faults and record (20 of 20 figures within 2%) among the 31
checks that passed. The slowest check, sdc, ended at 4,058 s. The lines as
printed, notes left out:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 70 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 122 s
   PASS  placement    4 of 4 items passed, 145 s
   PASS  bench        18 of 18 items passed, 194 s
   PASS  grid         7 of 7 items passed, 298 s
   PASS  design       14 of 14 items passed, 304 s
   PASS  crossings    8 of 8 items passed, 314 s
   PASS  equiv        6 of 6 items passed, 382 s
   PASS  coverage     3 of 3 items passed, 449 s
   PASS  frozen       4 of 4 items passed, 565 s
   PASS  lvs          7 of 7 items passed, 852 s
   PASS  electrical   13 of 13 items passed, 1096 s
   PASS  parasitics   3 of 3 items passed, 1098 s
   PASS  slack        45 of 45 items passed, 1109 s
   PASS  corners      11 of 11 items passed, 1109 s
   PASS  power        6 of 6 items passed, 1149 s
   PASS  rtl          7 of 7 items passed, 1195 s
   PASS  gatesim      24 of 24 items passed, 1218 s
   PASS  macros       23 of 23 items passed, 1291 s
   PASS  ir           2 of 2 items passed, 1706 s
   PASS  mutants      2 of 2 items passed, 2007 s
   PASS  drc          3 of 3 items passed, 2028 s
   PASS  routing      6 of 6 items passed, 2240 s
   PASS  exceptions   3 of 3 items passed, 4055 s
   PASS  clocks       13 of 13 items passed, 4056 s
   PASS  constrained  19 of 19 items passed, 4056 s
   PASS  sdc          25 of 25 items passed, 4058 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 228 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS velourite_llx-lp: 31 passed; not applicable: antenna, rebuilt, levels

The first release run of release 1.3 (commit 08d345b, same layout) had
ended SIGNOFF FAIL on record alone, because the run that recorded release
1.3's figures had left out the placement and timing-audit checks, so
``cell_area_um2``, ``core_area_um2``, ``die_area_um2`` and
``timed_endpoints`` had no row. ``signoff run signoff/velourite_llx_1_3.toml
-D layout=build/lp_mem --record --only placement,constrained`` on run M
wrote the four rows (commit 9611801), and the release run above then
passed.

The mutation check passed at 90% (27 of 30 caught, 2 proved equivalent) and
95% of the control mutants (19 of 20, 1 equivalent). Its four survivors,
each of which now has a unit test under ``tests/`` that fails on it, are in
the release record (Release 1.3, Mutants that survive the bench).

The other steps of ``make signoff_1_3`` ran after the sign-off in the same
checkout on the same layout and passed: the power breakdown (equal to run M's, ``runs/power_1_3.txt``, below its
title line), the jitter build (0 of 36 runs failed), the power-on runs (0 of 3
seeds failed), the revision runs with release 1.3's routed netlist (0
unexpected outcomes), the counter clear unit test and its self-test, the
three-link equivalence (each job EQUIVALENT) and its self-test, the
project's checks (trunk and enable reports, drawn-width timing, cells, scan
shift through 24 chains, four-state run) and the clock report's self-test,
the hand-off SDC comparison (0.00 ps largest difference in all four cases)
and the hand-off (14 files). ``make signoff_1_3`` exited 0. The unit tests of
the surviving mutants, added after the release run (commit cadea2c), then
passed on release 1.3's RTL in the same checkout, and each self-test failed
its mutant as it must.

Release 1.4
-----------

``make signoff_1_4`` from a clean checkout with an empty home folder, on
pinned cores, at commit 981b08a. The layouts of release 1.3 (run M, seven
threads on cores 8 to 14) and of the grade (run O, seven threads on cores 0
to 6) were built side by side in that checkout at commit 6cad717, with the
commands of the target's first step, while the rows were being recorded;
the commits from there to 981b08a change only the CI target, the plan, the
DRC window map, the power breakdown's label and the recorded rows, none of
them an input of the layouts, so the target found both built. Both
final DEFs equal the working builds' byte for byte (SHA-256 9281c73e for run
O, 529c29e8 for run M). The target then compared the grade's constraints and
pins, wrote the views and ran ``signoff run signoff/velourite_llx_1g25.toml
--release -j 10``. It ended SIGNOFF PASS, with the lock (3 of 3 items, the
grade's limits among them), frozen (0 changes in each of its four items
against release 1.3's final DEF), the six goals (``power_mw`` 243.80 against
at most 268, core-side throughput 80 GB/s against at least 79, and the
outline of 58,839 um2), the two
seeded reset faults and record (20 of 20 figures within 2%) among the 31
checks that passed. The slowest check, sdc, ended at 4,556 s. The lines as
printed, notes left out:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 69 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 139 s
   PASS  bench        18 of 18 items passed, 166 s
   PASS  design       14 of 14 items passed, 272 s
   PASS  coverage     3 of 3 items passed, 368 s
   PASS  equiv        6 of 6 items passed, 410 s
   PASS  frozen       4 of 4 items passed, 626 s
   PASS  placement    4 of 4 items passed, 628 s
   PASS  crossings    8 of 8 items passed, 853 s
   PASS  lvs          7 of 7 items passed, 932 s
   PASS  gatesim      24 of 24 items passed, 1023 s
   PASS  grid         7 of 7 items passed, 1098 s
   PASS  electrical   13 of 13 items passed, 1170 s
   PASS  parasitics   3 of 3 items passed, 1176 s
   PASS  slack        45 of 45 items passed, 1187 s
   PASS  corners      11 of 11 items passed, 1188 s
   PASS  rtl          7 of 7 items passed, 1294 s
   PASS  power        6 of 6 items passed, 1333 s
   PASS  macros       23 of 23 items passed, 1869 s
   PASS  mutants      2 of 2 items passed, 1969 s
   PASS  ir           2 of 2 items passed, 1973 s
   PASS  drc          3 of 3 items passed, 2000 s
   PASS  routing      6 of 6 items passed, 2280 s
   PASS  exceptions   3 of 3 items passed, 4553 s
   PASS  clocks       13 of 13 items passed, 4554 s
   PASS  constrained  19 of 19 items passed, 4554 s
   PASS  sdc          25 of 25 items passed, 4556 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 224 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS velourite_llx_1g25: 31 passed; not applicable: antenna, rebuilt, levels

The other steps of ``make signoff_1_4`` ran after the sign-off in the same
checkout on the same layout and passed: the power breakdown (equal to
``runs/power_1g25.txt`` line for line), the jitter build at 0.8 ns (0 of 36
runs failed), the power-on runs at 0.8 ns (0 of 3 seeds failed), the
revision runs at 0.8 ns with the grade's routed netlist (0 unexpected
outcomes, 0 skipped), the counter clear unit test and the unit tests of the
four surviving mutants on release 1.3's RTL with their self-tests, the
three-link equivalence (each link EQUIVALENT) and its self-test, the
project's checks (trunk and enable reports, drawn-width timing, cells, scan
shift through 24 chains, four-state run) under the grade's constraints and
the clock report's self-test, the hand-off SDC comparison (0.00 ps largest
difference in all four cases) and the hand-off (14 files). Its LEF equals
release 1.3's hand-off LEF byte for byte. ``make signoff_1_4`` ran for 103
minutes and exited 0.

Release 1.4, repeated
---------------------

``make signoff_1_4`` ran again from a clean checkout at commit 232bf1c, with
an empty home folder, after the far-end test (DR-29) had been added to the
target and the landing's CI had stopped on a full disk. This time the target
built both layouts itself from nothing, in about ten minutes side by side,
and both final DEFs equal the first run's byte for byte (SHA-256 9281c73e
for run O, 529c29e8 for run M). ``signoff run
signoff/velourite_llx_1g25.toml --release -j 10`` ended with the same
verdict and the same figures as the first run, the RTL simulation time
alone aside:

::

   SIGNOFF PASS velourite_llx_1g25: 31 passed; not applicable: antenna, rebuilt, levels

The slowest check, sdc, ended at 4,484 s. The steps after the sign-off
passed as in the first run, with the far-end test added (0 of 6 cases failed,
and its self-test failed the wrong expected outcome on the expiry count),
and the hand-off SDC comparison again found 0.00 ps of difference in all
four cases. ``make signoff_1_4`` ran for 114 minutes and exited 0.

Release 1.5
-----------

``make signoff_1_5`` from a clean checkout with an empty home folder, on
pinned cores, at commit 35a9989. Release 1.1's layout (run K, eight threads
on cores 0 to 7) was built in that checkout at commit fc9d4c2 with the
target's own command while release 1.5's rows were being recorded; the
commits from there to 35a9989 change only the recorded rows and the plan,
none of them an input of a layout, so the target found it built. The target
built release 1.5's layout (run P, seven threads on cores 8 to 14) itself,
and its final DEF equals the working build's byte for byte (SHA-256
bf2eb96c). It then built the release 1.2 ECO, held run P's stage logs to the
flow gate (9 router violations after detailed routing, shown; 0 after the
ECO, 0 after the shift-mode ECO and 0 at the finish; no antenna violation;
setup +52.18 ps and hold +8.55 ps on the flow's reading), compared the pins
with release 1.2's, wrote the views and ran ``signoff run
signoff/velourite_llx_1_5.toml --release -j 10``. It ended SIGNOFF PASS,
with frozen (4 of 4 items against release 1.2's final DEF), the six goals
(``power_mw`` 237.79 against at most 268), the two seeded reset faults and
record (20 of 20 figures within 2%) among the 31 checks that passed. The
mutants check found the four survivors that release 1.3's did, each covered
by a unit test; the rtl check rests 276 of 66,499 points on random cycles.
The slowest check, sdc, ended at 2,849 s. The lines as printed, notes left
out:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 57 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 87 s
   PASS  bench        18 of 18 items passed, 182 s
   PASS  design       14 of 14 items passed, 217 s
   PASS  coverage     3 of 3 items passed, 273 s
   PASS  crossings    8 of 8 items passed, 297 s
   PASS  equiv        6 of 6 items passed, 310 s
   PASS  frozen       4 of 4 items passed, 461 s
   PASS  grid         7 of 7 items passed, 612 s
   PASS  lvs          7 of 7 items passed, 668 s
   PASS  placement    4 of 4 items passed, 745 s
   PASS  electrical   13 of 13 items passed, 828 s
   PASS  parasitics   3 of 3 items passed, 828 s
   PASS  slack        45 of 45 items passed, 836 s
   PASS  corners      11 of 11 items passed, 838 s
   PASS  power        6 of 6 items passed, 840 s
   PASS  rtl          7 of 7 items passed, 880 s
   PASS  gatesim      24 of 24 items passed, 889 s
   PASS  macros       23 of 23 items passed, 1129 s
   PASS  ir           2 of 2 items passed, 1194 s
   PASS  mutants      2 of 2 items passed, 1387 s
   PASS  drc          3 of 3 items passed, 1520 s
   PASS  routing      6 of 6 items passed, 1630 s
   PASS  exceptions   3 of 3 items passed, 2847 s
   PASS  clocks       13 of 13 items passed, 2847 s
   PASS  constrained  19 of 19 items passed, 2847 s
   PASS  sdc          25 of 25 items passed, 2849 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 160 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS velourite_llx-lp: 31 passed; not applicable: antenna, rebuilt, levels

The other steps of ``make signoff_1_5`` ran after the sign-off in the same
checkout on the same layout: the power breakdown
(``runs/power_1_5.txt``), the jitter build (0 of 36 runs failed), the
power-on runs (0 of 3 seeds failed), the revision runs with release 1.5's
routed netlist (0 unexpected outcomes, 0 skipped), the counter clear unit
test and the unit tests of the four surviving mutants on release 1.5's RTL
with their self-tests, the three fault tests (0 of 24, 0 of 12 and 0 of 10
runs failed) with their self-tests on release 1.3's RTL (every case failed on
the check that names its fault), the three-link equivalence to release
1.2's RTL with the mends (each job EQUIVALENT) and its self-test, the
project's checks (trunk and enable reports, drawn-width timing, cells, scan
shift through 24 chains, four-state run) and the clock report's self-test,
the hand-off SDC comparison (0.00 ps largest difference in all four cases)
and the hand-off (14 files). ``make signoff_1_5`` ran for 85 minutes and
exited 0.

Release 1.6
-----------

``make signoff_1_6`` in the same clean checkout at commit 35a9989, started
when the sign-off command of ``make signoff_1_5`` had ended, while that
target's later steps ran. The grade's layout (run Q, seven threads on cores
8 to 14) and its views had been built in the checkout at the same commit
with the target's own commands during release 1.5's sign-off, and run P was
built by ``make signoff_1_5``, so the target found both built. Run Q's final
DEF equals the working build's byte for byte (SHA-256 3fa5c642). The target
compared the grade's constraints, held run Q's stage logs to the flow gate
(0 router violations after detailed routing, after each ECO and at the
finish; no antenna violation; setup +30.05 ps and hold +9.67 ps on the
flow's reading), compared the pins with release 1.5's final DEF and ran
``signoff run signoff/velourite_llx_1g25.toml --release -j 10``. It ended
SIGNOFF PASS, with the lock (3 of 3 items, the grade's limits among them),
frozen (4 of 4 items against release 1.5's final DEF), the six goals
(``power_mw`` 243.36 against at most 268, core-side throughput 80 GB/s
against at least 79), the two seeded reset faults and record (20 of 20
figures within 2%) among the 31 checks that passed. The mutants check found
the same four survivors; the rtl check rests 279 of 66,499 points on random
cycles. The slowest check, sdc, ended at 3,504 s, with ``.ci/run``'s trial
running beside it. The lines as printed, notes left out:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  structure    7 of 7 items passed, 86 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        18 of 18 items passed, 158 s
   PASS  crossings    8 of 8 items passed, 245 s
   PASS  design       14 of 14 items passed, 252 s
   PASS  equiv        6 of 6 items passed, 309 s
   PASS  coverage     3 of 3 items passed, 327 s
   PASS  placement    4 of 4 items passed, 344 s
   PASS  frozen       4 of 4 items passed, 456 s
   PASS  grid         7 of 7 items passed, 551 s
   PASS  lvs          7 of 7 items passed, 634 s
   PASS  electrical   13 of 13 items passed, 792 s
   PASS  parasitics   3 of 3 items passed, 795 s
   PASS  slack        45 of 45 items passed, 801 s
   PASS  corners      11 of 11 items passed, 801 s
   PASS  rtl          7 of 7 items passed, 842 s
   PASS  gatesim      24 of 24 items passed, 953 s
   PASS  macros       23 of 23 items passed, 1130 s
   PASS  power        6 of 6 items passed, 1195 s
   PASS  mutants      2 of 2 items passed, 1340 s
   PASS  drc          3 of 3 items passed, 1440 s
   PASS  ir           2 of 2 items passed, 1559 s
   PASS  routing      6 of 6 items passed, 1785 s
   PASS  exceptions   3 of 3 items passed, 3502 s
   PASS  clocks       13 of 13 items passed, 3502 s
   PASS  constrained  19 of 19 items passed, 3503 s
   PASS  sdc          25 of 25 items passed, 3504 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 217 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS velourite_llx_1g25: 31 passed; not applicable: antenna, rebuilt, levels

The other steps of ``make signoff_1_6`` ran after the sign-off in the same
checkout on the same layout: the power breakdown
(``runs/power_1_6.txt``), the jitter build at 0.8 ns (0 of 36 runs failed),
the power-on runs at 0.8 ns (0 of 3 seeds failed), the revision runs at
0.8 ns with the grade's routed netlist (0 unexpected outcomes, 0 skipped),
the far-end test (0 of 6 cases failed, with the same boundaries as on
release 1.3's RTL) and its self-test, the counter clear unit test and the
unit tests of the four surviving mutants with their self-tests, the three
fault tests and their self-tests, the three-link equivalence (each job
EQUIVALENT) and its self-test, the project's checks under the grade's
constraints and the clock report's self-test, the hand-off SDC comparison
(0.00 ps largest difference in all four cases) and the hand-off (14 files).
Its LEF equals release 1.5's hand-off LEF byte for byte. ``make
signoff_1_6`` ran for 85 minutes and exited 0.
