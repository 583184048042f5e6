Seventh route: repair at global route
=====================================

This run took the clocked database of route_sixth through flow/global_route.tcl
of commit 3f25e3d with repair on (``ROUTE_ALLOW_CONGESTION=1``,
``ROUTE_ANTENNA_ITERATIONS=0``), to judge the repair at global route that
route_sixth left out. The global route repeated route_sixth's exactly (209
overflow, 8.6 minutes).

Slew and load repair, which commit 3f25e3d puts first, now worked on the
routed lengths. It mended the 590 slew and 66 capacitance misses that the
global routes showed and took the worst slack from -11.677 to -6.925 ns::

   [INFO RSZ-0034] Found 590 slew violations.
   [INFO RSZ-0036] Found 66 capacitance violations.
   [INFO RSZ-0038] Inserted 682 buffers in 633 nets.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -6.925 |     -735.2 |     -638.3 |    515 | u_ahb_regs.hrdata\[11\]$_DFF_PN0_/D

Timing repair then spent about 40 minutes on its first pass over the 515
failing endpoints, which all start at the AHB inputs or end in the slave, and
stopped inside the incremental router::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (424, 47) usage=65535 limit=3000

GCell (424, 47) lies at about x = 2,926 um and y = 324 um, in the east strip
beside the east end of row A. A usage of 65,535 is the largest count that the
router keeps, so the count wrapped rather than growing through real demand.
No database was written.

.. table:: Slack at ss on global-route parasitics

   =======================================  ==========  ==========  ===========
   step                                     setup WNS   setup TNS   endpoints
   =======================================  ==========  ==========  ===========
   after global route (route_sixth)         -11.677     -1952.7     704
   after slew and load repair               -6.925      -735.2      515
   after timing repair                      none
   =======================================  ==========  ==========  ===========

So repair at global route can take the slew misses, but not the AHB paths,
which stay several nanoseconds short whatever is sized, because the slave's
cells lie round the SRAMs. The next placement must keep the slave and its
clock tree in the east strip and the centre band, on one side of the rows.
The router's stop has not been reproduced or reduced to a small case.
