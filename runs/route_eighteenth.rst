route_eighteenth: a short main route ahead of the ECO's whole-block route
==========================================================================

The third build of the RTL of commit 0f259bb, and the first with the main route of commit 0002b9d, which
stops after six iterations. The ECO's first pass extracts those wires, makes its edits and then routes the
whole block again from its guides, so a clean main route was only ever used for extraction. On
route_seventeenth the main route alone was still short of clean after 139 minutes, and with the ECO's own
whole-block route after it the build did not fit in a session.

How it was built
----------------

``make views`` at commit 0002b9d in route_seventeenth's folder (/var/cache/maule_trg/F, ``build`` linked
to F_build), at 12 threads, from route_seventeenth's saved global route and detour guides. The stages up to
6_global.odb are route_seventeenth's, since their inputs did not change.

Main route
----------

The main route started at 07:36 and wrote 6_route.odb at 08:22::

   iteration      0      1      2      3     4     5
   markers    71778  45034  42360  17649  9138  6343
   minutes      6.9    7.4    6.8    9.2   7.1   5.0

The counts equal route_seventeenth's, whose router ran the same inputs. The marker reports that the router
now writes after each iteration were read with ``scripts/marker_map.py``. After the last iteration, 1,997 of
the 6,343 markers lay in one 100 um tile of the centre band (x 1,200 to 1,300 um, y 900 to 1,000 um), and
about 1,400 in an 80 by 40 um patch of it (x 1,220 to 1,300, y 900 to 940), mostly met1 shorts and spacing::

   6_route_drc.rpt: 6343 markers in 50 tiles of 100 um
   by layer and type: met1 Short 3670, met1 Metal Spacing 1447, met2 Short 758, met2 Metal Spacing 353, ...
     x    1200-1300    y    900-1000    1997, 2600 before: met1 Short 1144, met2 Short 320, met1 Metal Spacing 311
     x     800-900     y   1000-1100     444, 468 before: met1 Short 272, met1 Metal Spacing 104, met2 Short 45
     x     700-800     y    900-1000     406, 692 before: met1 Short 238, met1 Metal Spacing 92, met2 Short 57

That tile's count rose from 810 after iteration 2 to 2,600 after iteration 3, while the rest of the block
fell. The patch holds 276 cells on 1,364 um2 of its 3,200 um2, taps included: small gates (nor2_1, nand2_1,
inv_1, o21ai_0) and 27 placement buffers, whose nets (net22748, net23148, net23459) carry the most
markers, and the flip-flops among them are the moment fit's (``u_moment_fit.limits_q``). The area is not full, so the pins and the traffic through the band crowd met1 there. route_seventeenth's
later iterations, which ran on about one core, most likely waited on this patch, but its marker reports were
not written, so that is not shown.

A second route on a routed database
-----------------------------------

A probe (``detailed_route`` for three iterations on this 6_route.odb, every wire kept, at 6 threads) tested
whether a route can go on from a saved database in a later call. It could not: the markers stayed at 6,355,
6,352 and 6,356, where the first call's next iterations had taken route_seventeenth from 6,343 to 5,006
and 3,989. So a route that a session's end stops cannot be resumed from a saved database in this way, and
each route must end within the session that starts it.

ECO, first pass
---------------

The extraction and the ECO's analysis and edits took from 08:22 to 08:28. On the extracted routes setup
was -0.087 ns at ss (TNS -0.210 ns), against -0.749 ns on the global route's estimate at the end of the main
route::

   eco_before slow setup_wns -0.087 setup_tns -0.210 hold_wns -0.032
   eco: 2190 pins over 0.750 ns of slew or over the capacitance limit, on 252 nets
   eco: 212 drivers resized, 0 ports and 44 SRAM read-data pins buffered
   eco: 27 nets buffered at their far loads or beside their drivers
   eco: 88 cells added, 221 resized or moved, 0 removed
   eco: 702 nets touched, 614 of them lose their wires

repair_timing left 4 setup endpoints (RSZ-0062), for the second pass on the new routes, and 6 hold buffers
went in. The whole-block route of 79,622 nets began at 08:29.

The ECO's whole-block route
---------------------------

