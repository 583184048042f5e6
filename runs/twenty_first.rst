twenty_first: the current RTL with the mended flow, and its sign-off
====================================================================

twenty_first is ``make views`` from an empty build folder at 12 threads, of
the RTL of commit 8731e29 (the STATUS_HOLD mend) with the flow of commits
908c56e and fb541d1. It replaces signoff_twentieth. The build ran from 23:00 on 27 December
to 04:14 (the closing pass's edits), and ``make views`` was started again
at 04:50 on the same build folder, which went on from the saved stages.

Stages
------

.. table:: Stages of twenty_first (ss and ff on each stage's own parasitics)

   ============================  ========  ================  ================  =================  ==========
   stage                         ended     setup WNS (ss)    setup TNS (ss)    hold WNS (ss/ff)   overflow
   ============================  ========  ================  ================  =================  ==========
   synthesis, floorplan          23:03     n/a               n/a               n/a                n/a
   global placement              23:33     n/a               n/a               n/a                n/a
   placement                     23:51     -0.434            -1.087            -0.139 / -0.029    n/a
   clock tree                    00:01     -0.043            -0.043            0.103 / 0.097      n/a
   global route, met3 at 0.10    00:21     -1.046            -10.868           0.052 / 0.068      134
   global route, met3 at 0       00:39     -0.598            -3.724            0.127 / 0.062      53
   main route, extracted         01:41     -0.030            -0.042            -0.103 / 0.077     n/a
   first ECO pass, edits         02:02     0.112             0.000             -0.103 / 0.077     n/a
   first ECO pass, extracted     03:20     0.119             0.000             -0.114 / 0.076     n/a
   second ECO pass, extracted    03:52     0.131             0.000             0.054 / 0.075      n/a
   third ECO pass, extracted     04:08     0.131             0.000             0.054 / 0.075      n/a
   ============================  ========  ================  ================  =================  ==========

The synthesized netlist has 65,900 cells (63,913 logic cells, 486,900 um2),
which fill the frozen die at 48.0%. The first global route with met3's
reserve at 0.10 is discussed in runs/closing_mends.rst. The main route ended
after its six iterations at 793 markers (signoff_twentieth's 377), which the
first ECO pass's route of the whole block is to clear.

Clock tree
----------

The tree stage balanced two taps, and on its placement estimate put
clk_core at 2.566 to 3.005 ns (0.439 ns of skew) with the latest SRAM lead at
-0.061 ns::

   clock: clock_core_centre7 at 2.731 ns behind clkbuf_16
   clock: clock_core_centre6 at 2.808 ns behind clkbuf_16
   clock: 2 of 18 taps and gates balanced, their means 2.648 to 2.946 ns against a latest of 2.946 ns
   clock: clk_core at 2.566 to 3.005 ns, mean 2.746 ns, latest SRAM lead -0.061 ns

signoff_twentieth's tree stage had 2.373 to 3.007 ns on the same kind of
estimate. The routed skew is measured by the lane table once the build
ends.

First ECO pass
--------------

On the main route's extraction setup at ss was -0.030 ns, against -0.204 ns
on the rebuild of signoff_twentieth at the same point, and hold at ss
-0.103 ns on lane 1's input pins (``lane1_data[24]`` to
``u_lane_rx1.capture_q[24]``, a capture clock of 2.741 ns). The pass's
edits, judged with the estimates of the 1,567 nets that they touched, left
setup at +0.112 ns, and its hold repair inserted 7 buffers. The slew check
after that repair resized two drivers and left one SRAM read-data net over
its load limit (``u_ring_buffer.g_bank[1].u_sram.macro_read[23]``), since it
has no larger size for an SRAM. The next pass buffers SRAM read-data nets
near their limit, but a net that the closing pass's own timing repair put
over the limit would stay, and that is not handled.

The pass's route of the whole block ended with 0 markers, and its two
antenna rounds (306 diodes and 9 buffers) left 0 nets over an antenna ratio
and 0 markers (6_eco_route.odb at 03:12).

Second ECO pass
---------------

On the first pass's route, extracted again::

   eco_before slow setup_wns 0.119 setup_tns 0.000 hold_wns -0.114
   eco_before typical setup_wns 3.606 setup_tns 0.000 hold_wns 0.156
   eco_before fast setup_wns 3.798 setup_tns 0.000 hold_wns 0.076
   eco_analysis: shift slow hold 0.351 ns

Setup now meets at every corner with 0.119 ns at ss, but hold at ss misses
by 0.114 ns on lane 0's input pins (``lane0_data[110]`` to
``u_lane_rx0.capture_q[110]``, a capture clock of 2.741 ns at ss against
the data's 1.0 ns of minimum input delay and one dlygate4sd3_1), after the
first pass had repaired lane 1's. The second pass's edits (248 slew pins on
39 nets, 8 SRAM read-data pins buffered, 477 nets estimated) left setup at
+0.119 ns, and its hold repair inserted 10 buffers. Its route ended with
0 markers, and one antenna round (2 diodes) left 0 nets over a ratio.

Third ECO pass
--------------

On the second pass's route, extracted again::

   eco_before slow setup_wns 0.131 setup_tns 0.000 hold_wns 0.054
   eco_before typical setup_wns 3.606 setup_tns 0.000 hold_wns 0.156
   eco_before fast setup_wns 3.798 setup_tns 0.000 hold_wns 0.075
   eco_analysis: shift slow hold 0.346 ns
   eco: 8 pins over 0.750 ns of slew or over the capacitance limit, on 3 nets

Setup and hold met at every corner in function mode, and hold in shift
mode too. The pass repaired the 8 slew pins (one driver resized, two nets
buffered, 22 nets estimated) and needed no timing repair. The lane input
holds swung by up to 0.22 ns with each route of the whole block: on
``u_lane_rx0.capture_q[110]`` hold at ss was +0.107 ns on the main route and
-0.114 ns on the first pass's route, with the same cells, its capture clock
0.081 ns later. The hold repair works to a 0.05 ns margin, which does not
cover such a swing after the closing pass's route, and a wider margin would
take in 495 endpoints at ff at 0.15 ns and 3,830 at 0.20 ns (counted on the
first pass's route). The third pass's route ended with 0 markers and 0 nets
over an antenna ratio.

Closing pass
------------

On the third pass's route, extracted again, setup was +0.131 ns at ss, hold
+0.054 ns at ss, +0.156 ns at tt and +0.075 ns at ff in function mode, and
shift-mode hold +0.346, +0.138 and +0.057 ns, with no shift-mode endpoint
under 0.05 ns. The closing pass found::

   eco: 189 pins over 0.735 ns of slew or over the capacitance limit, on 35 nets
   eco: 0 clock nets with register clock pins over 0.142 ns at typical, of 10420 pins read
   eco: 0 registers with setup under 0.10 ns, 0 of them may be delayed
   eco_edits slow setup_wns 0.131 setup_tns 0.000 hold_wns 0.054
   eco: setup repair not needed, hold repair not needed
   eco: after the timing repair 0 pins over 0.735 ns of slew or over the capacitance limit, on 0 nets

It repaired slew to 2% under the limit (30 drivers resized, 5 nets
buffered), needed no clock pin repair, no capture delay and no timing
repair, and saved 6_eco4.odb at 04:14. Its route of the 103 touched nets
ended with 0 markers in 753 s, and one antenna round (1 diode) left 0 nets
over a ratio. flow/finish.tcl wrote 7_final.odb and the GDS at 05:14, and
``make views`` ended at 05:27.

Sign-off
--------

``cp build/maule_trg/handoff/maule_trg.lef build/maule_trg/handoff/maule_trg_*.lib views/``
(commit 87a019e), signoff/pending emptied (commit cb02be2), then ``signoff run
signoff/maule_trg.toml --record --out build/signoff/maule_trg`` from 05:29. Its
last line::

   SIGNOFF PASS maule_trg: 30 passed; not applicable: frozen, levels, faults, record

Every check passed, DRC (3,376 s) and LVS among them: slack 48 of 48,
electrical 19 of 19, clocks 25 of 25, rebuilt 7 of 7. Worst slack of each
mode and corner (timing/MODE/CORNER/sta.tsv):

.. table:: Sign-off slack of twenty_first (ns)

   ======  ======  ======  ======
   mode    corner  setup   hold
   ======  ======  ======  ======
   func    ss      0.121   0.053
   func    tt      3.607   0.157
   func    ff      3.799   0.073
   shift   ss      6.520   0.344
   shift   tt      16.483  0.131
   shift   ff      20.595  0.050
   ======  ======  ======  ======

Figures written to runs/signoff.csv: 65,900 synthesized cells, 765,364 um2
of cells, 5.17 m of wire, 155.1 mW.

Project checks on the same build
--------------------------------

Four-state simulation FOURSTATE PASS (368 checks); scan shift simulation
on 7_final.odb SCAN PASS (16 chains, 1,464 shift cycles); sustained run
(``scripts/sustained.sh both --netlist build/maule_trg/7_final.v``)
SUSTAINED PASS, 100% throughput and 24 cycles of latency on RTL and on the
routed netlist; model comparison MODEL COMPARE PASS (28 groups, every
pair within 0.01 ps). The lane table on the
sign-off's parasitics (``make lane-table``) ended in LANE TABLE FAIL on one
item::

   FAIL slow clk_core skew_ns 0.626, target <= 0.6

Every lane met its targets (hold at ss +0.053 ns on lanes 0 to 2, +0.136
on lane 3; insertion at most 2.899 ns), clk_core's insertion was at most
3.428 ns, its skew at ff 0.225 ns, and the latest SRAM lead -0.045 ns at
ss and -0.034 at ff. At ss clk_core reached 2.802 to 3.428 ns. Grouped by
the branch buffers above the leaves, the early end is the two branches of
one centre buffer (``clock_core_branch18`` and ``clock_core_branch19``
under ``clock_core_centre5``, 95 flops from 2.823 ns) and two SRAM feeds
(bank 9 clk0 at 2.802 ns, bank 8 clk0 at 2.847 ns), and the late end is
``clock_core_branch14`` (110 flops, up to 3.428 ns) and the snapshot gate's
``clock_core_gate0_branch0`` (174 flops, up to 3.412 ns). The next
earliest branch starts at 2.914 ns. The tree stage's placement estimate
had read 0.439 ns for the same tree. So the layout is signed off by the
tool, but misses the specification's clk_core skew of 0.6 ns at ss by
0.026 ns, which its closing pass did not look at. twenty_second
(runs/twenty_second.rst) is the same build with the closing pass run again
with a skew trim.
