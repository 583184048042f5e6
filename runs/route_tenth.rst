Tenth route: detour guides, leaves of 20 flops and two antenna rounds
=====================================================================

``make signoff`` ran the flow of commit 068d7f5 at 8 threads, in a build
folder that held route_ninth's build: synthesis to placement are unchanged
since then, and their stamps matched, so the build started at the clock
trees (23:17). The global route is that of a side run of the same flow
(runs/detour_guides.rst, last section), copied in with its stamp renewed;
every later stage ran in the build.

Clock trees: clk_core leaves of 20 flops instead of 26, so 333 leaf and 45
branch buffers below 13 halves::

   clock: clk_core tree of 13 half, 45 branch and 333 leaf buffers
   5_cts slow setup_wns 0.180 setup_tns 0.000 hold_wns 0.101
   5_cts fast setup_wns 3.769 setup_tns 0.000 hold_wns 0.098
   shift hold: 140 endpoints padded

Global route and repair, then the detour guides (flow/detour_guides.tcl)::

   Total          1811809        717614           39.61%             3 /  4 / 291
   [INFO GRT-0303] Global routing runtime = 00:11:30
   6_global slow setup_wns -0.373 setup_tns -3.414 hold_wns 0.279
   6_global fast setup_wns 3.689 setup_tns 0.000 hold_wns 0.068
   detour guides: 1064 clock nets and 1846 long signal nets kept, 75661 signal nets removed
   detour guides: 605 nets get a shorter guide, 354685 um of guide less

The overflow rose from 253 to 291 with the new tree; the detailed router
cleared it. The global route's setup of -0.373 ns at ss compares with
-2.759 ns on route_ninth, whose worst path ran through the 1.01 pF detour.

Detailed routing ended clean in 15 iterations (00:15 to 01:05), then two
rounds of antenna repair, each followed by a detailed route of the whole
block::

   first route:   59439 36128 33654 11752 4920 2444 1276 906 658 541 277 65 19 19 0
   [INFO GRT-0012] Found 2134 antenna violations.
   [INFO GRT-0015] Inserted 7971 diodes.
   first round:   69906 30539 25286 12078 6547 4727 3466 2561 2034 1479 605 329 280 208 203 176 134 134 82 2 1 1 0
   [INFO GRT-0012] Found 429 antenna violations.
   [INFO GRT-0015] Inserted 2058 diodes.
   second round:  26813 10183 8149 4391 2975 2117 1447 1074 983 849 510 251 191 98 79 79 0
   [INFO ANT-0002] Found 66 net violations.
   6_route slow setup_wns -0.196 setup_tns -0.296 hold_wns 0.151
   6_route fast setup_wns 3.635 setup_tns 0.000 hold_wns -0.028

The first round's route took 23 iterations and about 80 minutes, the second
17 iterations and 54 minutes, against about 40 minutes a round on
route_eighth (2,217 violations there). The route stage ran from 00:15 to
03:22. After two rounds check_antennas still finds 66 nets (route_eighth: 70
by the sign-off). The layout picture in the README comes from this run's
routed database.

The flow's report on the global-route parasitics gives -0.196 ns of setup at
ss, against -2.766 ns on route_ninth; the sign-off on this database is
signoff_tenth (runs/signoff_tenth.rst).

Pictures
--------

``make pictures`` draws the routed database without fill, taps and diodes.
The clock tree (``route_tenth_clock.png``) shows the clk_core trunk in red,
its branches in orange, every other clock net in blue and the clock buffers
in black. The long blue net along the south edge and up the east side is
the scan clock branch to the lane muxes.

.. image:: route_tenth_clock.png

The congestion map (``route_tenth_congestion.png``) marks in red the GCells
that the global router's congestion report lists as overflowing: along the
read edges of SRAM row A facing the centre band, at the south edge of the
east SRAM of that row, and at the clk_core pin on the east edge.

.. image:: route_tenth_congestion.png
