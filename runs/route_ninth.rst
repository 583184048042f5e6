Ninth route: main route without antenna rounds, and the clk_core arm round SRAM row A
=====================================================================================

``make route`` ran the flow of commit 7b448c3 from an empty build folder on a
new machine, at 8 threads, from 16:52 to 18:37 by the logs' times (global
placement 16:53 to 17:09, clock trees to 17:20, global route and repair to
18:04, detailed routing to 18:37). Commit 7b448c3 leaves the main route's
antenna rounds out by default, since the ECO stage now routes the whole
block again and repairs antennas there (flow/eco_route.tcl). The stages up to
the first detailed route are those of route_eighth, and every figure equals
that of route_eighth's build without antenna repair (runs/route_eighth.rst)::

   Total          1811819        717271           39.59%             3 /  4 / 253
   [INFO GRT-0303] Global routing runtime = 00:08:30
   6_global slow setup_wns -2.759 setup_tns -12.891 hold_wns -0.178
   6_global fast setup_wns 3.675 setup_tns 0.000 hold_wns -0.097
   [INFO DRT-0199]   Number of violations = 51280.
   [INFO DRT-0199]   Number of violations = 0.
   6_route slow setup_wns -2.766 setup_tns -13.055 hold_wns -0.178
   6_route fast setup_wns 3.675 setup_tns 0.000 hold_wns -0.097

Detailed routing took 33 minutes and 12 iterations. Without the two antenna
rounds, ``make route`` took 1 hour 45 minutes, against 3 hours 5 minutes with
them (runs/route_rebuild.rst).

The clk_core tree on the detailed routes
-----------------------------------------

The ECO stage's extraction of these routes (flow/extract.tcl, ss) was read
by scripts/clock_core_probe.tcl, which groups the clk_core registers by the
trunk tap above them, and the routed wires by scripts/clock_core_wires.py.
At ss, late arrivals in ns::

   probe: clock_core_centre1 depth 5                 800 sinks  min 4.686 mean 4.827 max 4.896
   probe: clock_core_centre2 depth 5                 835 sinks  min 4.143 mean 4.287 max 4.486
   probe: clock_core_centre0 depth 5                 801 sinks  min 3.661 mean 3.807 max 4.060
   probe: clock_core_centre7 depth 5                 780 sinks  min 3.303 mean 3.428 max 3.540
   probe: clock_core_feed1 depth 6                    61 sinks  min 3.119 mean 3.144 max 3.173
   tap: clock_core_centre1       at  2513.4   777.9  A 1.366 X 2.418
   tap: clock_core_half1         at  2359.3   225.8  A 2.642 X 3.587

One tap group, the 800 registers of half 1 in the south band, came about
1.0 ns after the rest. Its arm, from the trunk in the centre band to the
half buffer below SRAM row A, is 711 um from pin to pin, and the router took
it round the row::

   wire: clock_core_centre1           pins   2 hpwl   711.2 routed  2982.4 ratio 4.19
   wire: centre     10 nets hpwl      8370 routed     13059

Its slow input slew then made the half buffer itself take 0.95 ns (0.5 on
placement parasitics). Every other tree net was routed within 2.7 times its
half-perimeter, which is usual for 27 pins. So the late group is one
detour, not the tree's levels. It explains the shift-mode hold misses that
the ECO stage's analysis found on these routes, the worst on the prefilter
input registers of pixels 15 to 18 under half 1 (eco/shift.tcl)::

   eco_analysis: shift slow hold -0.891 ns
   eco_analysis: shift typical hold -0.619 ns
   eco_analysis: shift fast hold -0.396 ns

and the ss hold of -0.927 ns that signoff_eighth read on the same routes.
The build of route_eighth with antenna rounds routed the whole block again
after each round, and there the same tree gave 4.344 ns at most
(runs/lane_table_eighth_antenna.rst): the detour depends on the router's
luck, and the tree does not guard against it.
A trial that led the south and north arms through the SRAM gaps
(runs/cts_gaps.rst) showed that the detours come from the global router's
guides and move to other long tree nets when the tree changes.
