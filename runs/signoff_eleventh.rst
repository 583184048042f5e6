signoff_eleventh: make signoff on route_eleventh's main route
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at 8 threads at commit b0e457a in
the clone that holds route_eleventh (runs/route_eleventh.rst). The stages
through the main route were built from an empty folder at commit 51c91a7,
and no input of those stages differs at b0e457a, so make reused them by
their content hashes. The ECO stages that had been tried in the same folder
were not used, because ECO is 0 by default from commit f4c1c4f. make rebuilt
the finish, because flow/finish.tcl had changed, and its 7_final.odb and
netlist equal those of the earlier finish of the same route (equal MD5
sums). The run started at 16:47 and the last check ended at about 18:00.

Verdict
-------

::

   SIGNOFF FAIL maule_trg (not signed off): 25 passed; failed: rebuilt; open: antenna, slack, electrical; not applicable: lock, frozen, levels, faults, record

``lock`` is not applicable in a clone without the lock folder beside it, and
``record`` is not applicable in a run with --record, which wrote
runs/signoff.csv. The only failure outside signoff/pending is ``rebuilt``::

   fail views/maule_trg_func_tt_025C_1v80.lib: 8 entries differ from build/maule_trg/handoff/maule_trg_func_tt_025C_1v80.lib: maule_trg/rst_n/timing/related_pin (rx_clk3 against rx_clk2), maule_trg/rst_n/timing/rise_constraint/values (-0.42881 against 0.09232), ...

The committed views came from the first finish of the same route (12:15).
The views step wrote rst_n's timing groups against rx_clk2 and rx_clk3 in the
other order this time, with the same values. The other six views were equal.
flow/views.tcl now sorts each pin's timing groups (commits 521b908 and
later), and runs/release_1_0.rst has the views written that way.

Checks
------

Passed: design, size, structure, bench, equiv, coverage, crossings, grid,
macros, gatesim, placement, parasitics, corners, mutants, power, routing,
exceptions, clocks (25 of 25), constrained, sdc, ir, rtl, lvs (10 of 10),
drc (3 of 3, 0 violations) and goals (4 of 4).

Open, each under its row in signoff/pending::

   OPEN  antenna      56 nets break an antenna rule: _001929_ on met3 at u_ahb_regs.capture_valid_q$_DFFE_PN0P_/D (ratio 549.50), net26093 on met3 at place26092/A (ratio 455.62), net25301 on met3 at _069001_/A1 (ratio 725.56) and 53 more
   OPEN  electrical   slew/func/ss_100C_1v60: 1171 pins over; worst ANTENNA_9619/DIODE 1.062 ns (at most 0.75)
                      capacitance/func/ss_100C_1v60: 22 pins over; worst u_ring_buffer.g_bank[8].u_sram.u_macro/dout1[2] 37.22 fF (at most 27.56)
                      capacitance/func/tt_025C_1v80: 14 pins over; capacitance/func/ff_n40C_1v95: 4 pins over (the same in shift mode)
   OPEN  slack        hold/shift/ss_100C_1v60: -0.056884 ns, u_lane_align.u_lane3.g_sync[3].u_sync.data_in to stage_q[0]; 2 endpoints
                      hold/shift/tt_025C_1v80: -0.12789 ns, the same path; 8 endpoints
                      hold/shift/ff_n40C_1v95: -0.086308 ns, the same path; 21 endpoints

Figures
-------

From report.json of the run:

.. table:: signoff_eleventh figures

   ==================================  =====================================
   figure                              value
   ==================================  =====================================
   setup slack, function, ss/tt/ff     +0.272 / +3.483 / +3.718 ns
   hold slack, function, ss/tt/ff      +0.288 / +0.153 / +0.085 ns
   setup slack, shift, ss/tt/ff        +11.280 / +19.190 / +22.522 ns
   hold slack, shift, ss/tt/ff         -0.057 / -0.128 / -0.086 ns
   clock pin slew at tt                121.4 ps
   port skew (scan_clk, shift, ss)     1.063 ns
   clk_core mean arrival, ss / ff      3.215 / 1.182 ns
   hclk mean arrival, ss / ff          2.322 / 0.840 ns
   router and DRC violations           0 and 0
   placed cells                        87,823
   cell area                           740,466 um2 (54.0% of the core)
   wire length                         4,803,646 um
   static IR drop                      6.46 mV (0.36%)
   power                               153.6 mW (SRAMs 89.5, clock 20.3)
   ==================================  =====================================

The project's checks
--------------------

make signoff then ran the project's own checks on the same database:

* four-state simulation: ``FOURSTATE PASS: 368 checks``
* scan shift simulation: ``SCAN PASS: 16 chains, 1464 shift cycles``
* lane table: one item missed, ``FAIL slow clk_core insertion_max_ns 3.681,
  target <= 3.5`` (runs/lane_table_eleventh.rst)
* sustained run: ``SUSTAINED PASS``, 100% and 24 cycles on RTL and netlist
  (runs/sustained_eleventh.rst)
* model comparison: ``MODEL COMPARE PASS: 28 groups within 3.0 ps``
  (runs/model_compare_eleventh.rst)

make ended with an error, because the sign-off and the lane table failed.
