Fourth global route: 110 um gaps at density 0.40
================================================

This run took commit 24dfc5f (the AHB read-data register of b8fa780, SRAM
gaps of 110 um, placement density 0.40) from synthesis through
``make global`` on 8 threads, and then flow/global_route.tcl twice more on
the same tree. It decided the changes of commits c7b11d8 and 85fca2f.

Synthesis gave 64,019 cells and 481,955 um2, so the outline stayed at 3155.14 by
1577.60 um. The west channel is now 70.8 um::

   bands: south 281.0, row A at y 286.40, centre 396.0, row B at y 1079.90, north 105.6 um; west channel 70.8, east strip 245.4 um

.. table:: Slack at ss and ff through the tree (stage reports)

   =================================  ==========  ==========  ==========  ==========
   stage                              setup WNS   setup TNS   hold WNS    hold WNS
                                      (ss)        (ss)        (ss)        (ff)
   =================================  ==========  ==========  ==========  ==========
   4_place, ideal clocks              -0.470      -9.437      -0.143      -0.038
   5_cts                              -0.010      -0.010      0.105       0.100
   6_global_start (after shift hold)  -1.207      -27.825     0.105       0.100
   =================================  ==========  ==========  ==========  ==========

Placement met the 5% rule. The worst path there is in the fit (to
``u_moment_fit.finalist_value_q``), and the read-data register is no longer
among the misses. After the shift-mode hold repair, though, every functional
miss ran from ``haddr[8]`` to the read-data register (``hrdata[21]`` at
-1.207 ns), and after global routing the repair step read -5.300 ns on
698 endpoints, led by the same register::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -5.300 |     -653.4 |     -852.1 |    698 | u_ahb_regs.hrdata\[5\]$_DFF_PN0_/D

The slave had been spread towards the snapshot registers that it samples,
so the address decode and read mux lay far from the AHB pins. The repair had
not finished one iteration after 15 minutes and the run was stopped.

Global routing with the router's 50 iterations came much closer than before:

.. table:: Global-route overflow, 50 congestion iterations

   ==========================  =========  ========  ====================================
   reserve on met1 to met4     overflow   of it     where
                                          on met3
   ==========================  =========  ========  ====================================
   0.45, 0.35, 0.15, 0.15      202        167       GCells along the top edge of S2
   0.45, 0.25, 0.15, 0.10      324        280       the same GCells
   ==========================  =========  ========  ====================================

Every entry of the congestion report lies in the row of GCells that holds
the top edge of S2 (y = 683.1 to 690.0 um, x = 1,290 to 1,670 um) or just above
it. They carry S2's read-data nets (``u_ring_buffer.g_bank[2].u_sram.macro_read``)
and the fit's nets, where the read pins of the middle SRAM leave into the
densest part of the centre band. Less reserve on the vertical layers made it
worse, so commit 85fca2f restores 0.35 and 0.15 and keeps cells 25 um from
every SRAM's read edge instead of 10 um. The same commit moves the slave's
registers and the cones that feed them (2,200 cells) into the east strip
before legalization.

A trial of ``global_route -grid_origin {0 800}``, which puts a GCell edge on
the top edge of row A, left the overflow along S2 as it was (70 against 66 in
three iterations) and was not kept. Detailed routing was not started.

A later pass from the same tree (commit 2cbb83d with ``ROUTE_REPAIR=0`` and
``ROUTE_ALLOW_CONGESTION=1``) ended its global route at the same 202 and went
on to antenna repair. The first round found 1,869 violations and inserted
5,870 diodes, and after 80 minutes in all the stage had not finished, so it
was stopped before detailed routing. Each round reroutes incrementally, and
the remaining overflow probably made those reroutes slow, but that was not
measured.
