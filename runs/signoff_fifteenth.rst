signoff_fifteenth: the compressed route order from an empty build folder
========================================================================

The first whole build of the flow in the order of route_compressed (runs/route_compressed.rst): antenna
repair on the global routes, one detailed route without antenna rounds, and the block finished from the
ECO's second pass (``ECO ?= 2``). It stopped in the ECO's second antenna round with EST-0104, as
route_compressed had. This record gives what it built, how the stop was traced to its cause, how the build
was started again from its saved stages, and its sign-off: SIGNOFF OPEN with only the electrical check
pending.

How it was built
----------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 92e5508 in the project checkout, with ``build`` linked to an
empty folder, at 8 threads, started at 14:37. Commit 0a10a49 changed flow/eco_route.tcl at about 14:58,
before the ECO's route stage began (the estimate of parasitics moved before the antenna rounds). That file is
an input of the ECO's route stages only. Commits 9a521ba (CI) and cd60943 (README) change no input of any
stage. For the first hour a test session and a CI rehearsal shared the machine.

Global route and the main detailed route
----------------------------------------

Synthesis to 5_hold.odb took 35 minutes (14:37 to 15:12), the global route with its repair and five antenna
rounds 44 minutes (to 15:56), and the detailed route 57 minutes (to 16:58, clean after 21 iterations).
Every figure equals route_compressed's, which ran at 6 threads: overflow 195, 528 slew violations and 595
buffers in the repair on the global routes, antenna rounds of 2,474, 503, 145, 70 and 31 violations with
11,253 diodes, a detailed route of 63,271 markers at the first iteration down to 0, 184 nets over an
antenna ratio after it, and an estimate of -0.489 ns setup at ss and +0.096 ns hold at ff (its row in runs/README.rst). 6_route.odb and
6_eco.odb are byte for byte the same as route_compressed's (sha256), so at this design the thread count did
not change the result.

The overflow lies in 80 GCells, 30 of them with no free track on their layer. Two groups hold most of it:
x 2,200 to 2,600 um and y 200 to 400 um, at the south edge of row A's banks 3 and 4 and in the gap between
them (31 GCells), and x 2,800 to 3,100 um and y 600 to 1,000 um, in the east strip between bank 4 and the
die edge and between the rows (28). The detailed router cleared it here as in every earlier route. It is not
removed at its cause, and the item stays open.

ECO, first pass
---------------

Extraction, the shift-mode analysis and the ECO session repeated route_compressed's figures: on the
extracted routes, setup +0.255 ns and function-mode hold -0.012 ns at ss before the ECO; 1,571 pins over
the slew or load limit on 213 nets, 162 drivers resized, 30 SRAM read-data pins and 21 nets buffered, 5
shift-mode endpoints padded, 19 touched nets on detours of their guides. The whole block, every wire
removed, routed clean in 3,931 s, and the first antenna round (175 nets, 225 diodes) in 1,307 s. The
second round found 37 nets and stopped the session with EST-0104 (inconsistent parasitics state) at 18:41.
make deleted 6_eco_route.odb as the target of a failed recipe, so the first round's route was lost.

The cause (design review D18)
-----------------------------

With the estimate moved before the rounds (0a10a49), the stop came at a later command in the same round, so
the estimate had not been its cause. A session of its own read route_compressed's database after its first
antenna round (the same figures as this build's), ran the second round with a print before each step, and
stopped at the first ``insert_buffer``, which came right after the round had made a diode through the
database (dbInst_create and connect) for place25249/A. Three short sessions on the same database ran one
``insert_buffer`` with the placement estimate alone, with the estimate and the incremental global route, and
with the incremental global route alone; none stopped. The round repairs its pins in the order of the
antenna report, and the stop is tied to a buffer that follows a diode made in the same round. That every
such pair stops a round is inferred from this one case and was not tested, nor whether route_eleventh's
second round, which ran, had such a pair.

Commit daa622e decides every pin's repair first, inserts the buffers and then makes the diodes, and
estimates again in each round as before 0a10a49. A test session ran the committed rounds with this order
on route_compressed's first-round database at 6 threads. It differed from the stage in three ways: it
skipped the ECO nets' route, it began the names of new cells after the first round's, and it took as pins
with a diode those of the 37 whose net held a first-round diode (24 pins), where the stage knows them from
its own first round. Its rounds:

* 37 nets: 24 buffers, then 32 diodes, no error; the route of the changes clean in 970 s.
* 2 nets: 4 diodes, after a detailed route and an incremental global route in the same session, with the
  estimate made again; the route clean in 946 s.
* check: 0 nets over an antenna ratio.

Its two rounds take the place of the stage's second and third rounds of the first pass (three rounds in
all, eco_antenna_rounds). The change has not been through a whole build.

Started again
-------------

``make signoff SIGNOFF_FLAGS=--record`` at daa622e in the same build folder at 19:02. Only the ECO's route
stage and the stages after it run again: every earlier stage's inputs are the same at daa622e, so make
kept their databases. The whole-block route of the ECO's nets was again clean (4,145 s), the first antenna
round again found 175 nets and put 225 diodes (route clean in 1,489 s), and the second round, where the
first build had stopped, found 37 nets and put 24 buffers and 32 diodes without the error, as the test
session had. The session ended during that round's route.

Finished
--------

The stage writes 6_eco_route.odb after each clean round, so the interrupted stage had left the first
round's database under the target's name, newer than its hash. That file was moved out of the build folder
by hand, so that make would run the stage again in whole, and ``make signoff SIGNOFF_FLAGS=--record`` went
on at commit f8c805e at 21:13 in the same folder. Commits daa622e to f8c805e change no input of any stage
(records, README and signoff/pending only), so the layout is that of the flow of daa622e, and every stage
up to 6_eco.odb is that of 92e5508 with the same inputs. The build ran at its pinned 8 threads; the trials
of runs/eco_detours.rst (6 threads) and, from 23:42, a second build shared the machine.

