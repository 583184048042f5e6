route_compressed: antenna repair on the global routes, no antenna rounds after the main route, then the ECO
===========================================================================================================

A whole ``make signoff`` with the ECO does not fit in one working session. In signoff_fourteenth's clean
build (runs/signoff_fourteenth.rst) the first detailed route was clean 55 minutes after it started, and the
two antenna rounds that follow it, each of which routes the whole block again, took 2 h more.
The ECO's first pass then routes the whole block once more (eco_incremental_6), and its own antenna rounds
put a diode or a buffer beside each failing gate and keep every other wire. So the main route's antenna
rounds do work that the ECO repeats. This trial measures the shorter order: antenna repair on the global
routes, one detailed route without antenna rounds, and the ECO's passes after it.

How it was built
----------------

A clone of commit 1fb5a2c in a build folder of its own, with two changes that are not committed:

* ``set threads 6`` in flow/maule_trg/setup.tcl, so that it could run beside signoff_fourteenth's build at 8
  threads. Its stages are therefore not byte-comparable with that build's after the clock tree.
* ``repair_antennas -iterations 5 -ratio_margin 30`` in flow/global_route.tcl given the route's own
  ``-allow_congestion``, as in runs/antenna_global.rst. With ``ROUTE_ANTENNA_ITERATIONS=5`` and
  ``ROUTE_DRT_ANTENNA_ITERATIONS=0`` in the environment.

It started from signoff_fourteenth's 5_hold.odb (the stages up to it copied) and ran flow/global_route.tcl,
flow/detour_guides.tcl and flow/route.tcl, then the ECO's stages for pass 1 and pass 2 in the order of the
Makefile's ``eco_pass`` (extraction at each corner, the shift-mode analysis, flow/maule_trg/eco.tcl,
flow/eco_route.tcl), by a shell loop and not by make.

Global route and the main detailed route
----------------------------------------

The global route and its repair gave the same figures as signoff_fourteenth's (overflow 195, 528 slew
violations, 595 buffers). The five antenna rounds on the global routes then found::

   2474 -> 7230 diodes, 890 jumpers
    503 -> 2407 diodes,  38 jumpers
    145 ->  902 diodes,  11 jumpers
     70 ->  505 diodes,   4 jumpers
     31 ->  209 diodes

