eco_detours: the ECO's last slew and SRAM load misses, traced and repaired in trials
====================================================================================

After its second ECO pass, the trial route_compressed left 32 slew pins at ss, 8 at tt and one SRAM
read-data pin over its load limit (runs/route_compressed.rst). This record traces each of those nets and
tries a repair for each cause in three trials on the same database. None of them is a whole build.

How they were built
-------------------

Each trial is a clone of commit f8c805e with ``set threads 6`` in flow/maule_trg/setup.tcl, in a build
folder of its own, started from route_compressed's database after its first ECO pass and its antenna rounds
(the input of its second pass) and from the parasitics and shift-mode analysis that the second pass had
extracted from it. Each ran flow/maule_trg/eco.tcl and flow/eco_route.tcl with ``ECO_PASS=2`` (trial E:
extraction, the shift-mode analysis and both with ``ECO_PASS=3`` on trial D's result), then flow/finish.tcl, flow/gds.py and ``signoff run
signoff/maule_trg.toml --only routing,antenna,electrical,slack,clocks,placement,crossings``, by a shell
script and not by make, while the build of signoff_fifteenth used 8 threads beside them. The pending list
was commit f8c805e's, so the electrical item shows as open with that row.

The nets
--------

The sign-off's slew report at ss in function mode lists 32 pins outside the SRAMs (the same 32 in shift
mode). Read from route_compressed's final database, they lie on seven nets:

.. table:: route_compressed's slew misses at ss after the second pass

   ==============================  ===========================  ====  =====================  ==================
   net                             driver                       pins  guide for a box of     what the pass did
   ==============================  ===========================  ====  =====================  ==================
   net24178                        place24178, buf_2            6     1,138 um for 141 um    touched, detour
   net23489                        place23489, buf_2            5     1,242 um for 105 um    touched, detour
   net22534                        place22534, buf_2            4     828 um for 70 um       touched, detour
   u_moment_fit.limits_q[0][90]    sdfxtp_4                     8     1,083 um for 460 um    far buffer
   filtered_pair[177]              sdfxtp_4                     3     1,007 um for 603 um    far buffer
   net30858                        buf_8 that the pass put      3     1,449 um for 1,357 um  buffer at driver
                                   beside a buf_16
   _049065_                        xor2_1                       3     158 um for 62 um       not touched
   ==============================  ===========================  ====  =====================  ==================

The worst, net24178, reached 1.335 ns at ss and 0.775 ns at tt. The pass lists the first three among its 12
touched nets on detours and does nothing with them. On filtered_pair[177] the flip-flop, at its largest size,
still drives the wire to its far buffer, whose input stood at 0.871 ns (0.760 ns on the net before). On
net30858 one load lies 1,350 um from a buf_16, and the buf_8 that the pass put beside the driver drives the
same wire. _049065_ was at 0.699 ns on the pass's own extraction and its cells did not move, so its wire
changed in the pass's route.

The SRAM pin, bank 6 ``dout1[21]``, drives a clkbuf_2 135 um away. The pass's own extraction gave that net
24.4 fF of wire and 2.3 fF of pin, under the limit of 27.56 fF, so the pass did not take it; the sign-off
read 29.15 fF at ss, 9% more.

Trial C: guides of the nets routed alone
----------------------------------------

After its incremental global route, the ECO writes its touched nets on detours to a file and runs a scratch
session, flow/eco_detours.tcl, on the database it has just written. That session removes every other net,
routes the listed ones again on the same layers and adjustments, and writes the new guide of each net that
is shorter by the limits of the main detour-guide stage (signal nets 1.5 times and 300 um, clock nets 1.25
times and 50 um). The ECO gives those guides to the nets with apply_detour_guides, as flow/route.tcl does.

Of the 12 nets, 8 were shorter alone (net23489 214 um for 1,242, a clk_core leaf 586 um for 1,739), and 4
were not (net30294 and three others, 911 to 1,346 um alone). apply_detour_guides kept the old guide of two
of the 8, net24178 and net22534, because one of their pins lay outside the new guide: the route alone put
``_075476_/B`` in the GCell west of the one that holds it. The route of the ECO's nets among the kept wires
was clean in 744 s, and two antenna rounds (9 diodes, then 2 buffers) left 0 antenna nets.

Sign-off subset: routing, placement, crossings, clocks, antenna and slack passed (setup +0.237 ns at ss,
hold +0.032 ns); electrical open with 19 slew pins at ss (worst ``_075476_/B`` 1.348 ns, net24178, which
kept its detour), 6 at tt (0.783 ns) and the SRAM pin at 29.26 fF. net23489 and limits_q[0][90] are gone
from the list; net24178, net22534, filtered_pair[177], net30858 and _049065_ remain.

