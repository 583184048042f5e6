Timing ECO on the routed database
=================================

This run tried ``eco/timing.tcl`` on the final database of route_sixth,
through flow/maule_trg/eco.tcl and flow/maule_trg/eco_route.tcl as committed
after 3f25e3d (``ROUTE_ANTENNA_ITERATIONS=0``). Repair read the SPEF files
that the first sign-off run (signoff_routed) extracted. It was an
experiment, and its database is not the one that the sign-off record
describes.

Repair on extracted parasitics started from -13.342 ns at ss, worse than
sign-off's -11.327 ns because the flow times the test controls free. It
ended at -8.156 ns with 287 endpoints missing::

   eco_timing_before slow setup_wns -13.342 setup_tns -2705.986 hold_wns -3.422
   [INFO RSZ-0034] Found 696 slew violations.
   [INFO RSZ-0038] Inserted 53 buffers in 732 nets.
       final |       0 |    2201 |        2 |     61 |   602 |    +0.4% |   -8.156 |     -506.5 |    -1099.9 |    287 | u_ahb_regs.hrdata\[14\]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 225 hold buffers.
   eco: 8281 nets touched, 7940 wires removed for routing again

The first attempt ran detailed routing in the same session as the
incremental global route and stopped at once::

   [ERROR DRT-0352] Input route guides are congested.

Detailed routing now runs in a session of its own from the written database,
as in the main flow, and it ended without a marker. The sign-off checks of
timing on the result, run on their own:

.. table:: Before and after the ECO (sign-off, ss unless noted)

   ==============================  ==================  ==================
   item                            before              after
   ==============================  ==================  ==================
   setup WNS                       -11.327             -13.872
   setup TNS, endpoints            -2505, 521          -502.7, 201
   hold WNS, function              -3.422              -0.261 (tt)
   hold WNS, shift                 -3.605              -3.536
   recovery and output hold        -2.707, -1.460      met
   slew misses                     1,982               1,219
   antenna nets                    1,115               1,055
   ==============================  ==================  ==================

The ECO cut the total miss by four fifths and mended hold in function, but
the worst path from ``haddr`` to the read-data register got 2.5 ns worse once
its rerouted nets were extracted. Repair sized and buffered a path whose
cells lie hundreds of microns apart round the SRAMs, and the router then
took longer detours through the crowded gaps. The shift-mode hold misses,
which the ECO does not repair, stayed. A timing ECO cannot mend a
placement that spreads the slave, so it was not adopted into the flow's
main line. The scripts stay for the last violations of a later run.
