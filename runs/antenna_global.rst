antenna_global: antenna repair on the global routes of route_eleventh
=====================================================================

Antenna repair on the global routes had been left out of the flow because
its first round, rerouting the changed nets, had not ended after an hour
(flow/global_route.tcl). That round ran without ``-allow_congestion``, which
the global route itself is given, so the incremental route kept trying to
remove the overflow. This trial passed the same option to
``repair_antennas``.

It started from route_eleventh's 5_hold.odb (commit 51c91a7) at 4 threads,
with route_eleventh's build beside it on the machine, and ran
flow/global_route.tcl with ``ROUTE_ANTENNA_ITERATIONS=5`` and
``repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion``, then
flow/detour_guides.tcl and flow/route.tcl with
``ROUTE_DRT_ANTENNA_ITERATIONS=0``::

   [INFO GRT-0012] Found 171 antenna violations.
   [INFO GRT-0015] Inserted 1064 diodes.
   [INFO GRT-0012] Found 84 antenna violations.
   [INFO GRT-0015] Inserted 610 diodes.
   [INFO GRT-0012] Found 42 antenna violations.
   [INFO GRT-0015] Inserted 268 diodes.
   6_global slow setup_wns -1.400 setup_tns -13.891 hold_wns 0.313
   [INFO ANT-0002] Found 193 net violations.
   6_route slow setup_wns -0.731 setup_tns -5.569 hold_wns 0.320

.. table:: Against route_eleventh

   ============================  =====================  =====================
   figure                        route_eleventh         antenna_global
   ============================  =====================  =====================
   global route with repair      about 60 min, 8 thr.   35 min, 4 threads
   diodes before detailed route  none                   1,942
   first detailed route          clean in 15 iter.      clean in 22 iter.,
                                                        96 min at 4 threads
   antenna after that route      2,061 violations       193 nets
                                 (repair_antennas)      (check_antennas)
   6_global setup at ss          -0.726 ns              -1.400 ns
   ============================  =====================  =====================

The repair on the global routes now ends, and it leaves about a tenth of the
antenna violations for the detailed routes, so the two antenna rounds that
each route the whole block again (about an hour each on route_tenth) could
give way to the ECO's antenna rounds. The diodes cost 0.67 ns of setup at
the global route, although the estimate after detailed routing (-0.731 ns)
is close to route_eleventh's before its antenna rounds. The two counts of
the table come from different commands and are not strictly comparable. No
extraction or sign-off was run on this database, and the change is not in
the flow.