ECO, first pass, its route stage in whole: the whole block clean in 4,797 s (the machine was shared); antenna
round 1, 175 nets and 225 diodes, clean in 1,529 s; round 2, 37 nets, 24 buffers and 32 diodes, clean in
912 s; round 3, 6 nets and 8 diodes, clean in 742 s; then 0 nets over an antenna ratio.

ECO, second pass: on the extracted routes before it, setup +0.391 ns at ss and hold +0.032 ns at ss, +0.080
ns at ff. 165 pins over the slew or load limit on 38 nets; 23 drivers resized, 6 SRAM read-data pins and 9
nets buffered, 16 cells added, 102 nets touched, 12 of them on detours. The route of its 102 nets among the
kept wires was clean in 571 s; antenna rounds of 5 nets (5 diodes, 397 s) and 2 nets (2 buffers, 316 s)
left 0 antenna nets. Then flow/finish.tcl, flow/gds.py, the views (nine sessions, one corner and mode
each), the sign-off and the project's checks, which ended at 00:57.

Sign-off
--------

The sign-off in the make run ended in SIGNOFF FAIL: 28 checks passed, electrical was open under its pending
row, and the rebuilt check failed because views/ still held route_thirteenth's LEF and Liberty. Those were
replaced by this run's (commit 6b85018) together with the pending row's figures, and ``signoff run
signoff/maule_trg.toml --record --out build/signoff/maule_trg`` ran again on the same build folder at that
commit, which also holds the flow changes of f1fd9e7; the sign-off reads only the build's outputs and the
committed views.

That run ended in SIGNOFF OPEN at 01:38, with every figure equal to the first run's except the RTL
simulation's run time; runs/signoff.csv is its record.

.. table:: signoff_fifteenth, sign-off at commit 6b85018

   ===========================  ==================================================================
   check                        result
   ===========================  ==================================================================
   verdict                      SIGNOFF OPEN: 29 passed, electrical open under its pending row
   every check but electrical   passed: lock, rebuilt, design, size, structure, bench (20 items),
                                equiv, coverage (99.1% of lines, 99.0% of branches), mutants (30
                                of 30, 20 of 20), gatesim, rtl, crossings, placement, macros,
                                grid, parasitics, corners, slack, clocks, sdc, constrained,
                                exceptions, routing, antenna, drc, lvs, power, ir, goals
   slack                        48 of 48 items; setup +0.218 ns at ss, +3.584 at tt, +3.765 at
                                ff; hold in function mode +0.032 ns at ss, +0.165 at tt, +0.079
                                at ff; in shift mode +0.263, +0.111 and +0.050
   antenna                      0 nets
   routing, DRC, LVS            0 router violations, 0 opens and shorts; 236 KLayout rules with
                                no marker; 420,081 instances and 79,470 nets compared
   clocks                       every item met; clock pin slew 121.7 ps at tt, scan_clk port
                                skew 1.142 ns at ss
   IR drop, power               0.36% (6.46 mV) on vccd1; 153.9 mW on the workload at tt
   electrical (pending)         22 slew pins at ss in each mode, worst ``_075476_/B`` 1.31 ns
                                (net24178); 6 at tt, worst 0.762 ns; one SRAM read-data pin,
                                bank 2 ``dout1[20]``, at 28.11 fF at ss (limit 27.56)
   ===========================  ==================================================================

89,866 cells were placed, 54.1% utilization, 4.854 m of wire; 65,462 cells from synthesis (63,449
without buffers and ties).

The 22 slew pins at ss lie on six nets, read from the final database. Five are nets that
runs/eco_detours.rst traced on route_compressed after its second pass: net24178 (6 pins) and net23489 (5),
placement buffers whose guides the second pass sent 1,062 and 883 um round boxes of 141 and 105 um;
filtered_pair[177] (3), a flip-flop that still drives the wire to its far buffer; net30858 (3), the buf_8
put beside a buf_16 with one load 1,350 um off; and _049065_ (3), an xor2_1 whose wire the pass's route
changed. The sixth, _001391_ (a nor2_8, 2 pins), has a guide of 814 um for a box of 381 um and was not
traced further. The flow of commit f1fd9e7 repairs these classes; it has not been through a whole build.

The project's own checks in the make run all passed: the four-state reset simulation (368 checks), the
scan shift simulation on the routed netlist (16 chains, 1,464 shift cycles), the lane table (120 items;
runs/lane_table_fifteenth.rst), the sustained workload (100% and 24 cycles on the RTL and on the routed
netlist; runs/sustained_fifteenth.rst) and the comparison of the timing models with the block (28 groups,
within 0.01 ps; runs/model_compare_fifteenth.rst).

Pictures of the ECO's routed database, drawn by the commands of ``make pictures`` with
``PICTURE_ODB=build/maule_trg/6_eco2_route.odb`` (the make target now builds the third pass first): the
layout in runs/layout.png, the clock trees in runs/signoff_fifteenth_clock.png and the global route's
overflow in runs/signoff_fifteenth_congestion.png.

Open
----

* Electrical: 22 slew pins at ss, 6 at tt and one SRAM read-data pin, as above (pending).
* Global-route overflow, 195, as above.
* The first ECO pass routes the whole block again on its guides; only the second keeps the unchanged
  wires.
* A whole build with the ECO takes more than one session, and this one was resumed twice from its saved
  stages.
