ECO stage on route_ninth: the whole block routed again
======================================================

``make signoff`` ran the ECO stage (flow/extract.tcl, flow/eco_analysis.tcl,
flow/maule_trg/eco.tcl, flow/eco_route.tcl) on the detailed routes of
route_ninth (runs/route_ninth.rst), at 8 threads. Since commit 7b448c3,
flow/eco_route.tcl removes the wires of every net and routes the whole block
again on its guides, because the detailed routing of only the changed nets
had not converged (runs/eco_stage.rst).

Repair
------

The first run stopped on an output port among the shift-mode hold
endpoints (hrdata[26], +0.047 ns, under the 0.05 ns margin; commit e94a0e7
prints and leaves such a port). The second ran to its end in 7 minutes::

   eco_before slow setup_wns -3.584 setup_tns -11.950 hold_wns -0.229
   eco: 137 shift-mode endpoints padded with sky130_fd_sc_hd__dlygate4sd1_1
   eco: 39 leaf buffers split
   eco: 3 port register groups moved up their clock trees
   [INFO RSZ-0034] Found 1315 slew violations.
   [INFO RSZ-0036] Found 83 capacitance violations.
   [INFO RSZ-0037] Found 579 long wires.
   [INFO RSZ-0039] Resized 1059 instances.
   [INFO RSZ-0038] Inserted 755 buffers in 991 nets.
   [INFO RSZ-0032] Inserted 20 hold buffers.
   eco: 76696 unchanged cells locked in legalisation
   eco: 4595 nets touched, 3641 wires removed for routing again
   eco slow setup_wns -15.370 setup_tns -654.644 hold_wns 0.170

The closing line is on the parasitics of the incremental global route,
which detours round full GCells; it is no prediction of routed slack.
The shift-mode endpoints are many more than on route_eighth's antenna build
(62), because of the clk_core arm that this build routed round SRAM row A
(runs/route_ninth.rst): one delay cell each does not cover misses of up to
0.89 ns at ss.

Detailed routing of the whole block
-----------------------------------

All 74,572 signal and clock nets lost their wires; every net had guides.
The router's markers by iteration (each 1.5 to 8 minutes, with a second
build's detailed routing beside it on the machine from the ninth on)::

   66983, 40814, 37545, 16819, 7116, 4576, 3806, 3546, 3299, 2976,
   2779, 2586, 2522, 2463, 2379

The route of the same block before the ECO, on nearly the same guides, fell
from 51,280 to 0 in 12 iterations (runs/route_ninth.rst). After the ECO the
markers, nearly all shorts on met1 to met4, fell by about 3% an iteration
from the tenth on. The run was stopped after the fifteenth (with 2,318 in the
sixteenth), as not converging in the time left. So the ECO adds more wire
than the crowded GCells hold, and a full route does not absorb it; the
repair needs fewer or better placed changes, or room at the crowded edges,
before its route can end clean.

flow/eco_route.tcl now bounds the detailed routing after the ECO at 20
iterations and runs the antenna rounds only on a route without markers, so
that ``make signoff`` always runs to its end and the markers go to the
sign-off's routing and DRC checks as misses.

Guides kept where the box covers an SRAM
----------------------------------------

The sign-off of this route (runs/signoff_eco.rst) showed most of its
markers to be ECO wires over SRAMs, which the box guides allowed. Since the
commit after it, flow/eco_route.tcl keeps the global router's guides for a
net whose box would cover an SRAM. On the same ECO database (``make eco``, started at 21:47, routing ended
at 22:34)::

   eco_route: guides of 282 nets replaced by their boxes, 89 kept since their box covers an SRAM

and the markers by iteration, against the run above::

   kept guides  57674, 31543, 28042, 9352, 2667, 1243, 882, 647, 553, 475,
                356, 303, 237, 222, 220, 206, 203, 311, 263, 255, 202
   run above    66983, 40814, 37545, 16819, 7116, 4576, 3806, 3546, 3299,
                2976, 2779, 2586, 2522, 2463, 2379

   eco_route: 202 markers after detailed routing
   eco_route: antenna repair left out, since the route has 202 markers

The last iteration's markers were 185 shorts (met1 64, met2 36, met3 70,
met4 15) and 17 spacing misses on met3 and met4. The route falls as the
main route did for eight iterations (51,280, 27,020, 25,865, 7,854, 1,988,
763, 282, 141) but then stalls at about 200 instead of reaching 0, so the
ECO still adds more than the crowded GCells hold. No sign-off has run on
this route, and its slack was not read.
