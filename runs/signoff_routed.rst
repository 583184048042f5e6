Whole sign-off on the first routed database
===========================================

``signoff run signoff/maule_trg.toml`` ran on the database, GDS and netlist of
route_sixth (commit 3f25e3d) in both modes at ss, tt and ff. It took 26
minutes, most of it in DRC (1,552 s). The first run still carried the
pending list written before any routing, so every check whose real items
passed failed on a stale row::

   fail pending/*: nothing fails under the pending row maule_trg:lvs: remove the row

Those rows are gone. A second run with ``--record`` and the new list ended
in SIGNOFF OPEN, with every failure on the list, and wrote runs/signoff.csv::

   SIGNOFF OPEN maule_trg (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The figures below are the first run's. The second gave the same.

.. table:: Checks on the routed design

   ==============  ========  ==================================================================
   check           result    what it found
   ==============  ========  ==================================================================
   lock, design    pass
   size            pass      64,019 cells
   bench           pass      12 of 12 runs, throughput 100%, latency 24 cycles
   coverage        pass
   mutants         pass
   structure       pass
   equiv, rtl      pass      compared with scan_en = 0 and test_mode = 0
   gatesim         pass
   crossings       pass
   placement       pass
   macros, grid    pass
   routing         pass      4.78 m of signal wire, no marker
   parasitics      pass
   corners         pass
   sdc and the     pass
   constraint
   checks
   power           pass      147.1 mW (SRAM power only as far as Liberty gives it)
   ir              pass      0.36% (6.5 mV) at 147.1 mW
   drc             pass      density not checked, SRAM cells black boxes
   lvs             pass      SRAM cells black boxes
   goals           pass
   antenna         open      1,115 nets
   electrical      open      1,982 slew and 120 capacitance misses at ss
   slack           open      setup -11.327 ns, hold -3.61 ns
   clocks          open      port skew of hclk, the lanes and scan_clk, clock slew at tt
   record          open      no runs/signoff.csv yet (written by the second run)
   ==============  ========  ==================================================================

The tool's lines for the open checks::

   fail nets: 1115 nets break an antenna rule: _000113_ on met1 at place18411/A (ratio 495.00, at most 400.00), ...
   fail slew/func/ss_100C_1v60: 1982 pins over; worst place25092/A 17.88 ns (at most 0.75), ...
   fail capacitance/func/ss_100C_1v60: 120 pins over; worst place25104/X 1517 fF (at most 353.4), ...
   fail setup/func/ss_100C_1v60: -11.327 ns (at least 0), haddr[11] to u_ahb_regs.hrdata[0]$_DFF_PN0_/D; 521 of 21247 endpoints miss, by 2505 ns in all
   fail setup/func/tt_025C_1v80: -2.6103 ns (at least 0), haddr[11] to u_ahb_regs.hrdata[0]$_DFF_PN0_/D; 27 of 21247 endpoints miss, by 11.17 ns in all
   fail recovery/func/ss_100C_1v60: -2.7071 ns (at least 0), hresetn to u_ahb_regs.reissue_q$_DFF_PN0_/RESET_B; 23 of 782 endpoints miss, by 54.42 ns in all
   fail hold/func/ss_100C_1v60: -3.4218 ns (at least 0), u_ahb_regs.u_core_reset_sync.stage_q[0]$_DFF_PN1_/Q to u_ahb_regs.capture_q[223]$_DFF_P_/SCD; 18 of 20830 endpoints miss
   fail hold/func/ff_n40C_1v95: -1.244 ns (at least 0), u_ahb_regs.capture_valid_q$_DFFE_PN0P_/Q to u_ahb_regs.capture_q[252]$_DFF_P_/SCD; 13 of 20830 endpoints miss
   fail output_hold/func/ss_100C_1v60: -1.46 ns (at least 0), u_ahb_regs.response_q$_DFF_PN0_/Q to hresp; 35 of 66 endpoints miss
   fail hold/shift/ss_100C_1v60: -3.6051 ns (at least 0), snapshot[253]$_DFF_P_/Q to u_ahb_regs.capture_q[253]$_DFF_P_/D; 483 of 31637 endpoints miss
   fail hold/shift/ff_n40C_1v95: -1.3141 ns (at least 0), snapshot[203]$_DFF_P_/Q to u_ahb_regs.capture_q[203]$_DFF_P_/D; 429 of 31637 endpoints miss
   fail port_skew/func/ss_100C_1v60/hclk: 2.8501 ns (at most 0.6), u_ahb_regs.hrdata[24]$_DFF_PN0_/CLK at 4.908, mean 7.758; 119 of 119 port registers over
   fail port_skew/func/ss_100C_1v60/rx_clk0: 0.72584 ns (at most 0.5), u_lane_rx0.capture_q[96]$_DFF_P_/CLK at 2.858, mean 3.584; 114 of 118 port registers over
   fail port_skew/shift/ss_100C_1v60/scan_clk: 5.5722 ns (at most 1.5), u_ahb_regs.capture_q[232]$_DFF_P_/CLK at 9.495, mean 3.922; 334 of 10400 port registers over
   fail slew/func/tt_025C_1v80: 334.65 ps (at most 150), u_ahb_regs.apply_acknowledge_sync$_DFF_PN0_/CLK; 345 of 10400 pins over

Almost every miss leads back to one cause. The AHB slave is spread over the
south band, the gap between S2 and S3 and the centre band, so its nets and
its clock tree run round the SRAMs, which block met1 to met4. Placement and
the tree were repaired on estimates that draw those nets straight across, and
the repair at global route, which would have seen the detours, was left out
of this run (route_sixth). The hclk registers behind the clock gates arrive
at 7.8 ns on average at ss, so the port registers sit 2.85 ns ahead of the
mean that sets the AHB budgets, and in shift mode the same tree leaves the
capture registers 5.6 ns after the scan clock's mean. The lane port skew is
a different matter: the capture flops of each lane sit 0.6 to 0.7 ns ahead of
their domain's mean, which the FIFO write side pulls later.

The project's own checks on the same database: the scan shift simulation
passes on all 16 chains (1,464 shift cycles), and the lane table
(lane_table_routed.rst) misses on lane 0's insertion (3.168 ns) and hold
(-0.139 ns) at ss and on the clk_core tree (4.211 ns insertion, 1.139 ns
skew). The hand-off views were written from this database, one corner per
session. Not run on it: the four-state reset simulation, which works on the
RTL and runs in CI.