The route of all 79,622 nets took 41 iterations and 12,960 s (3 h 36 min), and ended at 5 markers (met1
shorts and spacing, one met2 short). Its markers by iteration, with the router's minutes summed::

   iteration      0      3      6      9     10    13    17    21   25   29   31   35   38   40
   markers    72080  18527   5464   2918   1498   683  1917   185  117   81   66   53   26    5
   minutes        7     30     50     74     81    99   114   130  143  150  169  183  208  212

From iteration 10 on, the met1 patch of the main route held the most markers (581 of 1,498), and after
iteration 29 (81 markers) 16 lay in one 20 um tile of it. Iterations 30, 36 and 37 took 15, 11 and 10
minutes, about one core being busy in each.

The route's retry (``eco_marker_retries 1``) then took the wires off the 6 nets named in the 5 markers and
routed them again in a new call, among the kept wires. That call started at 216 markers, stood at 101 from
its third to its ninth iteration, all in the patch and 80 of them on one net (``_049330_``), and ended at 7
after 41 iterations and 2,904 s::

   6_eco_route_drc.rpt-6.rpt: 101 markers in 7 tiles of 20 um
   by layer and type: met1 Short 50, met3 Short 23, met1 Metal Spacing 15, met2 Short 8, ...
     x    1220-1240    y    920-940       44: met1 Short 36, met1 Metal Spacing 8

   retry iteration    0    2    3-9   10   12   16   19-40
   markers          216  105   101    91   42   20      7

6_eco_wires.odb was written at 12:53 with those 7 markers. Since commit 3f3bdd7 the ECO's antenna stage
starts by clearing the markers area by area: every net whose guide comes within 10 um of a marker loses
its wires and those nets are routed again, and then within 25 and 50 um while markers remain. On this route's main-route database the 6,343 markers
merged into 44 areas at 10 um in 0.2 s, and 16,799 nets had a guide in them.

The antenna stage began at 12:53 on 6_eco_wires.odb. Its 7 markers made one area at 10 um, and 292 nets
lost their wires there. Their route among the kept wires started at 3,778 markers and stood at 2,243 and
then 2,045 after the next two iterations at 13:05, when the session's end was near, and landing stopped
the stage. The next session ran ``make views`` in the folder at commit f8fb003 from 13:46, which started
the antenna stage again from the saved 6_eco_wires.odb. The same 292 nets lost their wires, and their
route ended clean after 40 iterations in 8,183 s (2 h 16 min)::

   3778 2243 2045 1879 1829 1799 1751 1731 1731 1636 1634 1402 1043 753 619 408 397 1206 372 244
   168 144 136 136 72 72 66 66 21 21 21 21 12 12 4 4 3 3 3 0

The first antenna round then found 191 nets over a ratio and placed 246 diodes, and its route began at
11,996 markers, as the diodes' first round did on route_eleventh (runs/eco_incremental.rst). From 16:10
the stage ran at a lower priority than route_nineteenth's ECO route in the next folder.

Trial: global placement in routability mode
-------------------------------------------

To spread the patch, a second folder built the flow of 0002b9d with ``-routability_driven`` added to
``global_placement`` in flow/global_place.tcl, from route_seventeenth's synthesis, floorplan and grid, at
the lowest priority beside the ECO. The placer inflated cells by 24% and stopped short of its congestion
target (GPL-0089, final weighted congestion 1.14). Legalized wirelength rose from 3.93 to 4.61 m. Slack
after the clock tree was alike (+0.043 ns at ss against +0.016 ns). The first global route left 122
overflow against 276, on 6.92 m of routes against 6.27 m::

   met1  5 (44)   met2  12 (62)   met3  78 (139)   met4  27 (31)     in brackets route_eighteenth's

Setup on those routes was -1.769 ns at ss with 383 endpoints failing (-3.011 ns in route_seventeenth), and the global-route stage then
stopped at the first step of repair_timing with GRT-0229 (vertical edge usage 65,535 at GCell (336, 137)),
the global router's fault that D15 also met. The trial therefore has no detailed route, and whether this
placement clears the met1 patch is not known. The change is not in the flow.
