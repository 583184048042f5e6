twenty_second: twenty_first with the clk_core skew trim in the closing pass
===========================================================================

twenty_second is ``make views`` on twenty_first's build folder after commit
98cae91, which adds the clk_core skew trim to the closing ECO pass
(flow/maule_trg/eco_close.tcl, design review D31). Only that pass reads the
changed file, so make kept every stage of twenty_first up to the third ECO
pass's route, whose inputs had not changed, and ran the closing pass's
extraction, edits, route and antenna round, the final stage and the views
again from 06:58 on 28 December. The RTL is that of commit 8731e29 and every
other flow file that of commit fb541d1, as in twenty_first.

Closing pass
------------

Before the edits, on the third pass's route as extracted again, the figures
were twenty_first's::

   eco_before slow setup_wns 0.131 setup_tns 0.000 hold_wns 0.054
   eco_before typical setup_wns 3.606 setup_tns 0.000 hold_wns 0.156
   eco_before fast setup_wns 3.798 setup_tns 0.000 hold_wns 0.075

The slew repair (189 pins on 35 nets) and the clock pin check were as in
twenty_first, and no register was under the capture delay's bound. The
skew trim read clk_core at 2.796 to 3.419 ns at ss and set the floor at
2.844 ns::

   eco: clock net clock_core_leaf145_net (5 pins) from 2.831 to 2.868 ns: clock_core_leaf145 clkbuf_16 to clkbuf_2
   eco: clock net clock_core_leaf136_net (2 pins) from 2.816 to 3.014 ns: eco4_skew_delay234234 as clkbuf_16 after clock_core_leaf136
   eco: clock net clock_core_leaf141_net (2 pins) from 2.803 to 3.000 ns: eco4_skew_delay434236 as clkbuf_16 after clock_core_leaf141
   eco: clock net clock_core_sram3_net (1 pins) from 2.838 to 2.851 ns: clock_core_sram3 clkbuf_16 to clkbuf_4, clock_core_sram3_feed1 clkbuf_8 to clkbuf_1
   eco: clock net clock_core_sram1_net (1 pins) from 2.796 to 2.849 ns: clock_core_sram1_feed0 clkbuf_8 to clkbuf_1
   eco: clock net clock_core_leaf144_net (10 pins) from 2.839 to 2.858 ns: clock_core_leaf144 clkbuf_16 to clkbuf_8
   eco: clock net clock_core_leaf140_net (3 pins) from 2.838 to 2.857 ns: clock_core_leaf140 clkbuf_16 to clkbuf_8
   eco: 0 clk_core clock pins under the floor after 3 rounds
   eco: 7 clock nets delayed, 0 left; clk_core at 2.845 to 3.419 ns at ss, skew 0.574 ns, without the new nets' wires

(cell names shortened from ``sky130_fd_sc_hd__``). The two leaves of two flops
each needed a clock buffer after their drivers, since no size reached the
floor; the other five nets took smaller sizes. The second and third rounds
took in leaf144 and leaf140, which the smaller leaf145 driver had made
earlier. A trial of the same pass with two rounds (not kept) had ended with
leaf140 at 2.838 ns, 6 ps under the floor. With the estimates of the 117
touched nets, setup stayed +0.131 ns at ss and hold +0.054 ns at ss and
+0.082 ns at ff, so no timing repair ran. 8 cells were added and 36
resized or moved. The route of the 109 nets that lost their wires ended
with 0 markers in 1,054 s.
One antenna round put 2 diodes on 2 nets and left 0 nets over a ratio and 0
markers. flow/finish.tcl wrote 7_final.odb and the GDS at 07:44, and ``make
views`` ended at 07:58.

Sign-off
--------

``cp build/maule_trg/handoff/maule_trg.lef build/maule_trg/handoff/maule_trg_*.lib views/``
(commit 0a02c85), signoff/pending empty, then ``signoff run
signoff/maule_trg.toml --record --out build/signoff/maule_trg`` from 07:58.
Its last line::

   SIGNOFF PASS maule_trg: 30 passed; not applicable: frozen, levels, faults, record

Every check passed, DRC (3,074 s) and LVS among them: slack 48 of 48,
electrical 19 of 19, clocks 25 of 25 (worst clock pin slew at tt 136.2 ps),
rebuilt 7 of 7. Worst slack of each mode and corner (report.json):

.. table:: Sign-off slack of twenty_second (ns)

   ======  ======  ======  ======
   mode    corner  setup   hold
   ======  ======  ======  ======
   func    ss      0.121   0.053
   func    tt      3.607   0.157
   func    ff      3.799   0.073
   shift   ss      6.521   0.344
   shift   tt      16.484  0.131
   shift   ff      20.595  0.050
   ======  ======  ======  ======

The trim moved no worst slack by more than 1 ps against twenty_first.
Figures written to runs/signoff.csv: 65,900 synthesized cells (63,913
logic cells), 94,609 placed cells, 765,337 um2 of cells, 54.5%
utilization, 5.17 m of wire, 155.1 mW, IR drop 0.35% (6.31 mV).

Project checks on the same build
--------------------------------

Four-state simulation FOURSTATE PASS (368 checks); scan shift simulation on
7_final.odb SCAN PASS (16 chains, 1,464 shift cycles); model comparison
MODEL COMPARE PASS, every pair within 0.01 ps
(runs/model_compare_twenty_second.rst); lane table on the sign-off's
parasitics LANE TABLE PASS, 120 items (runs/lane_table_twenty_second.rst):
clk_core at 2.830 to 3.428 ns at ss, skew 0.598 ns against 0.6, latest
SRAM lead -0.045 ns at ss and -0.034 ns at ff, skew at ff 0.225 ns, every
lane within its targets with hold at ss +0.053 ns on lanes 0 and 1. The
closing pass had read the earliest pin at 2.845 ns before the new nets'
wires; the routed figure is 15 ps earlier, so the skew is met by 2 ps, and
that margin is thin. The sustained run (``scripts/sustained.sh both --netlist
build/maule_trg/7_final.v``) ended in SUSTAINED PASS, 100% throughput and
24 cycles of latency on RTL and on the routed netlist.

runs/layout.png, runs/twenty_second_congestion.png and
runs/twenty_second_clock.png are 6_eco4_route.odb drawn by ``make
pictures``' commands.
