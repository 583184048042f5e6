Whole sign-off after the ECO stage, from a clean checkout (make signoff)
========================================================================

``make signoff`` ran from an empty build folder to its end for the first
time: the flow of commit 3b38fd3 (route_ninth, runs/route_ninth.rst; the ECO
stage with the whole block routed again and bounded at 20 iterations,
runs/eco_full_route.rst), then ``signoff run signoff/maule_trg.toml`` in both
modes at ss, tt and ff, then the project's four-state simulation, scan shift
simulation and lane table. The build was started with ``make route`` on
commit 7b448c3; ``make signoff`` then ran every later stage, restarted twice
after the fixes of commits e94a0e7 and 3b38fd3. It took from 16:52 to 21:44
by the logs' times, with trial builds beside it for part of that time.
No ``--record`` was given, so runs/signoff.csv still holds signoff_antenna's
figures.

The ECO's detailed routing ended at its bound with markers, and antenna
repair was therefore left out::

   eco_route: 2134 markers after detailed routing
   eco_route: antenna repair left out, since the route has 2134 markers
   6_eco_route slow setup_wns -5.344 setup_tns -268.610 hold_wns 0.113

The sign-off's verdict::

   SIGNOFF FAIL maule_trg (not signed off): 21 passed; failed: routing, drc, lvs, record; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

This database is worse than signoff_antenna's in every check that either
run failed, and it fails three that signoff_antenna passed (routing, DRC,
LVS). The ECO stage as it stands makes the block worse; it is the open item
that this run shows. What it changed for the better: the clock pins over
150 ps at tt fell from 300 to 15, by its leaf splits.

.. table:: Against signoff_antenna

   ===========  ======  ===============================================  ==========================================
   check        result  this run                                         signoff_antenna
   ===========  ======  ===============================================  ==========================================
   routing      fail    2,213 rule violations (1,485 met1 and met2       no marker
                        shorts), 141 shorts
   drc          fail    m1.2 714, m2.2 611, m2.7 107, m3.2 51, m1.7 46,  pass
                        m4.2 24, m1.1 6, m2.1 2
   lvs          fail    6,842 wires touching an SRAM's inner met1; one   pass
                        short of vccd1, vssd1 and a signal
   antenna      open    1,330 nets (no repair after the ECO)             70 nets
   slack        open    setup -6.711 ns at ss on 188 endpoints; shift    setup -0.305 ns on 1; shift hold -0.046 ns
                        hold -0.702 ns at ss on 69                       at ff on 19
   electrical   open    1,443 slew and 313 capacitance misses at ss      1,395 and 27
                        (worst 5.58 ns)
   clocks       open    clk_core port skew 0.940 ns at ss, 0.505 at      0.580 ns at ss; 300 pins over 150 ps at tt
                        tt; 15 pins over 150 ps at tt (222.1 ps)
   record       fail    setup, hold, cell area and wire length differ    (the run that wrote the record)
                        from runs/signoff.csv
   ===========  ======  ===============================================  ==========================================

Where the markers come from: 1,871 of the routing check's 2,213 rule
violations name an SRAM, and so do the LVS faults. They are wires of the ECO's nets over SRAM g_bank[4] and other SRAMs,
where met1 to met4 belong to the macro. flow/eco_route.tcl gives a net whose
incremental global route wandered its pins' box as a guide on li1 to met4
(371 nets here), and that box takes no account of the macros inside it, so
the detailed router was allowed over them. The first lines of the routing
check::

   fail rules/Short/met1: 717 in .../routing/violations.txt: _034799_ and inst:u_ring_buffer.g_bank[4].u_sram.u_macro at 2449.270 646.850 um, ...
   fail rules/Short/met2: 768 in .../routing/violations.txt: _034799_ and inst:u_ring_buffer.g_bank[4].u_sram.u_macro at 2445.130 647.020 um, ...
   fail rules/Short/met3: 559 in .../routing/violations.txt: _034799_ and inst:u_ring_buffer.g_bank[4].u_sram.u_macro at 2445.130 647.020 um, ...
   fail rules/Short/met4: 62 in .../routing/violations.txt: _034799_ and inst:u_ring_buffer.g_bank[4].u_sram.u_macro at 2438.930 644.300 um, ...
   fail macro/sky130_sram_1kbyte_1rw1r_32x256_8: 6842 faults at the macro's edge: a wire touches its inner met1 at (1630.63, 1281.29), ...

