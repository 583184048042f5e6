First global route
==================

flow/route.tcl ran on the database of cts_first (after the shift-mode hold
repair), with signals on met1 to met4 and the layer adjustments of 0.45, 0.35,
0.15 and 0.15. The global router did not converge: after 26 of its 50 extra
iterations, at about 50 s each, the run was stopped. A second global route
with three congestion iterations and ``-allow_congestion`` gave the picture::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            488664        187883           38.45%             6 /  1 / 6766
   met2            510901        173702           34.00%             1 /  5 / 5025
   met3            485724        175147           36.06%             6 /  1 / 5744
   met4            316889         63991           20.19%             1 /  5 / 1642
   Total          1802178        600723           33.33%            14 / 12 / 19177

A third of the resources are used, so the overflow is local. Sorted by band:

.. table:: Global-route overflow by band

   =============  ========  ===============================
   band           overflow  of it over an SRAM (no capacity)
   =============  ========  ===============================
   south          6,778     160
   row A          7,858     7,456
   centre         3,020     40
   row B          1,242     1,232
   =============  ========  ===============================

Most of it is demand that the router pushed over row A's SRAMs, where met1 to
met4 have no tracks, and the rest sits in the south band between x = 800 and
2,000 um. The nets there include the AHB slave's status capture registers
(u_ahb_regs.capture_q, 2,063 mentions), the pre-filters and the lane FIFO
words. Nothing keeps a unit in its band: global placement spreads the fit
into the south band and pulls the hclk capture registers out of the east
strip, so many more nets cross row A than the plan's 304 pair bits.

Fixes, not yet tried: placement regions for each band (lanes, alignment and
pre-filters south, fit and sums in the centre, the AHB slave in the east
strip), which also keep the hclk tree local, and a rerun of this global route
before any detailed routing.

The first script repaired timing after the global route without an
incremental route around it. flow/route.tcl now wraps that repair in
``global_route -start_incremental`` and ``-end_incremental`` and repairs
antennas after it. Detailed routing, filler, GDS and the ECO script have not
run.
