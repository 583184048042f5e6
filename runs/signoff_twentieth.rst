signoff_twentieth: the current RTL built with a closing ECO pass, and its sign-off
====================================================================================

The fifth build of the RTL of commit 0f259bb, from an empty build folder on a new machine, with the flow of
commit 4e5b39f: route_nineteenth's flow (commit 1732064, runs/route_nineteenth.rst) and a fourth, closing
ECO pass for the misses that route_nineteenth's sign-off run found (one setup endpoint at ss, three
register clock pins at tt, 17 slew pins at ss). ``make views`` at 12 threads from 22:05; make was started
again at 23:39, after the main route, to take the new Makefile, and went on from the saved stages.

Up to the main route
--------------------

Every stage up to the main route gave route_nineteenth's figures: 6_global setup at ss -0.664 ns (TNS
-7.217 ns), hold 0.205 ns at ss and 0.063 ns at ff; the main route's markers after six iterations::

   59720 31554 28676 5211 1028 377

in 32 min 29 s (28 min 45 s in route_nineteenth, on another machine).

ECO, first pass
---------------

Before the edits, on the main route's extracted wires, as in route_nineteenth::

   slow      setup -0.204 ns, TNS -0.417 ns, hold 0.160 ns
   typical   setup  3.468 ns,                hold 0.091 ns
   fast      setup  3.712 ns,                hold 0.035 ns

The pass padded 5 shift-mode endpoints, found 2,655 pins over the slew or load limit on 273 nets,
buffered 46 SRAM read-data pins, added 91 cells and resized or moved 248, as in route_nineteenth. Since
commit 4e5b39f a cell whose pins moved to other nets loses the wires of its old nets too; 211 cells did
so here (loads of the new buffers), and 1,710 nets were touched. The whole block's route (82,082 nets)
went::

   59264 31162 28168 5649 1304 407 170 86 52 31 7 1 1 1 1 0

and was clean after 16 iterations in 2,379 s, close to route_nineteenth's sequence but not the same, so
the guides of this pass differ from route_nineteenth's. The antenna stage stopped once on DRT-1231 at the
same pin as in route_nineteenth (mismatch_mask[277] RESET_B, net26245), started again with the net on its
access list (design review D28), and ended its three rounds clean (217 nets and 264 diodes; 18 nets, 3
diodes and 14 buffers; 2 nets and 1 diode) with one net over an antenna ratio, the lane 0 reset clock leaf
of route_nineteenth.

ECO, second pass
----------------

Before the edits::

   slow      setup -0.556 ns, TNS -2.584 ns, hold 0.163 ns
   typical   setup  3.459 ns,                hold 0.137 ns
   fast      setup  3.710 ns,                hold 0.063 ns

277 pins over the slew or load limit on 45 nets, 6 SRAM read-data pins buffered, timing repair run
(repair_timing resized 21 cells, swapped pins on 7 and cloned 1). 24 cells added, 51 resized or moved,
94 on other nets; 603 nets touched, 26 of them on detours. The route of 603 nets among the kept wires was
clean in 384 s; the antenna stage put 4 diodes and 1 buffer, and no net was left over a ratio.

ECO, third pass
---------------

Before the edits::

   slow      setup -0.166 ns, TNS -0.294 ns, hold 0.161 ns
   typical   setup  3.459 ns,                hold 0.137 ns
   fast      setup  3.711 ns,                hold 0.063 ns

66 pins over the slew or load limit on 7 nets, 6 drivers resized and 1 SRAM read-data pin buffered. The
timing repair swapped pins on 7 cells and took the worst endpoint, u_delay_sum.phase_sum_q[0][23] as in
route_nineteenth, from -0.166 to +0.020 ns on its estimate, short of its 0.05 ns margin. 1 cell added, 6
resized or moved, 8 on other nets; 130 nets touched.
The route of 130 nets among the kept wires was clean in 398 s, and no net was over an antenna ratio.

ECO, fourth pass (closing)
--------------------------

The pass reads flow/maule_trg/eco_close.tcl. Before the edits, on the third pass's extracted routes::

   slow      setup -0.162 ns, TNS -0.241 ns, hold 0.161 ns
   typical   setup  3.459 ns,                hold 0.137 ns
   fast      setup  3.711 ns,                hold 0.063 ns

So the third pass's pin swaps, +0.020 ns on its estimate, left the endpoint where it was (-0.166 before
them). The path (eco_before.rpt at ss) launches on a clock leaf at 3.158 ns and captures on one at
2.411 ns, through the 1,525 um net of place26102 that the first pass gave two repeaters (0.678 and 0.528 ns
of cell delay at ss).

