route_nineteenth: routability placement for the centre band's crossing
========================================================================

The fourth build of the RTL of commit 0f259bb. route_eighteenth's routes kept ending in one met1 patch of
the centre band (design review D26), and neither its own route nor the ECO's area route cleared it in a
session. This record gives the cause found for that patch and the build of commit 649dcc6, which places
the block in routability mode and repairs on the global routes without the incremental global route.

Cause of the patch
------------------

Three probes ran on route_eighteenth's saved databases in its folder (/var/cache/maule_trg/F) while its
ECO antenna stage ran; none is in the flow.

**Spreading the cells does not help.** 260 cells around the 7 markers of 6_eco_wires.odb (within 25 um,
taps and tie cells left out) were padded and legalized with every other cell locked, the global route was
updated for them, and their nets were routed again among the kept wires, at 4 threads. The markers after
the first three iterations, against the ECO's area route of the same start (292 nets within 10 um of the
markers lose their wires, no cell moves)::

   area route (flow/eco_route.tcl)                          3778  2243  2045
   1 site each side, 119 cells moved (at most 5.4 um)       3456  2592  2353
   2 sites each side, 164 cells moved (at most 9.1 um)      4429  3564  3269
   1 site, and the 348 nets with a guide in the area        7357  4402  3889

So the patch's pins are not what fills met1 there.

**The band's east-west routes crowd one column.** The overflow report of route_eighteenth's first global
route, drawn over the placement of its 6_global.odb, lies in a line at x 1,250 um through the whole centre band (54 of the
report's 174 entries are in x 1,200 to 1,300 um inside the band), not in the patch alone
(runs/route_eighteenth_congestion.png, made with ``scripts/layout_png.py``). Counting in 6_global.odb the nets whose
met1 or met3 guides cross a north-south line inside the band (y 708 to 1,054 um)::

   x (um)            800   1000   1150   1200   1250   1300   1350   1500   1750   2000   2400
   met1              478    491    455    453    585    509    482    412    452    433    398
   met3              374    390    401    368    453    430    385    280    378    328    272

The band is 346 um high. With the global router's layer adjustments (met1 0.45, met3 0.10) it offers
about 560 met1 and 458 met3 tracks across such a line, and at x 1,250 um both are full. The delay
summation's west half ends there and the moment fit's cells begin, and the patch of D26 is where that
crossing meets the moment fit's comparators.

Trial: routability placement with a whole global route after the repair
-------------------------------------------------------------------------

route_eighteenth's routability trial (runs/route_eighteenth.rst) stopped at the first step of
repair_timing with GRT-0229, in the incremental global route. The same placement (the trial's folder,
/var/cache/maule_trg/G, its stages up to 5_hold.odb kept) was taken through the global-route stage with the
repair on the routes' parasitics and no incremental route, and one more whole global route after the
repair and legalization. The stage ended without GRT-0229 in about 17 minutes::

                                   route_eighteenth    trial
   first global route overflow     276                 122 (met1 5, met2 12, met3 78, met4 27)
   repaired global route overflow  not reported        122 (met1 6, met2 17, met3 57, met4 42)
   repair_timing at ss             -3.011 to -1.070    -1.769 to -0.015 (one endpoint left)
   antenna diodes on global routes 12,720              15,456
   6_global, setup at ss           -1.435 / -14.469    -0.664 / -7.217
   6_global, hold at ss / ff       0.053 / 0.067       0.205 / 0.063

The repaired route's congestion report has 19 entries and no line at x 1,250 um
(runs/route_nineteenth_congestion.png), and the crossing counts
became::

   x (um)            800   1000   1150   1200   1250   1300   1350   1500   1750   2000   2400
   met1              375    420    436    419    454    502    455    475    413    422    370
   met3              287    321    376    359    397    418    384    374    310    343    313

The most loaded line (x 1,300 um) carries 920 routes against 1,038 before.

How it was built
----------------

Commit 649dcc6 puts both changes in the flow. ``make views`` at 649dcc6 in the trial's folder
(/var/cache/maule_trg/G, ``build`` linked to G_build), at 12 threads. The stages up to 5_hold.odb are the
trial's, whose inputs are the same. The global-route stage ran again, since its script's comments
changed, and gave the same figures. The main route started at 15:09.
