Trunk and enable reports
========================

Excerpts of the two reports that ``make handoff`` delivers, from the release
1.0 run on run J (Sign-off excerpts, Release 1.0). Each is built by
``make clock-report`` and ``make enable-report`` from the routed database and
its sign-off extraction, one session for each mode and corner, and fails when
a target is missed. The whole reports are ``velourite_llx_trunk.rpt`` and
``velourite_llx_enable.rpt`` in the hand-off.

Trunk, ``func`` mode, SS
------------------------

::

   Clock report, mode func, corner ss
   arrivals are late rise arrivals in ps, with the constraints' derates
   
   Trunk taps
   region pin                         arrival
   gen    u_gate_gen.u_icg/CLK          139.1
   tx     u_gate_tx.u_icg/CLK           139.7
   rx     u_gate_rx.u_icg/CLK           137.3
   fifo   u_gate_fifo.u_icg/CLK         146.8
   ctrl   u_gate_ctrl.u_icg/CLK         139.0
   tap spread                             9.4
   
   Sinks by region
   region      flops  macros   earliest       mean     latest     spread unclocked
   trunk         158       0      288.0      291.1      294.4        6.4         0
   gen          3978       0      298.4      302.0      304.9        6.5         0
   gen.sram        0       6      295.7      300.9      306.5       10.7         0
   tx           6412       0      301.0      305.7      310.6        9.5         0
   tx.sram         0      10      306.1      309.2      313.4        7.3         0
   rx           5469       0      295.1      300.6      307.1       12.0         0
   rx.sram         0      14      296.5      303.8      311.6       15.0         0
   fifo          603       0      288.9      293.1      297.2        8.3         0
   fifo.sram       0      18      291.4      295.2      297.8        6.4         0
   ctrl         1677       0      299.1      302.8      304.8        5.7         0
   earliest sink u_rx_fifo.empty_q$_SDFF_PP1_/CLK
   latest sink u_tx.u_replay.g_bank[0].g_part[3].u_data.u_macro/clk
   gated flops 18139 of 18297 core clock flops
   
   Targets
   figure                     measured            limit  result
   insertion, latest sink        313.4      <= 380.0 ps    pass
   skew, all sinks                25.4       <= 60.0 ps    pass
   tap spread                      9.4       <= 20.0 ps    pass
   gated flop share %             99.1        >= 85.0 %    pass

Trunk taps, ``func`` mode, FF
-----------------------------

::

   Trunk taps
   region pin                         arrival
   gen    u_gate_gen.u_icg/CLK          100.3
   tx     u_gate_tx.u_icg/CLK           100.9
   rx     u_gate_rx.u_icg/CLK            99.1
   fifo   u_gate_fifo.u_icg/CLK         107.7
   ctrl   u_gate_ctrl.u_icg/CLK         100.3
   tap spread                             8.6
   Targets
   figure                     measured            limit  result
   insertion, latest sink        215.4          SS only  report
   skew, all sinks                24.0       <= 60.0 ps    pass
   tap spread                      8.6       <= 20.0 ps    pass
   gated flop share %             99.1        >= 85.0 %    pass

At FF the insertion is reported only, since the limit of 380 ps is set at SS.
In ``shift`` mode the same trunk carries ``scan_clk`` and the figures are the
same within 2.4 ps; they are reported and not judged.

Enable, ``func`` mode, SS and FF
--------------------------------

::

   Enable report, mode func, corner ss
   
   region pin                        setup      hold  setup launch
   gen    u_gate_gen.u_icg/ENA       506.5     271.7  u_clock_ctrl.gen_on$_SDFF_PP1_/QN
   tx     u_gate_tx.u_icg/ENA        473.0     297.9  u_clock_ctrl.tx_on$_SDFF_PP1_/QN
   rx     u_gate_rx.u_icg/ENA        533.7     241.7  u_clock_ctrl.rx_on$_SDFF_PP1_/QN
   fifo   u_gate_fifo.u_icg/ENA      497.8     277.0  u_clock_ctrl.fifo_on$_SDFF_PP1_/QN
   ctrl   u_gate_ctrl.u_icg/ENA      541.4     239.7  u_clock_ctrl.ctrl_on$_SDFF_PP1_/QN
   
   gated flops 18139 of 18297 core clock flops, 99.1% (at least 85%)

   Enable report, mode func, corner ff
   
   region pin                        setup      hold  setup launch
   gen    u_gate_gen.u_icg/ENA       666.9     147.3  u_clock_ctrl.gen_on$_SDFF_PP1_/QN
   tx     u_gate_tx.u_icg/ENA        657.3     157.1  u_clock_ctrl.tx_on$_SDFF_PP1_/QN
   rx     u_gate_rx.u_icg/ENA        678.7     133.8  u_clock_ctrl.rx_on$_SDFF_PP1_/QN
   fifo   u_gate_fifo.u_icg/ENA      667.2     144.8  u_clock_ctrl.fifo_on$_SDFF_PP1_/QN
   ctrl   u_gate_ctrl.u_icg/ENA      682.7     133.3  u_clock_ctrl.ctrl_on$_SDFF_PP1_/QN
   
   gated flops 18139 of 18297 core clock flops, 99.1% (at least 85%)

In ``shift`` mode the gates are held open by ``scan_en``; their setup slack
is 9,539 ps or more and their hold slack equals that of ``func`` mode at each
corner.
