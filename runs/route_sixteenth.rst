route_sixteenth: the RTL of 0f259bb, stopped in the global route and resumed with ten rip-up rounds
===================================================================================================

The first build of the RTL of commit 0f259bb, in which the ``hclk`` side keeps the applied shadow across
``hresetn`` alone and ``rst_n`` resets only the first stage of its synchronizers of core signals (design
review D20 and D21). Its global-route stage stopped in the router. This record gives the stop, the probes
that traced it, and the build resumed with the change of commit 8a1c8e9.

How it was built
----------------

``make views`` at commit 0f259bb in a clone of the project with ``build`` linked to an empty folder, at the
12 threads that the commit sets, started at 13:17. Commits after 0f259bb up to 8a1c8e9 change no input of
any stage (bench, cases, model and documents).

Synthesis gave 65,985 cells (63,994 without buffers and ties) and 487,319 um2, against 65,462 cells for the
RTL before. The four changed flip-flops do not account for the 523 cells. ABC's mapping of the whole flat
netlist moves with any change, so the placement differs everywhere. 5_hold.odb was written at 13:50, 33
minutes after the start.

A second build of the same commit at 8 threads, in another folder, wrote 4_gplace.odb and 5_hold.odb with
the same sha256 as this build's, so the thread count does not change the result.

The stop
--------

The global route ran 19.5 minutes (8.5 to 11.5 in earlier builds) and left 276 overflow (195 before). The
repair on the global routes then found 750 slew and 82 capacitance violations and inserted 885 buffers (528
and 595 in signoff_fifteenth), and repair_timing began at -2.670 ns with 280 endpoints failing at ss. Its
first incremental route stopped the stage::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (10, 222) usage=65534 limit=3000

GCell (10, 222) lies at x 69 um and y 1,532 um, in the die's north-west corner, where there are only tap
cells. 65534 is -2 in 16 bits, so the count of that edge went below zero in the incremental route. That is
read from the figure, not traced in the router's code.

Probes from the same 5_hold.odb
-------------------------------

A session that ran only the stage's global route found -7.718 ns of setup at ss on its estimate, before any
repair. The worst path runs through an inv_1 that drives 0.732 pF: its net's pins span 257 um and its guide
is 4,954 um long, out to the die's west and north edges. 3,049 signal nets had guides over twice their pins'
half-perimeter and at least 300 um longer (route_ninth's repaired global route had 1,854 by the same rule,
runs/detour_guides.rst).

Three sessions then ran the stage with one more global_route argument each, every global_route of the stage
taking it, side by side:

.. table:: The global-route stage from 5_hold.odb, antenna rounds left out

   ===============================  ==========  ==========  ==========  ==============  ============================
   argument                         route       after the   after       after           end
                                                route       repair      repair_timing
                                                (ss)        design
   ===============================  ==========  ==========  ==========  ==============  ============================
   none (the stage as built)        19.5 min    -7.718      -2.670      stopped         GRT-0228
   ``-congestion_iterations 10``    3 min       -3.286      -2.656      -0.154          -1.454 ns, hold +0.026 ns
   ``-use_cugr``                    0.4 min     -5.500      -3.145      stopped         GRT-0229 (usage 65535)
   ===============================  ==========  ==========  ==========  ==============  ============================

With ten rip-up rounds 2,550 nets were on such detours after the route and 2,432 at the end, and the overflow
was 673 (met1 136, met2 162, met3 302, met4 73). The whole stage took 15 minutes without its antenna rounds.
A fourth session, with ``-critical_nets_percentage 10``, gave the same route as the stage as built (-7.718 ns,
3,049 nets on detours) after 1,425 s, so that argument changed nothing here. It was still in its repair when
the record was written.

The change
----------

Commit 8a1c8e9 gives every global_route of the stage ``-congestion_iterations 10``. The overflow that the
fifty rounds could not remove lay at the SRAM bank edges, and the detailed router has cleared such overflow in
every earlier build. The change trades a larger overflow for a stage that ends. Whether the stop is tied to
the number of rounds or only to this netlist and placement was not settled, so it could return in another
build. The ECO's own incremental routes (flow/maule_trg/eco.tcl, flow/eco_route.tcl) keep the default.

Resumed
-------

``make views`` at 8a1c8e9 in the same folder from 16:22. Every stage up to 5_hold.odb was kept. The stage
stopped again after its repair, because repair_antennas takes the stage's route options and has no
``-congestion_iterations`` (STA-0562). Commit 6a1289f gives the ten rounds to global_route alone, and the
stage ran again from 16:54.

.. table:: The global-route stage, stopped and resumed

   ==============================  ==================  ==============================================
   figure                          fifty rounds        ten rounds
   ==============================  ==================  ==============================================
   route                           19.5 min            3 min
   overflow                        276                 673
   slew and load misses repaired   750 and 82          548 and 23
   buffers from repair_design      885                 496
   setup at ss, repair_timing in   -2.670 ns           -2.656 ns
   setup at ss, repair_timing out  stopped (GRT-0228)  -0.154 ns
   antenna rounds                  not reached         2,496, 442, 137, 76 and 44 violations
   diodes                          not reached         11,064
   estimate at the stage's end     not reached         setup -0.471 ns at ss (TNS -7.613 ns)
   hold at the stage's end         not reached         +0.009 ns at ss, +0.005 ns at ff
   ==============================  ==================  ==============================================

signoff_fifteenth's stage ended at -0.976 ns on the same estimate. The detour-guide stage then gave 827 nets a
shorter guide (515,182 um of guide less), and the detailed route began at about 17:20.

