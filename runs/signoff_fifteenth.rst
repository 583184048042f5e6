signoff_fifteenth: the compressed route order from an empty build folder, stopped in the ECO
============================================================================================

The first whole build of the flow in the order of route_compressed (runs/route_compressed.rst): antenna
repair on the global routes, one detailed route without antenna rounds, and the block finished from the
ECO's second pass (``ECO ?= 2``). It stopped in the ECO's second antenna round with EST-0104, as
route_compressed had. This record gives what it built, how the stop was traced to its cause, and how the
build was started again. It has not reached a sign-off.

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
session had. The record of that run follows when it ends.

Open
----

* No sign-off of this flow has run. Antenna, slew and SRAM read load, shift-mode hold and setup at ss stand
  as route_compressed's first ECO pass left them until this build ends.
* Global-route overflow, 195, as above.
* The fix of D18 rests on one test session's round; the whole stage with it has not run.