With the repair bound at 0.735 ns the pass found 268 pins on 41 nets, resized 36 drivers and buffered 5
nets. The clock pin step read 10,420 register clock pins at tt and found three leaves over 142.5 ps, each
of 6 ring-buffer word registers under a lane 0 word gate and driven by a clkbuf_16; each was split, the
copy taking the 3 farthest sinks, and none was left over the bound on the step's own figures (the split
nets had no wires yet). The timing repair (4 cells resized, pins swapped on 5, 1 cloned) reached +0.037 ns
on its estimate, short of its 0.10 ns margin (RSZ-0062). 11 cells added, 41 resized or moved, 30 on other
nets; 208 nets touched. The route of 208 nets was clean in 415 s, and the antenna stage put 6 diodes on
3 nets and left none over a ratio. flow/finish.tcl then wrote 7_final.odb and the GDS, and ``make
views`` wrote the hand-off views.

Build times: main route 23:01 to 23:38; the first pass's whole-block route 2,379 s; the four passes ended at
02:10 (6_eco4_route.odb); 7_final.odb, the GDS and the views by 02:24.

Sign-off
--------

``cp build/maule_trg/handoff/maule_trg.lef build/maule_trg/handoff/maule_trg_*.lib views/`` (commit
26aff18), then ``signoff run signoff/maule_trg.toml --record --out build/signoff/maule_trg`` from 02:24,
with signoff/pending still giving signoff_fifteenth's electrical row. The tool's lines that did not pass
(the pending row's text cut)::

   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 3 pins over; worst _060493_/B1 0.8488 ns (at most 0.75), _060541_/A1 0.8488 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 3 pins over; worst _060493_/B1 0.8488 ns (at most 0.75), _060541_/A1 0.8488 ns (at most 0.75)
   FAIL  slack        47 of 48 items passed
           fail setup/func/ss_100C_1v60: -0.22968 ns (at least 0), u_delay_sum.column_sum_q[190]$_DFF_P_/Q to u_delay_sum.phase_sum_q[0][23]$_DFF_P_/D; 3 of 21257 endpoints miss, by 0.4454 ns in all

Passed: lock, rebuilt (7 of 7), design, size, structure, bench (20 of 20), equiv, coverage, antenna,
crossings (10 of 10, on the routed netlist with the waiver reason of commit 0f259bb), placement, grid,
gatesim, macros, parasitics, mutants, corners, power, routing, ir, exceptions, constrained, clocks (25 of
25: the clock pin slew at tt is met, worst 147.2 ps), sdc, rtl, lvs, drc (after 2,695 s) and goals; N/A:
frozen, levels, faults and record (15 figures written to runs/signoff.csv). The last line::

   SIGNOFF FAIL maule_trg (not signed off): 28 passed; failed: slack; open: electrical; not applicable: frozen, levels, faults, record

Figures of the run (report.json): setup at ss -0.230 ns in function mode, +3.460 ns at tt, +3.711 ns at
ff, and +5.235 ns at ss in shift mode; hold +0.158, +0.104 and +0.049 ns at ss, tt and ff in function
mode, and +0.250, +0.104 and +0.049 ns in shift mode; 65,985 synthesized cells, 97,517 placed, 54.8%
utilization; 5.50 m of wire; IR drop 0.35% (6.24 mV); 155.0 mW.

**The setup path.** In the sign-off's report at ss the path launches at 3.168 ns on clock_core_leaf213
(trunk0, centre9, branch29) and captures at 2.414 ns on clock_core_leaf155 (trunk1, centre7, branch22),
so 0.75 ns of the period goes to the clock, and it crosses the delay summation through place26102 (buf_16,
225 fF) and the first pass's repeater and far buffer (0.331, 0.730 and 0.533 ns). The flow's own
extraction read this endpoint at -0.166 ns before the third pass and -0.162 ns after it, so the pin swaps
that the third pass's repair read as +0.020 ns did not gain, and the fourth pass's repair (+0.037 ns on its
estimate) did not either. The ECO's timing repair reads its edits without their wires, and a pin swap on
extracted nets is read on parasitics that belong to the old pins.

**The slew pins.** _060493_/B1 and _060541_/A1 are the two loads of the nor2_1 _060492_ (net _008066_).
The fourth pass's timing repair made _060493_ an a21oi_4 (an a21oi_2 before), and in the ECO the slew
repair comes before the timing repair, so nothing took in the new load.

The project's own checks, beside the sign-off: four-state simulation FOURSTATE PASS (368 checks); scan
shift simulation on 7_final.odb SCAN PASS (16 chains, 1,464 shift cycles); sustained run SUSTAINED PASS
(runs/sustained_twentieth.rst); model comparison MODEL COMPARE PASS, 28 groups within 3.0 ps
(runs/model_compare_twentieth.rst). After the sign-off, the lane table on its SPEF ended in LANE TABLE FAIL: every lane met its targets, but
the clk_core tree's skew at ss is 0.776 ns against 0.6, and bank 5's SRAM clock pin arrives 0.081 ns (ss)
and 0.021 ns (ff) after its nearest flops (runs/lane_table_twentieth.rst). The setup miss sits on that
spread.

runs/layout.png, runs/signoff_twentieth_congestion.png and runs/signoff_twentieth_clock.png are
6_eco4_route.odb drawn by ``make pictures``.