The other lines of the open and failed checks (the shift mode's electrical
lines repeat the function mode's and are left out)::

   fail nets: 1330 nets break an antenna rule: _000148_ on met3 at place19602/A (ratio 4538.67, at most 3172.40), ...
   fail slew/func/ss_100C_1v60: 1443 pins over; worst g_pixel[16].u_prefilter.sample0_q[0]$_DFF_P_/D 5.582 ns (at most 0.75), place27952/A 5.582 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 313 pins over; worst wire32003/X 304.7 fF (at most 81.49), wire31945/X 226.3 fF (at most 81.49)
   fail slew/func/tt_025C_1v80: 982 pins over; worst g_pixel[16].u_prefilter.sample0_q[0]$_DFF_P_/D 3.23 ns (at most 0.75), place27952/A 3.23 ns (at most 0.75)
   fail slew/func/ff_n40C_1v95: 495 pins over; worst g_pixel[16].u_prefilter.sample0_q[0]$_DFF_P_/D 2.201 ns (at most 0.75), place27952/A 2.201 ns (at most 0.75)
   fail setup/func/ss_100C_1v60: -6.7113 ns (at least 0), u_moment_fit.gradient_negative_q[0]$_DFFE_PP_/Q to fit_delay[27]$_DFF_P_/D; 188 of 21247 endpoints miss, by 203.5 ns in all
   fail hold/shift/ss_100C_1v60: -0.70241 ns (at least 0), ring_words3[91]$_DFF_P_/Q to g_pixel[16].u_prefilter.sample_in[9]$_DFF_P_/D; 69 of 31637 endpoints miss, by 24.83 ns in all
   fail hold/shift/tt_025C_1v80: -0.53904 ns (at least 0), ring_words3[91]$_DFF_P_/Q to g_pixel[16].u_prefilter.sample_in[9]$_DFF_P_/D; 76 of 31637 endpoints miss, by 24.49 ns in all
   fail hold/shift/ff_n40C_1v95: -0.34396 ns (at least 0), ring_words3[91]$_DFF_P_/Q to g_pixel[16].u_prefilter.sample_in[9]$_DFF_P_/D; 75 of 31637 endpoints miss, by 15.67 ns in all
   fail port_skew/func/ss_100C_1v60/clk_core: 0.93952 ns (at most 0.5), u_ring_buffer.g_bank[4].u_sram.write_data[23]$_DFF_P_/CLK at 4.608, mean 3.669; 3 of 35 port registers over
   fail port_skew/func/tt_025C_1v80/clk_core: 0.50481 ns (at most 0.5), u_ring_buffer.g_bank[4].u_sram.write_data[23]$_DFF_P_/CLK at 2.564, mean 2.06; 2 of 35 port registers over
   fail slew/func/tt_025C_1v80: 222.1 ps (at most 150), g_lane_reset[0].u_reset.stage_q[1]$_DFF_PN0_/CLK; 15 of 10400 pins over
   fail rule/m1.2: 714 of 'm1.2 : min. m1 spacing : 0.14um' at (2008.22, 1434.65) in maule_trg, ...
   fail rule/m2.2: 611 of 'm2.2 : min. m2 spacing : 0.14um' at (2005.54, 1353.20) in maule_trg, ...
   fail shorts: 1 shorts: vccd1 [_053797_/VPB (1476.37, 945.20)] with vssd1 [_053797_/VNB (1476.37, 945.20)] with net31686 [_054056_/A (2113.47, 994.16)]
   fail setup_slack_ns: -6.7113, recorded as -0.30516 (within 0.267)
   fail hold_slack_ns: -0.70241, recorded as -0.046311 (within 0.267)

The shift-mode hold misses are those of the clk_core arm that route_ninth
routed round SRAM row A; the ECO's single delay cell on each endpoint
covered part of them. Passes: design, size, structure, bench (20 of 20),
equivalence, coverage, mutants, placement, crossings, gate-level simulation,
grid, parasitics, macros, corners, power (152.76 mW), constrained,
exceptions, sdc, IR drop, rtl and goals.

The project's own checks on the same database::

   FOURSTATE PASS: 368 checks
   SCAN PASS: 16 chains, 1464 shift cycles

The lane table is in runs/lane_table_ninth_eco.rst.

What follows from it: the ECO stage must not give a guide over a macro,
and it has to add less wire where the routes are full; until it does, the
database of signoff_antenna (route_eighth with two antenna rounds, no ECO)
is the best that the flow has made, and the ECO stage or the antenna rounds
of the main route have to come back into the default flow in a form that
ends clean.
