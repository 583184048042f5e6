Whole sign-off on route_eighth
==============================

``signoff run signoff/maule_trg.toml -j 8 --record`` ran on the database, GDS
and netlist of route_eighth's build without antenna repair (commit 5d0c14a,
``ROUTE_DRT_ANTENNA_ITERATIONS=0``), in both modes at ss, tt and ff. It took
29 minutes, most of it in DRC (1,661 s), and wrote runs/signoff.csv::

   SIGNOFF OPEN maule_trg (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Checks on the routed design, against the last run (signoff_routed)

   ==============  ========  ===========================================  ==================================
   check           result    route_eighth                                 route_sixth
   ==============  ========  ===========================================  ==================================
   size            pass      65,462 cells                                 64,019 cells
   bench           pass      20 of 20 items                               12 of 12 runs
   logic checks    pass      structure, equiv, gatesim, crossings, rtl    the same
   routing         pass      5.03 m of signal wire, no marker             4.78 m
   drc, lvs        pass      SRAM cells black boxes                       the same
   power           pass      151.8 mW                                     147.1 mW
   ir              pass      0.36% (6.4 mV)                               0.36% (6.5 mV)
   antenna         open      1,394 nets, no antenna repair in this build  1,115 nets
   electrical      open      706 slew and 31 capacitance misses at ss     1,982 and 120
   slack           open      setup -3.606 ns on 8 endpoints, hold         setup -11.327 ns on 521, hold
                             -0.266 ns in function, -0.927 ns in shift    -3.42 ns and -3.61 ns
   clocks          open      clk_core port skew 0.970 ns at ss, clock     hclk 2.85, lanes 0.60 to 0.73,
                             slew 285.9 ps at tt                          scan_clk 5.57, slew 334.7 ps
   ==============  ========  ===========================================  ==================================

Recovery and AHB output hold, which failed on route_sixth, pass. The port
skew of hclk, of each lane and of scan_clk in shift passes.

The tool's lines for the open checks (the shift mode's slew and capacitance
lines repeat the function mode's and are left out)::

   fail nets: 1394 nets break an antenna rule: _000115_ on met2 at u_moment_fit.a_magnitude_q[24]$_DFF_P_/D (ratio 447.63, at most 400.00), _000148_ on met3 at place19602/A (ratio 4524.58, at most 3172.40), _000532_ on m...
   fail slew/func/ss_100C_1v60: 706 pins over; worst u_moment_fit.history_q[8][18]$_DFF_P_/D 5.748 ns (at most 0.75), _057652_/A 5.748 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 31 pins over; worst u_moment_fit.limits_q[0][90]$_DFFE_PP_/Q 523.1 fF (at most 341.5), u_ring_buffer.g_bank[2].u_sram.u_macro/dout1[3] 69.16 fF (at most 27.56)
   fail slew/func/tt_025C_1v80: 53 pins over; worst u_moment_fit.history_q[8][18]$_DFF_P_/D 3.928 ns (at most 0.75), _057652_/A 3.927 ns (at most 0.75)
   fail capacitance/func/tt_025C_1v80: 20 pins over; worst u_ring_buffer.g_bank[2].u_sram.u_macro/dout1[3] 64.76 fF (at most 27.56), u_ring_buffer.g_bank[1].u_sram.u_macro/dout1[3] 62.4 fF (at most 27.56)
   fail slew/func/ff_n40C_1v95: 35 pins over; worst u_moment_fit.history_q[8][18]$_DFF_P_/D 2.733 ns (at most 0.75), _057652_/A 2.733 ns (at most 0.75)
   fail capacitance/func/ff_n40C_1v95: 13 pins over; worst u_ring_buffer.g_bank[2].u_sram.u_macro/dout1[3] 57.55 fF (at most 27.56), u_ring_buffer.g_bank[1].u_sram.u_macro/dout1[3] 54.96 fF (at most 27.56)
   fail setup/func/ss_100C_1v60: -3.606 ns (at least 0), u_moment_fit.pair_sum_q[8][0]$_DFF_P_/Q to u_moment_fit.over_q[8]$_DFF_P_/D; 8 of 21247 endpoints miss, by 12.13 ns in all
   fail hold/func/ss_100C_1v60: -0.26615 ns (at least 0), g_pixel[4].u_prefilter.sample_in[11]$_DFF_P_/Q to g_pixel[4].u_prefilter.sample1_q[3]$_DFF_P_/D; 1 of 20830 endpoints miss, by 0.2662 ns in all
   fail hold/func/tt_025C_1v80: -0.18337 ns (at least 0), g_pixel[4].u_prefilter.sample_in[11]$_DFF_P_/Q to g_pixel[4].u_prefilter.sample1_q[3]$_DFF_P_/D; 1 of 20830 endpoints miss, by 0.1834 ns in all
   fail hold/func/ff_n40C_1v95: -0.12365 ns (at least 0), g_pixel[4].u_prefilter.sample_in[11]$_DFF_P_/Q to g_pixel[4].u_prefilter.sample1_q[3]$_DFF_P_/D; 2 of 20830 endpoints miss, by 0.1279 ns in all
   fail hold/shift/ss_100C_1v60: -0.92701 ns (at least 0), ring_words3[91]$_DFF_P_/Q to g_pixel[16].u_prefilter.sample_in[9]$_DFF_P_/D; 80 of 31637 endpoints miss, by 50.53 ns in all
   fail hold/shift/tt_025C_1v80: -0.64771 ns (at least 0), ring_words3[91]$_DFF_P_/Q to g_pixel[16].u_prefilter.sample_in[9]$_DFF_P_/D; 91 of 31637 endpoints miss, by 38.45 ns in all
   fail hold/shift/ff_n40C_1v95: -0.41762 ns (at least 0), ring_words3[91]$_DFF_P_/Q to g_pixel[16].u_prefilter.sample_in[9]$_DFF_P_/D; 106 of 31637 endpoints miss, by 25.52 ns in all
   fail port_skew/func/ss_100C_1v60/clk_core: 0.97028 ns (at most 0.5), g_pixel[8].u_prefilter.sample_in[2]$_DFF_P_/CLK at 4.63, mean 3.659; 5 of 35 port registers over
   fail slew/func/tt_025C_1v80: 285.89 ps (at most 150), u_ring_buffer.g_bank[5].u_sram.write_data[2]$_DFF_P_/CLK; 247 of 10400 pins over
   fail port_skew/func/tt_025C_1v80/clk_core: 0.53103 ns (at most 0.5), g_pixel[8].u_prefilter.sample_in[2]$_DFF_P_/CLK at 2.585, mean 2.054; 3 of 35 port registers over

Causes, as far as the reports were read:

* The worst setup path and the worst slew are one net in u_moment_fit. The
  repair at global route put a buf_12 on ``pair_sum_q[8][0]``, and the
  incremental route then made its net 1.01 pF long (runs/route_eighth.rst).
  The other seven setup misses are in the same fit.
* The capacitance misses include the SRAMs' ``dout1`` pins of banks 1 and 2,
  at 69 fF against the Liberty's 27.6 fF.
* Shift hold misses on 80 endpoints, the worst from ``ring_words3`` into the
  prefilters' sample registers.
* clk_core: the five port registers over the limit are prefilter sample
  registers, clocked at 4.63 ns against a mean of 3.66 ns at ss. The lane
  table (lane_table_eighth.rst) gives clk_core 4.944 ns insertion and
  1.840 ns skew at ss; the long arms of its trunk drive 0.38 to 0.55 pF.
* Clock slew at tt: 247 pins over, the worst on an SRAM write-data register
  of bank 5.

The project's own checks on the same database: the scan shift simulation
passes on all 16 chains (1,464 shift cycles); the lane table meets every
lane item at ss and ff (lane 0 insertion 2.710 ns, hold +0.273 ns at ss) and
misses on clk_core. Not run on it: the four-state reset simulation, which
works on the RTL and runs in CI, and ``make views``.
