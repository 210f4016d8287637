Release 1.4: the 1.25 GHz grade
===============================

Run O is release 1.4, the 1.25 GHz grade of release 1.3: a new placement and
routing of every mask in release 1.3's outline, with its pins and ports, on
release 1.3's RTL, under ``constraints/func_1g25.sdc`` (``core_clk`` at
0.800 ns). It was built on seven pinned threads in working folders, run N up
to detailed routing and run O from run N's routed database on, and again
from a clean checkout for the release run, which rebuilt its final DEF byte
for byte (Sign-off excerpts, Release 1.4), and once more from nothing in a
repeat of the release run at 232bf1c (Sign-off excerpts, Release 1.4,
repeated). The figures below are from the
recording run of sign-off on run O (``--record``, every check) and the
project's checks, unless a line names the release run.

.. image:: velourite_llx_1g25_routed.png
   :width: 320
   :alt: routed layout of run O

Slack profile before and after
------------------------------

``make profile_1_3_at_1g25`` times release 1.3's layout (run M) under the
grade's constraints, and ``make profile_1g25`` times run O, each at SS, TT
and FF in both modes on the layout's own extraction
(``runs/slack_profile_1_3_at_1g25.txt``, ``runs/slack_profile_1g25.txt``;
release 1.3 at its own period in ``runs/slack_profile_1_3.txt``). Endpoints by
setup slack at SS in ``func`` mode:

.. list-table::
   :header-rows: 1

   * - Layout
     - -20 to 0 ps
     - 0 to 20 ps
     - 20 to 50 ps
     - 50 ps and more
     - Worst setup
     - Worst hold, FF
   * - run M at 0.9009 ns
     - 0
     - 0
     - 0
     - 44,467
     - +87.5 ps
     - +9.3 ps
   * - run M at 0.8 ns
     - 16
     - 94
     - 207
     - 44,150
     - -13.4 ps
     - +9.3 ps
   * - run O at 0.8 ns
     - 0
     - 0
     - 13
     - 44,454
     - +35.7 ps
     - +7.8 ps

At 0.8 ns run M fails only on flop-to-flop paths: the stream generators'
address adders (``address_mask`` to ``head_address``, -13.4 ps) and the
event counters of ``llx_ctrl`` fed from pulses in ``tx``, ``rx`` and the
clock control (-8.8 ps and less). They have 18 to 24 cells, mostly SLVT,
under 2% net delay, and capture clocks 41 to 58 ps ahead of their launch
clocks. No macro, port, crossing or enable path is within 60 ps. In run O
the same paths keep +40.8 ps (counters) and +44.8 ps (adders), and the
worst path is ``u_tx.u_build.send_seed[0]`` to ``send_base[27]`` (+35.7 ps,
20 cells, 16 LVT and 4 SLVT, 702 ps of data path).

