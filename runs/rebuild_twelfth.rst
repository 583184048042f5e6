rebuild_twelfth: the route again from an empty folder, and two ECO trials on it
=================================================================================

The machine had been replaced, so nothing of route_eleventh's build was
left. ``make route`` at commit b2dc983 ran from an empty build folder at 8
threads (setup.tcl pins the thread count), from synthesis to 6_route.odb.
The ECO trials below ran on that database with ``make
build/maule_trg/6_eco_route.odb`` at 8 threads, two at a time.

The route repeats route_eleventh
--------------------------------

Every figure that route_eleventh's record gives came out the same:

.. table:: rebuild_twelfth against route_eleventh

   ==========================================  ===================  ===================
   figure                                      route_eleventh       rebuild_twelfth
   ==========================================  ===================  ===================
   5_cts setup at ss                           +0.224 ns            +0.224 ns
   clk_core tree                               16 taps, 53 branch,  16 taps, 53 branch,
                                               399 leaf buffers     399 leaf buffers
   global-route overflow                       233                  233
   first detailed route, first iteration       59,439 markers       59,439 markers
   antenna rounds, first iteration             67,952 and 24,275    67,952 and 24,275
   6_route setup at ss, ff                     -0.328, +3.736 ns    -0.328, +3.736 ns
   antenna nets after the rounds               56                   56
   ==========================================  ===================  ===================

The global route with its repair took 28 minutes, the first detailed route
under 50, and the two antenna rounds, which route the whole block again,
about 90 and 40. From 5_hold.odb to 6_route.odb took 3.5 hours, of which the
antenna rounds were more than a third.

ECO: the layer reserve of the incremental global route
------------------------------------------------------

The ECO's sessions (flow/maule_trg/eco.tcl, flow/eco_route.tcl) set the
routing layers but not the share of each layer that the main global route
reserves for pin access (flow/global_route_setup.tcl: 0.45 on met1, 0.35 on
met2, 0.15 on met3 and met4). Most of the markers that stayed on
route_eleventh were met1 shorts with the pins of neighbouring cells, so we
read the missing reserve as a likely cause: the guides of the ECO nets
would take met1 as if all its tracks were free. Both sessions sourced
flow/global_route_setup.tcl for this trial.

The first pass then repeated eco_incremental_5 exactly. The edits were the
same (501 nets touched, 28 of them on detours of their guides), the route
stopped on DRT-1231 at ``mismatch_mask[135]`` RESET_B as before, and after
the restart the markers by iteration were::

   8032 3833 3515 2907 2754

as in eco_incremental_5. The variant with a 10% slew margin started at
15,797 markers after its restart, also as before. The reserve changes
nothing that the detailed router sees, so it is not the cause, and the
change was not kept. Both runs were stopped there.

Slew margin in the repair after global routing
----------------------------------------------

The ECO has to take 1,171 slew misses at ss because the repair after global
routing works to the limit on an estimate whose resistance is a quarter of
the extracted one (runs/place_sixth.rst), and the antenna diodes add load
later. A trial ran flow/global_route.tcl on this rebuild's 5_hold.odb with
``repair_design -slew_margin 30`` in place of plain ``repair_design``. The
global route itself took 9 minutes, as without the margin. The repair then
printed only its first line (78,611 nets to check) and showed no progress
for 36 minutes, on one thread, when it was stopped. Plain repair on the same
database finished its slew, capacitance and timing repair within the 28
minutes of the whole stage. This adds to route_rebuild's finding with
``-slew_margin 20 -cap_margin 10`` (runs/route_rebuild.rst): a margin on
repair_design at this stage does not end in useful time here.

What is open
------------

* The cause of the ECO route's standing markers on route_eleventh is still
  not known. It is not the layer reserve of the incremental global route.
* The margin in the repair after global routing stays out of the flow.
* No ECO, finish or sign-off ran on this rebuild.