The detailed route went from 72,352 markers after its first iteration to 50,619, 47,486, 19,120, 10,090,
6,403, 5,008, 4,051, 3,490, 2,662 and 1,528 after its eleventh, at 8 to 10 minutes an iteration, and was
still running at 18:54, when this record was written. Its end, the ECO passes and the sign-off of this build
are not known, and the build stops with the session.

Detailed route and the ECO's first pass
---------------------------------------

The build folder was still in place at the next session, with 6_global.odb and detour_guides.txt, so
``make views`` at 743699e went on in the same folder from 19:25. Commits c97de19 and 743699e change only
records and the README, so no stage before the detailed route ran again.

The detailed route was clean after 44 iterations, in 2 h 58 min at 12 threads (to 22:25). Its markers by
iteration::

   72352 50619 47486 19120 10090 6403 5008 4051 3490 2662 1528 1041 762 651 535 476 427 1060 405 313
   224 207 191 191 141 141 112 99 99 22 22 20 20 20 20 3 3 3 3 2 2 2 2 0

The last markers were met1 shorts and spacing; at 427 markers (the sixteenth iteration) 225 were met1 shorts
and 113 met1 spacing. signoff_fifteenth's detailed route was clean after 21 iterations in 57 minutes, on a
global route with 195 overflow against this one's 673. The route holds 4,961,111 um of wire and 652,830 vias.
check_antennas then found 200 nets (274 pins) over a ratio, left to the ECO's antenna rounds. On the global
route's estimate the routed block read -0.415 ns of setup at ss (TNS -7.050 ns) and +0.054 ns of hold.

On the ECO's extracted parasitics of the route (flow/extract.tcl, flow/eco_analysis.tcl, the ECO's first
pass with the ten rip-up rounds of commit 4f916b9):

.. table:: route_sixteenth's detailed route on extracted parasitics, function mode

   ==========  ==========  ===========
   corner      setup WNS   hold WNS
   ==========  ==========  ===========
   ss          +0.043 ns   -0.053 ns
   tt          +3.589 ns   +0.116 ns
   ff          +3.765 ns   +0.085 ns
   ==========  ==========  ===========

Shift-mode hold was +0.232 ns at ss, +0.017 ns at tt and -0.014 ns at ff; the ECO padded the four endpoints
under 0.05 ns (three of lane 3's first synchronizer stages, at -0.014 to -0.000 ns at ff, and
``u_ahb_regs.capture_q[4]`` at +0.047 ns). It found 1,591 pins over the slew or load limit on 206 nets and 27
SRAM read-data nets within 12% of their load limit, resized 171 drivers, buffered 42 SRAM read-data pins
and 20 nets at their far loads or beside their drivers, and put in 7 hold buffers: 83 cells added, 583 nets
touched, 500 of them without wires, 70 of them on detours. Setup at ss after the edits read +0.039 ns on the
same parasitics.

The first pass routes the whole block again (design review D17), so its route of 79,611 nets began at 22:30
and started at 72,213 markers, next to the main route's 72,352. Its antenna rounds would have run in the
same stage, which writes its database only at the end, and a stop in them would have lost the whole route.
The stage was stopped at 22:43, in its second iteration, and commit 0885071 made the route (flow/eco_wires.tcl,
6_eco_wires.odb) and the antenna rounds (flow/eco_route.tcl) stages of their own. The route stage ran again
from 22:46 in the same folder; 6_eco.odb and every stage before it were kept.

Pictures of the detailed route
------------------------------

runs/route_sixteenth_layout.png and runs/route_sixteenth_congestion.png are 6_route.odb drawn by the commands
of ``make pictures`` (scripts/layout_shapes.tcl, scripts/layout_png.py) without fill, taps and diodes; the
congestion picture marks the 522 GCell entries of the global route's congestion report
(reports/6_congestion.rpt). Most of them lie in the channel between row B's second and third banks and
down the centre band below it to row A, along row A's north edge, and at row A's south edge at its fourth and
fifth banks. Whether the detailed route's last markers stood there is not known: the router writes its marker
report only at its end, when it had none.

At landing
----------

The ECO's first-pass route of the whole block (flow/eco_wires.tcl) stood at these markers by iteration at
00:22, close to the main route's count for count::

   72213 50864 47446 18912 10221 6565 4676 3845 3303 2744 1632 1185 992 778 592 545

Its end, its antenna rounds, the ECO's later passes, the views and the sign-off of this build are not known
when this is written; the build stops with the session. A CI rehearsal (``.ci/run`` in a fresh clone of
ef5d445 with an empty HOME) passed 9 of 9.

The ECO's route again
---------------------

The session ended at 00:22 in that route's seventeenth iteration, before it wrote 6_eco_wires.odb. The
build folder was still in place at the next session, so ``make views`` went on in the same folder from 01:43
at commit 5ae4161, which changes only records and the README: the route stage ran again in whole from
6_eco.odb, and every stage before it was kept.

Stopped
-------

The route stood at 592 markers after its fifteenth iteration at 03:35, on the first run's course marker for
marker, when the floorplan's print showed the die of this build at 3,169.86 by 1,591.20 um (5,043,881 um2).
The floorplan had derived it from the current netlist's 487,319 um2 of cells, and it lies over the outline
goal of 5,042,500 um2 that the specification fixed at RTL freeze, so this layout could not pass the
sign-off's goals check (design review D23). The build was stopped at 03:36. Its stages up to 6_route.odb
and the ECO's first-pass edits stay in its folder but are not carried on. The next build, route_seventeenth,
takes the frozen die and the global-route changes of runs/overflow_sixteenth.rst.