11,253 diodes in all. The estimate of setup at ss after them was -0.976 ns (-0.438 ns in
signoff_fourteenth's global route, which has no diodes yet). The stage took 35 minutes at 6 threads.

The detailed route was clean after 21 iterations in 60 minutes at 6 threads (63,271 markers at the first
iteration, then 40,187, 38,606, 14,449 and so on down to 7, 7, 0). check_antennas then found 184 nets over a
ratio. The estimate on the routed wires was -0.489 ns of setup at ss and +0.096 ns of hold at ff.

From 5_hold.odb to a clean route took 1 h 41 min at 6 threads beside another build, against 3 h 35 min for
signoff_fourteenth's stages at 8 threads, of which its antenna rounds took 2 h.

ECO, first pass
---------------

Extraction of the three corners took 1 minute, the shift-mode analysis 1 and the ECO session 2. The session
found 1,571 pins over the slew or load limit on 213 nets, resized 162 drivers, buffered 30 SRAM read-data
pins and 21 nets at their far loads or beside their drivers, and padded 5 shift-mode endpoints: 69 cells
added, 163 resized or moved, 524 nets touched, 19 of them on detours of their guides. With every wire
removed, the whole block routed clean after 22 iterations in 4,556 s (63,544 markers at the first, then
40,204, 38,014, 13,704 and so on to 6, 6, 0). The first antenna round found 175 nets and put 225 diodes.
The route of the diodes' stubs, every other wire kept, was clean in 1,546 s.

The second antenna round did not run. check_antennas found 37 nets after the first round, and the next
``estimate_parasitics -placement`` in flow/eco_route.tcl stopped the session with EST-0104 (inconsistent
parasitics state). On route_eleventh the same code had run its second round (eco_incremental_6), so this
OpenROAD build, or the state that a detailed route leaves, makes the second round fail; the cause is not yet
found, and the committed flow has the same code (doc/design_review.rst, D18). 6_eco_route.odb holds the
first round's clean route, and the second ECO pass did not run.

Sign-off subset on the first pass
---------------------------------

flow/finish.tcl (FINAL_SOURCE=6_eco_route.odb) and flow/gds.py, then ``signoff run signoff/maule_trg.toml
--only routing,antenna,electrical,slack,clocks,placement,crossings``. routing (no violation, open or short),
placement, crossings and clocks (25 of 25) passed.

.. table:: route_compressed after the ECO's first pass against signoff_fourteenth (ECO=0)

   ==========================  ==================================  ==================================
   item                        signoff_fourteenth                  route_compressed, ECO pass 1
   ==========================  ==================================  ==================================
   routing                     0 violations, no open or short      0 violations, no open or short
   antenna                     49 nets                             37 nets (one ECO antenna round)
   slew at ss                  928 pins (1.324 ns)                 163 pins (3.691 ns)
   slew at tt / ff             1 pin / met                         3 pins / 3 pins
   SRAM read load, ss          18 pins (33.85 fF)                  1 pin (29.62 fF)
   setup, worst                +0.173 ns at ss                     +0.401 ns
   hold, worst                 +0.006 ns at ss (function)          +0.032 ns
   shift-mode hold             -0.004 ns at ff                     met (the slack check's only miss
                                                                   is the pending row, which now
                                                                   covers nothing)
   ==========================  ==================================  ==================================

The worst slew pin is place23485/A, driven by _075476_ through 129.9 fF (50.36 fF allowed at ss), a net
that the first pass did not repair and that holds antenna diodes of the global-route rounds. The three pins
over at tt and ff are the same net.

What this decides, and what failed or went unchecked
----------------------------------------------------

* The order is about two hours shorter to a clean route than the main flow's, and the ECO's first pass
  with its whole-block route took 76 minutes at 6 threads beside another build. A clean ``make signoff``
  in this order is estimated at about five and a half hours at 8 threads, against more than eight for the
  committed flow with the ECO. It is not the committed flow: the change to flow/global_route.tcl and the
  defaults ``ROUTE_ANTENNA_ITERATIONS=5``, ``ROUTE_DRT_ANTENNA_ITERATIONS=0`` and ``ECO=2`` are the next
  build's, with D18 fixed first.
* The second antenna round and the second ECO pass did not run (D18), so 37 antenna nets, 163 slew pins
  and one SRAM pin are left here, which those are meant to repair.
* DRC, LVS, the equivalence and other logic checks, the views, the four-state and scan shift simulations,
  the lane table and the sustained run did not run on this trial. Its thread count (6) differs from the
  committed flow's (8).

Continued: the rest of the first pass and the second pass
---------------------------------------------------------

After D18 was traced (runs/signoff_fifteenth.rst), the trial went on in its own build folder at 6 threads.
The test session of that record stands in for the first pass's second and third antenna rounds: on the
first round's database it put 24 buffers and 32 diodes, then 4 diodes, each route clean, and left 0
antenna nets. It is not the stage's own run (it skipped the ECO nets' route and took the pins with a diode
from the database). Its database then took the place of 6_eco_route.odb, and the second pass ran in the
order of the Makefile's ``eco_pass`` with flow/eco_route.tcl of commit daa622e:

* On the extracted routes before the pass: setup +0.404 ns at ss, hold +0.032 ns at ss and +0.080 ns at
  ff; no shift-mode endpoint needed a pad.
* The ECO session: 179 pins over the slew or load limit on 40 nets, 24 drivers resized, 6 SRAM read-data
  pins and 10 nets buffered, 17 cells added, 108 nets touched, 12 of them on detours of their guides. No
  setup or hold repair was needed.
* The route of the touched nets, every other wire kept: 0 markers in 901 s. Antenna rounds: 6 nets and 6
  diodes (route 430 s), then 2 nets and 2 buffers (457 s), then 0 nets.

flow/finish.tcl (FINAL_SOURCE=6_eco2_route.odb), flow/gds.py and ``signoff run signoff/maule_trg.toml
--only routing,antenna,electrical,slack,clocks,placement,crossings``, with the pending list of commit
325f436:

.. table:: route_compressed after the ECO's second pass

   ==========================  ==================================================================
   item                        figure
   ==========================  ==================================================================
   routing, placement,         passed (6, 4, 10 and 25 items)
   crossings, clocks
   antenna                     0 nets; the check failed only because its pending row covered
                               nothing
   slack                       every item met (setup +0.238 ns, hold +0.032 ns); failed only
                               because its pending row covered nothing
   slew at ss                  32 pins, worst _075476_/B 1.337 ns
   slew at tt                  8 pins, worst 0.777 ns
   SRAM read load              1 pin at ss and tt, bank 6 dout1[21], 29.15 fF at ss
   ==========================  ==================================================================

The worst slew pins hang on two nets of placement buffers, net24178 (place24178 to five gates, 1.335 ns)
and net23489 (place23489, 1.269 ns). The second pass touched both (its session lists them among its touched nets on
detours), and their new global routes run 1,138 um and 1,242 um of guide for boxes of 142 um and 105 um. So
the misses that are left come from the ECO's incremental global route sending its touched nets on detours,
which the pass reports and does not correct. The SRAM pin and the rest were not traced one by one.

DRC, LVS, the logic checks, the views and the project's checks did not run on this trial.
