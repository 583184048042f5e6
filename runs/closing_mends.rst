Tap balance and ECO repairs with wires (probes)
===============================================

signoff_twentieth missed setup at ss by 0.230 ns on the delay summation, and
its lane table missed the clk_core skew (0.776 ns against 0.6) and one SRAM
clock lead (bank 5's clk0, 0.081 ns late). These probes ran the mended stage
scripts of commit 908c56e on databases of a rebuild of signoff_twentieth,
which used the same RTL and flow and repeated its figures through the first
ECO pass. They are probes of single stages, not a build: no route, sign-off
or project check ran on their results.

Clock tree
----------

On the rebuild's route, with the parasitics that its first ECO pass
extracted, the means of the taps' registers at ss spread from 2.662 ns
(``clock_core_centre7``) to 3.304 ns (``clock_core_centre4``), and that
spread was most of the tree's skew. The placement estimate at the end of the
tree stage had put the taps at 2.418 to 2.949 ns, in nearly the same order,
so the stage can see the spread before routing. The worst setup path on that
route launched at 3.161 ns and was captured at 2.415 ns (early, with OCV).

``flow/maule_trg/clock.tcl`` now balances the taps once the tree is
complete. A tap or clock gate buffer whose registers come more than 0.30 ns
before the latest one's gets a clock buffer or clock delay cell in front of
it. We measured each candidate in front of ``clock_core_centre7`` on the
placement estimate at ss (clkbuf_16 0.21 ns, clkbuf_1 0.26 ns,
clkdlybuf4s18_2 0.37 ns, clkdlybuf4s15_2 0.40 ns, clkdlybuf4s18_1 0.45 ns,
clkdlybuf4s25_2 0.53 ns, clkdlybuf4s25_1 0.59 ns) and pick the one that lands
nearest 0.20 ns before the latest tap. The SRAM clock lead is now measured
against the 32 nearest clk_core flops of every kind, as the lane table does,
with a bound of 0.10 ns. Counted over the tap trees alone, bank 5's clk0 had
stood at least 0.05 ns ahead in the stage and was 0.081 ns late at sign-off.

The stage on the rebuild's placed database (``flow/maule_trg/clock.tcl``
run alone, placement estimate at ss)::

   clock: 10 of 19 taps and gates balanced, their means 2.717 to 2.987 ns against a latest of 2.988 ns
   clock: clk_core at 2.548 to 3.050 ns, mean 2.823 ns, latest SRAM lead -0.037 ns

.. table:: Tree stage, placement estimate at ss

   =========================  ==================  ==================
   figure                     flow of 4e5b39f     flow of 908c56e
   =========================  ==================  ==================
   tap means                  2.418 to 2.949 ns   2.717 to 2.987 ns
   clk_core flops and SRAMs   2.373 to 3.007 ns   2.548 to 3.050 ns
   skew                       0.634 ns            0.502 ns
   latest SRAM lead           +0.028 ns           -0.037 ns
   hold buffers after tree    639                 472
   setup WNS after the stage  +0.043 ns           +0.022 ns
   =========================  ==================  ==================

From the tree stage to the extracted route the tap means grew by 0.24 to
0.49 ns, and SRAM leads by up to 0.056 ns. On the new tree that spread would
leave the routed skew near 0.5 ns and the SRAM leads at or below 0, but only
a build shows it.

ECO repairs
-----------

Each ECO pass edits the routed block and then judges setup and hold. The
edited nets had lost their extracted parasitics, so the timing repair read
them without wires: on signoff_twentieth the third and fourth passes read
+0.020 and +0.037 ns at ss, and the same endpoint was at -0.162 and
-0.230 ns once routed. ``flow/maule_trg/eco.tcl`` now legalizes the edits
first, writes the placement estimate of every touched net into a copy of the
extracted parasitics (``flow/spef_merge.py``) and reads that copy at each
corner, and the repair then estimates the nets that it edits itself. After
the timing repair the slew violators are listed again and their drivers
grow, in every pass.

The closing pass emulated on the rebuild's route, with the first pass's
extraction standing in for the third pass's, read as follows::

   eco_before slow setup_wns -0.204 setup_tns -0.417 hold_wns 0.160
   spef_merge: 80172 extracted nets, 1932 estimated nets, 1819 extracted nets replaced, 16 edited nets without an estimate
   eco_edits slow setup_wns -0.030 setup_tns -0.030 hold_wns 0.160
       final |       0 |       1 |        2 |      0 |     1 |    +0.0% |    0.127 |     -226.5 |        0.0 |      0 | u_delay_sum.phase_sum_q\[1\]\[10\]$_DFF_P_/D
   eco: after the timing repair 5 pins over 0.735 ns of slew or over the capacitance limit, on 2 nets
   eco: 2 drivers resized after the timing repair

The same edits, judged without their wires in an emulation of the closing
pass before this change, read +0.106 ns at ss, so the wires of the edited
nets cost 0.136 ns there, and the repair now sees them. 16 edited nets had no
estimate in the written file. They keep no wires in the check, as every
edited net did before, and we have not looked at which nets they are. The
pass's routes, a sign-off and the project checks were not run on this
probe.

Global route of the current RTL
-------------------------------

The build of the current RTL with this flow (run twenty_first, from an empty
build folder at 12 threads) reached its global-route stage with the tree
above, whose end-of-stage figures on the placement estimate were::

   clock: 2 of 18 taps and gates balanced, their means 2.648 to 2.946 ns against a latest of 2.946 ns
   clock: clk_core at 2.566 to 3.005 ns, mean 2.746 ns, latest SRAM lead -0.061 ns

Its repaired global route overflowed by 134, against signoff_twentieth's 122,
and 17 of the 20 overflowing GCells lay in the centre band's cut at
x 1,249 to 1,270 um, where the delay summation meets the moment fit (design
review D26), each one track short, with 109 of the 134 on met3. met3 holds no
pins, and its reserve of 0.10 kept 9 of its 10 tracks in a GCell, so the
reserve is now 0 and the stage was run again from the same 5_hold.odb.

.. table:: Global-route stage of twenty_first

   ===========================  ==============  ===============
   figure                       met3 at 0.10    met3 at 0
   ===========================  ==============  ===============
   overflow, first route        117             65
   overflow, repaired route     134             53
   setup WNS at ss (estimate)   -1.046 ns       -0.598 ns
   setup TNS at ss (estimate)   -10.868 ns      -3.724 ns
   hold WNS at ff (estimate)    0.068 ns        0.062 ns
   ===========================  ==============  ===============

signoff_twentieth's stage had read -0.664 ns (TNS -7.217 ns) and 122.
Whether the detailed router clears the band as readily with the tenth met3
track planned there is shown only by the route.
