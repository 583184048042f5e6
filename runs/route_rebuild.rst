Rebuild of route_eighth from an empty build folder
==================================================

The flow's stages of commit acdf07c ran from an empty build folder on a new
machine, by ``make route`` at 8 threads, from synthesis to the detailed routes
with two rounds of antenna repair. The files that feed those stages are the
same as those of route_eighth; the ECO stage's new files, present in the
working tree, feed none of them. It took from 09:34 to 12:39 by the logs'
times, global route included (10:05 to 10:46), with a second build running
beside it for part of that time.

Every figure that the stages report equals route_eighth's (runs/route_eighth.rst)::

   Total          1811819        717271           39.59%             3 /  4 / 253
   [INFO GRT-0303] Global routing runtime = 00:08:34
   6_global slow setup_wns -2.759 setup_tns -12.891 hold_wns -0.178
   6_global fast setup_wns 3.675 setup_tns 0.000 hold_wns -0.097
   [INFO GRT-0012] Found 2217 antenna violations.
   [INFO GRT-0012] Found 419 antenna violations.
   [INFO DRT-0199]   Number of violations = 0.
   6_route slow setup_wns -0.433 setup_tns -1.089 hold_wns 0.079
   6_route fast setup_wns 3.584 setup_tns 0.000 hold_wns -0.062

So the committed files rebuild route_eighth's database through detailed
routing. ``make signoff`` was started on this build afterwards (the ECO stage,
runs/eco_stage.rst); it had not reached the final stage or the sign-off
command when the session had to land, so the whole chain from a clean
checkout to the sign-off's verdict has still not run to its end.

Repair margins at global route (a trial, not taken)
---------------------------------------------------

A second build from the same clocked database ran global routing with
``repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 600`` in place
of plain ``repair_design``, to mend before detailed routing the slew misses
that signoff_antenna found (median 0.06 ns over the 0.75 ns limit) and the
long single-sink nets that kept their antenna violations. Repair found 1,824
slew misses, 121 capacitance misses and 1,097 wires over 600 um, resized
1,654 cells and inserted 1,930 buffers on 1,405 nets. Timing repair then
started on 394 setup endpoints and the incremental global router stopped the
stage::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (253, 185) usage=65534 limit=3000
   Error: global_route.tcl, 45 GRT-0228

A third try with the margins but without the wire-length limit was stopped in
its first global route to free the machine for the ECO stage; it decided
nothing. The flow keeps plain ``repair_design`` at global route, and the ECO
stage carries the margins and the wire-length limit.
