route_seventeenth: the RTL of 0f259bb on the frozen die, with one more met3 track
=================================================================================

The second build of the RTL of commit 0f259bb, with the floorplan and global-route changes of commit 12dcb26:
the die is the outline frozen at RTL freeze (design review D23), met3's global-route reserve is 0.10, and
the SRAM top edges sit 0.6 um above the GCell grid (D24, runs/overflow_sixteenth.rst).

How it was built
----------------

``make views`` at commit 12dcb26 in a clone of the project with ``build`` linked to an empty folder, at the
12 threads that the commit sets, started at 03:37. Synthesis gave the same netlist as route_sixteenth's
(1_synth.v equal by sha256). The floorplan printed::

   floorplan: cells 487319 um2, SRAMs 1907125 um2, core 3157.90 x 1580.32 um (4.990 mm2), die 3168.94 x 1591.20 um, utilization 0.480
   bands: south 280.8, row A at y 286.20, centre 396.0, row B at y 1079.70, north 108.6 um; west channel 73.6, east strip 245.4 um

Against route_sixteenth the west channel is 0.9 um narrower and each SRAM row 0.2 um lower. The floorplan
and scan target check passed on its 4_gplace.odb (die 3,168.94 by 1,591.20 um, starting utilization 0.480)
and failed on the same database with the die one site wider.

Global route
------------

5_hold.odb was written at 04:12. The stage's first global route took 1 min 38 s and left 276 overflow (met1
44, met2 62, met3 139, met4 31), against 673 in route_sixteenth from the same netlist. On its estimate
setup was +0.017 ns at ss before the route and -3.011 ns on the routes. The repair on the global routes
then found 414 slew and 22 capacitance violations and inserted 375 buffers (548, 23 and 496 in
route_sixteenth), and repair_timing ended at -1.070 ns with 10 endpoints failing (-0.154 ns and 2 in
route_sixteenth), the worst ``u_moment_fit.a_q[26]`` at the end of a chain of some forty nand2_1 stages.
Five antenna rounds (2,530, 537, 173, 67 and 26 violations) put 12,720 diodes, and the stage ended at
-1.435 ns of setup at ss (TNS -14.469 ns) and +0.053 ns of hold on the estimate, against -0.471 ns in
route_sixteenth. The estimate read 0.46 ns worse than the extracted routes in route_sixteenth, and the ECO
repairs setup on the extracted routes. The detour-guide stage gave 497 nets a shorter guide (331,431 um
of guide less), and the detailed route began at 04:45.

Detailed route
--------------

The detailed route's markers by iteration, against route_sixteenth's::

   route_seventeenth  71778 45034 42360 17649 9138 6343 5006 3989 3075 2635 1426 1037
   route_sixteenth    72352 50619 47486 19120 10090 6403 5008 4051 3490 2662 1528 1041

The lower overflow took 10 to 12% off the first iterations' markers and little after the fifth. The
iterations took longer: the first twelve ran 139 minutes by the router's own times, against 72 in
route_sixteenth, and the tenth to the twelfth about 20 minutes each against 5 to 9. A CI rehearsal at the
lowest priority shared the machine from 05:20 to 06:06, but the last three iterations ran alone, and in
them the router kept about one core busy (load average 1.05 at 07:00), so the time went into a few slow
regions after the others had finished. Which regions those are is not known, since the router writes its
marker report only at its end.

The route was in its thirteenth iteration at 07:00, when this was written, and the session's end stops it.
The detailed router saves nothing before its end, so route_seventeenth has no routed database, and the next
run of ``make views`` in its folder starts the route again from 6_global.odb and detour_guides.txt.
