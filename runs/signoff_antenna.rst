Whole sign-off on route_eighth with antenna repair
==================================================

``signoff run signoff/maule_trg.toml -j 12 --record`` ran on the database, GDS
and netlist of route_eighth's build with two rounds of antenna repair on the
detailed routes (commit 5d0c14a with flow/route.tcl's default settings), in
both modes at ss, tt and ff, and wrote runs/signoff.csv. It is the last
whole sign-off run.

It took 29 minutes, most of it in DRC (1,696 s)::

   SIGNOFF OPEN maule_trg (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

DRC, LVS, routing (4.89 m of signal wire, no marker), IR drop (0.35%,
6.39 mV), power (151.6 mW) and every logic check pass, as in signoff_eighth.

.. table:: Against the build without antenna repair (signoff_eighth)

   ===========  ========  =============================================  ==============================
   check        result    with antenna repair                            without
   ===========  ========  =============================================  ==============================
   antenna      open      70 nets                                        1,394 nets
   slack        open      setup -0.305 ns on 1 endpoint at ss; hold      setup -3.606 ns on 8; hold
                          met in function, -0.046 ns in shift at ff      -0.266 ns and -0.927 ns
   electrical   open      1,395 slew misses at ss (worst 3.0 ns), 27     706 (worst 5.75 ns), 31
                          capacitance
   clocks       open      clk_core port skew 0.580 ns at ss; clock       0.970 ns; 285.9 ps on 247
                          slew 296.0 ps at tt on 300 pins                pins
   ===========  ========  =============================================  ==============================

The two builds share the global route and differ only in the rounds of
antenna repair and the detailed routing after each. The diodes and the
reroute changed the long net in u_moment_fit that drove 1.01 pF in the other
build, and the worst setup path is now the fit_delay path of route_eighth's
global route, 0.305 ns short.

The tool's lines for the open checks (the shift mode's slew and capacitance
lines repeat the function mode's and are left out)::

   fail nets: 70 nets break an antenna rule: _000619_ on met3 at wire29276/A (ratio 509.90, at most 400.00), _001357_ on met3 at filtered_pair[222]$_SDFF_PN0_/D (ratio 9778.92, at most 6897.32), net30055 on met3 at hold_...
   fail slew/func/ss_100C_1v60: 1395 pins over; worst _106511_/C 3.004 ns (at most 0.75), _107332_/C 3.003 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 27 pins over; worst u_moment_fit.limits_q[0][90]$_DFFE_PP_/Q 503.9 fF (at most 341.5), _080015_/Y 279.8 fF (at most 270.1)
   fail slew/func/tt_025C_1v80: 67 pins over; worst _106511_/C 1.919 ns (at most 0.75), _107332_/C 1.918 ns (at most 0.75)
   fail capacitance/func/tt_025C_1v80: 16 pins over; worst u_ring_buffer.g_bank[2].u_sram.u_macro/dout1[7] 32.52 fF (at most 27.56), u_ring_buffer.g_bank[6].u_sram.u_macro/dout1[21] 31.83 fF (at most 27.56)
   fail slew/func/ff_n40C_1v95: 12 pins over; worst _106511_/C 1.335 ns (at most 0.75), _107332_/C 1.334 ns (at most 0.75)
   fail capacitance/func/ff_n40C_1v95: 2 pins over; worst u_ring_buffer.g_bank[2].u_sram.u_macro/dout1[7] 29.12 fF (at most 27.56), u_ring_buffer.g_bank[1].u_sram.u_macro/dout1[1] 28.81 fF (at most 27.56)
   fail setup/func/ss_100C_1v60: -0.30516 ns (at least 0), u_moment_fit.limits_q[0][29]$_DFFE_PP_/Q to fit_delay[27]$_DFF_P_/D; 1 of 21247 endpoints miss, by 0.3052 ns in all
   fail hold/shift/tt_025C_1v80: -0.032595 ns (at least 0), ring_words3[91]$_DFF_P_/Q to g_pixel[16].u_prefilter.sample_in[9]$_DFF_P_/D; 6 of 31637 endpoints miss, by 0.06718 ns in all
   fail hold/shift/ff_n40C_1v95: -0.046311 ns (at least 0), ring_words3[91]$_DFF_P_/Q to g_pixel[16].u_prefilter.sample_in[9]$_DFF_P_/D; 19 of 31637 endpoints miss, by 0.3498 ns in all
   fail port_skew/func/ss_100C_1v60/clk_core: 0.58048 ns (at most 0.5), u_delay_sum.tap[597]$_DFF_P_/CLK at 4.002, mean 3.422; 4 of 35 port registers over
   fail slew/func/tt_025C_1v80: 296.02 ps (at most 150), g_lane_reset[0].u_reset.stage_q[0]$_DFF_PN0_/CLK; 300 of 10400 pins over
   fail slew/shift/tt_025C_1v80: 296.02 ps (at most 150), g_lane_reset[0].u_reset.stage_q[0]$_DFF_PN0_/CLK; 300 of 10400 pins over

The project's own checks on the same database: the scan shift simulation
passes on all 16 chains (1,464 shift cycles); the lane table
(lane_table_eighth_antenna.rst) meets every lane item and misses on the
clk_core tree (4.344 ns insertion, 1.348 ns skew at ss). Not run on it: the
four-state reset simulation, which works on the RTL and runs in CI, and
``make views``.