Trial D: the pin's GCell, a load margin on SRAM read data and a buffer at the driver
-------------------------------------------------------------------------------------

Three changes over trial C:

* A pin outside the new guide gets the GCell that holds it, on li1 or met1 where a box of the new guide on
  that layer shares an edge with it; a pin farther out leaves the net on its old guide.
* An SRAM read-data net is taken in when its extracted capacitance at any corner is over 88% of the
  Liberty limit (``eco_sram_cap_margin`` 0.12, 24.3 fF).
* A far-buffered net whose driver is not a buffer and lies over 500 um from the far buffer
  (``eco_drive_buffer_reach``) also gets a buf_8 beside the driver.

The session took 29 SRAM read-data nets by the margin (35 read pins buffered in all, 6 before), put a
buffer beside filtered_pair[177]'s flip-flop, and touched 167 nets, 16 on detours. 12 took a shorter guide,
net24178 and net22534 with one GCell added on met1 at their pins. No setup or hold repair was needed
(+0.420 ns setup at ss on the edits). The route was clean in 1,207 s, and three antenna rounds (8 diodes; 1
diode and 3 buffers; 2 diodes) left 0 antenna nets.

Sign-off subset: as in C, and in electrical every capacitance item and both tt slew items now pass. Open:
21 slew pins at ss in each mode, worst 1.112 ns. net24178, net22534 and filtered_pair[177] are gone; these
are left:

* u_moment_fit.limits_q[0][90], 7 pins at 1.105 to 1.112 ns (0.834 ns in route_compressed). Its new guide runs 1,518 um for a box of
  460 um, which the ECO's bound for a detour (three times the box and 300 um) does not reach.
* net30858, 3 pins at 0.756 ns (0.753 ns in route_compressed).
* _049065_, 3 pins at 0.784 ns (0.755 ns in route_compressed).
* net22335 (place22335, buf_2, 8 pins at 0.755 ns), new here; 0.745 ns on the pass's own extraction.

So each pass's own route moves some nets that it did not choose over the limit by a few percent, and a net
that the pass repairs is not checked again after its route.

Checks of the refactoring
-------------------------

Trials C and D ran flow/eco_detours.tcl before its shared part moved to flow/detour_guides_alone.tcl, which
flow/detour_guides.tcl now uses too. That stage, run again on signoff_fifteenth's 6_global.odb with the
moved code, wrote a detour_guides.txt byte for byte equal to the build's. flow/eco_detours.tcl with the
moved code, run on trial D's ECO database, added the same GCell on met1 at the same two pins.

Trial E: a third pass
---------------------

Trial D's result, extracted again, went through a third pass (``ECO_PASS=3``, new in flow/maule_trg/eco_setup.tcl)
with two more changes:

* The bound for a detour is that of the main detour-guide stage's candidates, twice the pins' box and
  300 um more, in place of three times and 300 um.
* A net whose only far load lies beyond the repeater spacing (800 um) takes the far buffer and its
  repeaters, not a buffer beside the driver, which leaves the wire's resistance as it was.

On the pass's own extraction 21 pins on 4 nets were over, the same 21 as in trial D's sign-off, and one
SRAM read-data net was within the margin. The session resized 3 drivers, buffered the SRAM pin and put a
buf_8 beside the flip-flop of limits_q[0][90] (its far half held one load, 428 um off): 2 cells added, 3
resized, 11 nets touched. Two were on detours by the new bound, and limits_q[0][90] took a guide of 635 um
for 1,290 um. The repeater rule was not exercised. The route of the 11 nets was clean in 759 s, and no net
was over an antenna ratio after it.

.. table:: trial E, sign-off subset on the third pass

   ===========================  ==================================================================
   check                        result
   ===========================  ==================================================================
   routing, placement,          passed (6, 4, 10 and 25 items)
   crossings, clocks
   antenna                      passed, 0 nets
   slack                        48 of 48 items; setup +0.405 ns at ss, hold +0.032 ns at ss,
                                +0.078 ns at ff; shift-mode hold +0.050 ns at ff
   electrical                   every slew, capacitance and fanout item at ss, tt and ff in both
                                modes passed: worst slew outside the SRAMs under 0.75 ns, worst
                                SRAM read load 24.16 fF at ss (limit 27.56); failed only because
                                its pending row covered nothing
   ===========================  ==================================================================

89,902 cells were placed, 54.1% utilization, 4.853 m of wire.

Open
----

* None of these changes has been through a whole build; trial E stands on three trial passes, each run by
  a shell script at 6 threads. The first pass, which routes the whole block, ran in these trials with the
  flow before the changes.
* DRC, LVS, the logic checks, the views and the project's checks did not run on the trials.
* The repeater rule for one far load beyond 800 um was not exercised.