Fixes and what each gained
--------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (own extraction)
     - Hold FF
     - Utilization
     - SLVT share
   * - M at 0.8 ns
     - none (release 1.3's layout)
     - -13.4 ps
     - +9.3 ps
     - 66.14%
     - 2.45%
   * - N
     - synthesis and every repair at 0.8 ns, crossing bound 700 ps
     - +55.0 ps
     - +7.9 ps
     - 66.60%
     - 2.64%
   * - O
     - run N with the routed ECO's setup target at 25 ps in place of 57 ps
     - +35.7 ps
     - +7.9 ps
     - 66.36%
     - 2.98%

Synthesis at 0.8 ns gives 85,483 cells against 84,837 at 0.9009 ns
(sign-off's size check), and meets its own estimate with 7 ps to spare.
Setup after global routing was +27.8 ps in run N (run M: +75.3 ps at its own period). The ECO after
detailed routing then read +35.7 ps and, aiming at release 1.1's 57 ps,
added 1,927 buffers and 567 upsizes, which left utilization at 66.60%, above
the 66% that the outline is priced at (the cells report allows half a
point). At 25 ps the ECO repairs hold and the bare ports only, and run O
keeps 35.7 ps of setup with 143 um2 less cell area. The floorplan, the
placement and clock tree scripts and the RTL are release 1.3's; the profile
gave none of them a reason to change.

VT mix and leakage
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run M
     - Run O
   * - SLVT share of cells (cells report)
     - 2.45%
     - 2.98%
   * - cell leakage, SS
     - 1.214 mW
     - 1.231 mW
   * - cell leakage, TT
     - 0.138 mW
     - 0.141 mW
   * - macro leakage, either corner
     - 5.41 mW
     - 5.41 mW

``make grade_leakage`` writes these from each final DEF. The power goal counts
leakage at the typical corner only (5.58 mW in sign-off's power check for
both runs), so the SS figures are not part of it.

Power against release 1.3
-------------------------

Sign-off's power check gives 243.80 mW on run O at the workload run,
against 237.71 mW on run M and the goal of at most 268 mW. ``make
grade_power_breakdown`` writes the breakdown from the check's instance table
and activity (``runs/power_1g25.txt``, beside release 1.3's
``runs/power_1_3.txt``):

.. list-table::
   :header-rows: 1

   * - Class
     - Run M (mW)
     - Run O (mW)
   * - memory clock pins
     - 87.93
     - 88.96
   * - flop clock pins and state
     - 26.79
     - 29.43
   * - combinational
     - 13.79
     - 14.51
   * - clock gates, tree buffers and clock wire
     - 11.62
     - 13.32
   * - leakage
     - 5.58
     - 5.58
   * - memory power of the specification (fixed)
     - 92.00
     - 92.00
   * - total
     - 237.71
     - 243.80

The rise is far below the 12.6% of the faster clock, because the workload
run is bound by the link at 64 GB/s each way: it takes 7,460 core cycles at
0.8 ns against 6,611 at 0.9009 ns (sign-off's ``bench_cycles``), about
5.96 us in both, so the same traffic passes in the same time. The clock
gates, tree buffers and clock wire draw 1.70 mW more, since the ungated trunk
toggles 12.6% more often, while the regional and memory gates keep most of
the extra cycles away from the flops and macros (flop clock pins +2.64 mW,
memory clock pins +1.03 mW). A workload that kept the core side busy on
every cycle would draw more. Leakage at the typical corner is unchanged; at
SS the cells leak 1.231 mW against 1.214 mW (VT mix and leakage).

Timing and clocks against release 1.3
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run M (release 1.3, 0.9009 ns)
     - Run O (release 1.4, 0.8 ns)
   * - setup, ``func`` SS (sign-off)
     - 0
     - +88.5 ps
     - +36.4 ps
   * - setup, ``func`` TT / FF (sign-off)
     - 0
     - +247.9 / +313.9 ps
     - +246.9 / +342.6 ps
   * - hold, ``func`` FF (sign-off)
     - 0
     - +9.2 ps
     - +7.8 ps
   * - hold, ``shift`` SS / FF (sign-off)
     - 0
     - +24.5 / +9.2 ps
     - +26.8 / +7.8 ps
   * - drawn width, setup ``func`` SS / hold ``shift`` FF
     - 0
     - +84.36 / +2.99 ps
     - +31.67 / +2.74 ps
   * - clock gate enables, setup SS / hold FF (slack profile)
     - 0
     - +128.0 / +89.6 ps
     - +114.6 / +86.9 ps
   * - insertion at the latest sink, SS
     - 380 ps
     - 337.3 ps
     - 345.2 ps
   * - skew over all flops and SRAMs, SS
     - 60 ps
     - 37.3 ps
     - 33.9 ps
   * - tap spread, SS
     - 20 ps
     - 12.6 ps
     - 10.3 ps
   * - gated flop share
     - at least 85%
     - 99.1%
     - 99.1%
   * - SLVT share
     - at most 35%
     - 2.45%
     - 2.98%
   * - utilization (cells report)
     - 66% planned
     - 66.14%
     - 66.36%
   * - IR drop, VDD / VSS
     - 3%
     - 1.69% worst rail
     - 1.35% / 1.41%
   * - router violations
     - 0
     - 0
     - 0

The clock trees are built by release 1.3's scripts, and insertion, skew and
tap spread stay within 8 ps of run M's. The latest sink is again a memory clock pin
behind its gate (``u_tx_fifo.g_slice[1].u_ram.u_macro/wclk``). Setup at SS
falls by 52 ps against a period 101 ps shorter, TT and FF keep their
margins, and hold at FF falls by 1.4 ps. The clock gate enables are the 71
regional and memory gates, read from the slack profiles of both runs. The
project's checks pass on run O: the trunk and enable reports in both modes at SS and FF, timing at the drawn
width, cells and utilization, the shift simulation through all 24 chains
and the four-state run through reset.

Function and equivalence
------------------------

The grade's RTL is release 1.3's, so the bench, coverage, mutants and
seeded faults run on the same sources at 0.8 ns (the bench takes the core
period from ``design_1g25.json``). On run O: the locked bench passes on the
RTL (18 of 18 runs, with 80.00 GB/s each way on the core side and 64.00 GB/s
at the link), coverage 3 of 3, and gate simulation of the synthesized and
routed netlists 24 of 24. The mutation check reaches 90% (27 of 30 caught, 2
proved equivalent) and 95% of the control mutants (19 of 20, 1 equivalent),
with release 1.3's four survivors, each of which fails its unit test under
``tests/`` (Release 1.3, Mutants that survive the bench). Both seeded reset
faults are caught on the grade's copy of the RTL. Sign-off's equiv check
proves the routed netlist equal to the synthesized one, and its rtl check
matches the routed netlist to release 1.3's RTL, by proof except for 280 of
66,466 compare points (the LCRC partial sums), which rest on 20,000 random
cycles. ``make grade_equivalence`` proves the routed netlist equal to release
1.2's RTL by release 1.3's three links (the plan, Memory clock gates), each
EQUIVALENT, and the last link rests on the macro models in ``macros/``.

The release run (Sign-off excerpts, Release 1.4) ran the same checks at
the release bars and the rest of ``make signoff_1_4`` at 0.8 ns: the jitter
build (0 of 36 runs failed), the power-on runs (0 of 3 seeds failed), the
revision runs with run O's routed netlist at revision 2 (0 unexpected
outcomes), the unit tests of the counter clear and of the four surviving
mutants with their self-tests, the three-link equivalence with its
self-test, and the hand-off SDC comparison (0.00 ps largest difference).

DRC coverage
------------

Release 1.4 draws every mask again, so release 1.3's DRC draws say nothing
about it. Besides the release run's own draw, the DRC check ran alone on run
O's GDS with seeds 1 to 8, each with its own output folder (``signoff run
signoff/velourite_llx_1g25.toml --only drc --seed N``). Every draw passed,
with 129,283 to 132,411 markers in the rules that stock blocks break too,
which the check does not judge. ``runs/drc_coverage_1g25.txt`` (written by
``scripts/drc_windows.py --macros`` from the draws' window clips and run O's
final DEF) maps the windows that the nine draws reached:

.. list-table::
   :header-rows: 1

   * - Draws
     - Windows covered
     - Share of 616
   * - release run
     - 124
     - 20.1%
   * - and seeds 1 to 4
     - 311
     - 50.5%
   * - and seeds 5 to 8
     - 355
     - 57.6%

The count had not stopped growing: the last four seeds added 9 to 15
windows each. The other 261 windows were checked by no draw. By the share of
each window that the 42 macros cover:

.. list-table::
   :header-rows: 1

   * - Macro share of the window
     - Windows
     - Reached
   * - none
     - 249
     - 221 (88.8%)
   * - up to half
     - 140
     - 100 (71.4%)
   * - over half
     - 118
     - 34 (28.8%)
   * - whole
     - 109
     - 0

No draw reached any of the 109 windows that lie wholly over a macro, against
89% of the windows without one after the same nine draws, so more seeds
are unlikely to reach them. The draws thin out as the macro share rises,
which suggests that the check draws windows by the cell layout in them, and
the inside of a black-box macro holds none, only the router's wires over it;
how the check draws its windows was not examined. The wires over those 109
windows therefore stay outside the sampled DRC. Release 1.3 has the same
macro placement, so the same is likely there, where its draws' clips were
not kept to count it.

What was tried and failed
-------------------------

- Power recovery (``repair_timing -recover_power``) after the repair at
  global routing, with and without a setup margin: it resized no cell.
  After the hold repair there it rebuilt 118 cones of logic and saved
  7 um2. After the repair behind the clock tree it
  removed 207 buffers and added 36, 15 um2 in all, and took setup at that
  stage from +33.4 to +14.1 ps. It was left out.
- Run N's routed ECO at release 1.1's 57 ps setup target (Fixes and what
  each gained).

Not checked
-----------

- The macros' power and timing rest on their typical view and Liberty alone,
  as before.
- Glitch power is left out of sign-off's power check.
- Useful skew was not tried, because sizing closed every path.
- DRC is sampled: 355 of the 616 windows of run O's GDS were checked in nine
  draws, 261 in none, among them all 109 windows that lie wholly over a
  macro (DRC coverage).
- No run of the release covered a far end whose Ack comes later than the
  grade's replay timeout at its reset value (DR-29). The far-end test,
  added to ``make signoff_1_4`` and CI after the release run, covers it on
  release 1.3's RTL: at the reset value the grade replays from an Ack delay
  of 398 link cycles (396 did not), release 1.3 from 448 (446 did not), and
  the grade with 0x0240 written from 448 as well (``make far_end``, logs
  under ``build/far_end/``).
