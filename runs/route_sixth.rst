Sixth route: the first routed database and GDS
==============================================

This run took the netlist of route_fourth (64,019 cells, 481,955 um2) through
placement with the read-edge keep-outs alone (commit c31ac05), the clock tree
and shift-mode hold repair of commit 0eddf2e, and global and detailed routing
with flow/global_route.tcl of commit 3f25e3d on 8 threads. It is the first
run that reached a routed database, a GDS and a whole sign-off run
(signoff_routed). It decided commits 0eddf2e and 3f25e3d.

Clock tree and hold repair
--------------------------

After the tree the slave's clock gates hung two buffer levels below the
hclk mux, so the 400 registers behind them came 1.2 ns after the AHB port
registers. Their mean arrival sets the AHB port budgets, and the input paths
lost that much. Commit 0eddf2e feeds the eight gates from one clkbuf_16 at
their centroid::

   clock: 8 hclk gates fed from one buffer, 3 tree buffers above them removed

Shift-mode hold repair then put a 1.1 ns dlygate4sd3_1 on the ``haddr[8]``
port net, in front of every AHB read path in function. The repair now pads
each endpoint that misses hold in shift on its own pin first::

   shift hold: 410 endpoints padded
   [INFO RSZ-0032] Inserted 335 hold buffers.

.. table:: Slack at ss and ff before routing (stage reports)

   =================================  ==========  ==========  ==========  ==========
   stage                              setup WNS   setup TNS   hold WNS    hold WNS
                                      (ss)        (ss)        (ss)        (ff)
   =================================  ==========  ==========  ==========  ==========
   4_place, ideal clocks              -0.470      -9.438      -0.143      -0.038
   5_cts                              0.036       0.000       0.105       0.100
   6_global_start, old hold repair    -1.259      -30.624     0.105       0.100
   6_global_start, endpoint padding   -0.017      -0.017      0.105       0.100
   =================================  ==========  ==========  ==========  ==========

Global route
------------

The keep-outs alone did not help. The overflow stayed at the top edge of S2
and in the centre band just above it (x = 1,300 to 1,720 um)::

   met3            487926        199206           40.83%             2 /  0 / 178
   Total          1809668        690256           38.14%             4 /  2 / 209

With global-route parasitics the slack fell to -11.677 ns, and repair at
global route did not finish one pass in 17 minutes::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -11.677 |     -812.0 |    -1952.7 |    704 | u_ahb_regs.u_shadow_gate.u_cell/GATE

The worst path ends at the shadow clock gate's enable, driven by a nor2_1
through 0.378 pF at a 10.6 ns slew. The placer had spread the slave over the
south band, the gap between S2 and S3 and the centre band, so its nets run
round SRAMs that block met1 to met4. The placement estimate draws them
straight over the SRAMs, and legalization's repair never saw them. With
global routes, 1,858 pins broke the slew limit. The same detours gave the
capture clock's root net 1.55 pF, and the hclk tree below the mux ended at
4.4 ns where the core mean is 3.2 ns.

Commit 3f25e3d runs repair_design ahead of repair_timing at global route and
lets the incremental router accept the overflowing route, since
``global_route -start_incremental`` stopped there with GRT-0232. That repair
has not yet been run to its end.

Antenna repair and detailed routing
-----------------------------------

A first copy of the run went on to antenna repair. Its first round found
1,940 violations and inserted 5,882 diodes, the second round had not ended
after an hour, and it was stopped. A second copy skipped antenna repair
(``ROUTE_ANTENNA_ITERATIONS=0``, ``ROUTE_REPAIR=0``,
``ROUTE_ALLOW_CONGESTION=1``). Detailed routing cleared the 209 overflows and
ended without a marker in 29 minutes::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:18:11, elapsed time = 00:28:44, memory = 5555.78 (MB), peak = 5769.45 (MB)
   [INFO ANT-0002] Found 1115 net violations.

Total wire length is 4.78 m (met1 1.62, met2 1.42, met3 1.36 and met4 0.38).
Filler placement and flow/gds.py then wrote the GDS (290,828 fillers).

.. table:: Results

   ========================  ======================  ===============================
   item                      this run                before (route_fourth)
   ========================  ======================  ===============================
   setup WNS (ss), tree      0.036                   -0.010
   global-route overflow     209                     202
   detailed-route markers    0                       not run
   antenna nets              1,115 (no repair)       not run
   routed database and GDS   yes                     no
   ========================  ======================  ===============================

Not checked here: setup repair on routed lengths, which the ECO of
eco_timing tried, and antenna repair on a route without overflow. The
figures of the routed design are in signoff_routed and in the lane table
(lane_table_routed.rst).
