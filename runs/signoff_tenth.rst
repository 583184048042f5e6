Whole sign-off on route_tenth
=============================

``signoff run signoff/maule_trg.toml --record`` ran on the database, GDS and
netlist of route_tenth (runs/route_tenth.rst, flow of commit 068d7f5), in
both modes at ss, tt and ff, from 03:23 to 03:51, and wrote
runs/signoff.csv. It is the sign-off step of ``make signoff`` with
``--record`` added: the make run was stopped as its sign-off step began and
the same steps (sign-off, four-state simulation, scan shift simulation, lane
table) were run by hand.

Its verdict::

   SIGNOFF FAIL maule_trg (not signed off): 21 passed; failed: routing, drc, lvs, record; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Routing, DRC, LVS and record failed only on signoff/pending: their rows,
left from signoff_eco, no longer had a miss under them. Each of the four
passed every other item::

   fail pending/*: nothing fails under the pending row maule_trg:routing: remove the row
   fail pending/*: nothing fails under the pending row maule_trg:drc: remove the row
   fail pending/*: nothing fails under the pending row maule_trg:lvs: remove the row
   fail pending/*: nothing fails under the pending row maule_trg:record: remove the row

The routing check read 0 rule violations, 0 shorts and 0 opens of 78,571
signal nets, and 0 nets above met4. The rows were removed and the others
renewed with this run's figures; a second run on the same database with that
list is signoff_tenth's rerun (end of this record).

The figures::

   figures: bench_throughput_pct=100 bench_latency_cycles=24 synth_cells=65462 die_area_um2=5.0424e+06 core_area_um2=4.9905e+06 cell_area_um2=7.4032e+05 wire_length_um=4.8147e+06 power_mw=152.95 period_ns=13.333 setup_slack_ns=0.25829 hold_slack_ns=-0.19844 timed_endpoints=54580 exceptions=12 excepted_endpoints=2152 max_delays_ns=13.333

.. table:: Against signoff_antenna and signoff_eco

   ===========  ==========================================  ============================  ===========================
   check        this run                                    signoff_antenna               signoff_eco
   ===========  ==========================================  ============================  ===========================
   routing,     clean                                       clean                         2,213 violations, DRC and
   DRC, LVS                                                                               LVS failed
   setup        +0.258 ns at ss                             -0.305 ns                     -6.711 ns
   hold         met in function; shift -0.109 ns at ss,     shift -0.046 ns at ff         shift -0.702 ns at ss
                -0.198 at tt, -0.078 at ff
   port skew    clk_core 0.454 ns at ss (met); scan_clk     clk_core 0.580 ns             clk_core 0.940 ns
                1.873 ns at ss in shift (1.5)
   clock slew   72 pins over 150 ps at tt (298.4 ps)        300 pins (296.0 ps)           15 pins (222.1 ps)
   antenna      66 nets                                     70 nets                       1,330 nets
   slew at ss   1,245 pins (worst 2.308 ns)                 1,395 (3.0 ns)                1,443 (5.58 ns)
   capacitance  23 SRAM read-data pins at ss (42.35 fF)     27                            313
   power        152.95 mW                                   151.6 mW                      152.76 mW
   ===========  ==========================================  ============================  ===========================

The tool's lines for the open checks (the shift mode's electrical lines
repeat the function mode's and are left out)::

   fail nets: 66 nets break an antenna rule: _001391_ on met3 at place19830/A (ratio 1700.88, at most 400.00), net26625 on met3 at place26624/A (ratio 481.71, at most 400.00), _022677_ on met3 at _075235_/B (ratio 551.69, at most 400.00) and 63 more
   fail slew/func/ss_100C_1v60: 1245 pins over; worst ANTENNA_1959/DIODE 2.308 ns (at most 0.75), ANTENNA_1958/DIODE 2.308 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 23 pins over; worst u_ring_buffer.g_bank[2].u_sram.u_macro/dout1[1] 42.35 fF (at most 27.56), u_ring_buffer.g_bank[6].u_sram.u_macro/dout1[21] 39.8 fF (at most 27.56)
   fail slew/func/tt_025C_1v80: 23 pins over; worst ANTENNA_1959/DIODE 1.59 ns (at most 0.75), ANTENNA_1958/DIODE 1.59 ns (at most 0.75)
   fail slew/func/ff_n40C_1v95: 23 pins over; worst ANTENNA_1959/DIODE 1.096 ns (at most 0.75), ANTENNA_1958/DIODE 1.096 ns (at most 0.75)
   fail hold/shift/ss_100C_1v60: -0.10927 ns (at least 0), lane0_data[55] to u_lane_rx0.capture_q[55]$_DFF_P_/D; 4 of 31637 endpoints miss, by 0.2054 ns in all
   fail hold/shift/tt_025C_1v80: -0.19844 ns (at least 0), lane0_data[55] to u_lane_rx0.capture_q[55]$_DFF_P_/D; 28 of 31637 endpoints miss, by 1.531 ns in all
   fail hold/shift/ff_n40C_1v95: -0.077996 ns (at least 0), lane0_data[55] to u_lane_rx0.capture_q[55]$_DFF_P_/D; 7 of 31637 endpoints miss, by 0.2113 ns in all
   fail slew/func/tt_025C_1v80: 298.44 ps (at most 150), g_lane_reset[0].u_reset.stage_q[0]$_DFF_PN0_/CLK; 72 of 10400 pins over
   fail port_skew/shift/ss_100C_1v60/scan_clk: 1.8727 ns (at most 1.5), ring_words0[704]$_DFF_P_/CLK at 5.411, mean 3.538; 1035 of 10400 port registers over

and some that passed::

   setup/func/ss_100C_1v60: 0.25829 ns (at least 0), u_moment_fit.axis_q[1][5]$_DFF_P_/Q to u_moment_fit.centroid_offset[4]$_DFF_P_/D
   hold/func/ff_n40C_1v95: 0.077378 ns (at least 0), u_ring_buffer.row_b_transport_q[43]$_DFF_P_/Q to u_ring_buffer.g_bank[6].u_sram.write_data[11]$_DFF_P_/D
   port_skew/func/ss_100C_1v60/clk_core: 0.45357 ns (at most 0.5), u_delay_sum.tap[530]$_DFF_P_/CLK at 3.755, mean 3.301; 0 of 35 port registers over

What the misses point to, as far as these lines show (the paths behind them
were not read one by one in this run):

* Shift-mode hold: the misses are on lane 0's capture flops from their data
  ports, not in the prefilters as on route_ninth. The flow's shift-mode hold
  repair (flow/shift_hold.tcl) works on placement parasitics, before the
  routes.
* scan_clk port skew at ss: the ring_words0 registers come at 5.41 ns in
  shift against a mean of 3.54 ns, and 1,035 port registers are over; at tt
  and ff it is met (1.04 and 0.63 ns).
* Clock slew at tt: the worst pin is on the stock tree of the lane 0 reset
  synchronizers' clock; 72 pins are over, against 300 in signoff_antenna.
* Slew at ss: the worst pins are antenna diodes.
* Capacitance: SRAM read-data outputs driving more load than their
  27.56 fF limit.

The project's own checks on the same database::

   FOURSTATE PASS: 368 checks
   SCAN PASS: 16 chains, 1464 shift cycles

The lane table (runs/lane_table_tenth.rst) meets every lane item at ss and
ff and misses on the clk_core tree at ss: insertion up to 3.972 ns (3.5),
skew 0.992 ns (0.6) and the latest SRAM clock pin 0.024 ns after the flops
round it; in signoff_eco these were 4.972 ns, 1.853 ns and 0.271 ns::

   LANE TABLE FAIL: 3 items, see build/checks/lane_table.rst

The hand-off views were written on this database by the commands of
``make views`` (slow, fast and typical, one session each), and were not
committed.

Second run with the renewed pending list
----------------------------------------

``signoff run signoff/maule_trg.toml --out build/signoff/rerun`` ran on the
same database from 03:52 to 04:28 with the renewed list (its lane_table row
then still held signoff_eco's figures; the sign-off does not read that row).
Every figure equals the first run's, the record check passed against the
runs/signoff.csv that the first run wrote, and the verdict is::

   PASS  routing      6 of 6 items passed, 490 s
   PASS  lvs          10 of 10 items passed, 1236 s
   PASS  drc          3 of 3 items passed, 2082 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN maule_trg (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Every miss is on signoff/pending; the design is not signed off.
