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
