route_nineteenth: routability placement for the centre band's crossing
========================================================================

The fourth build of the RTL of commit 0f259bb. route_eighteenth's routes kept ending in one met1 patch of
the centre band (design review D26), and neither its own route nor the ECO's area route cleared it in a
session. This record gives the cause found for that patch and the build of commit 649dcc6, which places
the block in routability mode and repairs on the global routes without the incremental global route.

Cause of the patch
------------------

Three probes ran on route_eighteenth's saved databases in its folder (/var/cache/maule_trg/F) while its
ECO antenna stage ran; none is in the flow.

**Spreading the cells does not help.** 260 cells around the 7 markers of 6_eco_wires.odb (within 25 um,
taps and tie cells left out) were padded and legalized with every other cell locked, the global route was
updated for them, and their nets were routed again among the kept wires, at 4 threads. The markers after
the first three iterations, against the ECO's area route of the same start (292 nets within 10 um of the
markers lose their wires, no cell moves)::

   area route (flow/eco_route.tcl)                          3778  2243  2045
   1 site each side, 119 cells moved (at most 5.4 um)       3456  2592  2353
   2 sites each side, 164 cells moved (at most 9.1 um)      4429  3564  3269
   1 site, and the 348 nets with a guide in the area        7357  4402  3889

So the patch's pins are not what fills met1 there.

**The band's east-west routes crowd one column.** The overflow report of route_eighteenth's first global
route, drawn over the placement of its 6_global.odb, lies in a line at x 1,250 um through the whole centre band (54 of the
report's 174 entries are in x 1,200 to 1,300 um inside the band), not in the patch alone
(runs/route_eighteenth_congestion.png, made with ``scripts/layout_png.py``). Counting in 6_global.odb the nets whose
met1 or met3 guides cross a north-south line inside the band (y 708 to 1,054 um)::

   x (um)            800   1000   1150   1200   1250   1300   1350   1500   1750   2000   2400
   met1              478    491    455    453    585    509    482    412    452    433    398
   met3              374    390    401    368    453    430    385    280    378    328    272

The band is 346 um high. With the global router's layer adjustments (met1 0.45, met3 0.10) it offers
about 560 met1 and 458 met3 tracks across such a line, and at x 1,250 um both are full. The delay
summation's west half ends there and the moment fit's cells begin, and the patch of D26 is where that
crossing meets the moment fit's comparators.

Trial: routability placement with a whole global route after the repair
-------------------------------------------------------------------------

route_eighteenth's routability trial (runs/route_eighteenth.rst) stopped at the first step of
repair_timing with GRT-0229, in the incremental global route. The same placement (the trial's folder,
/var/cache/maule_trg/G, its stages up to 5_hold.odb kept) was taken through the global-route stage with the
repair on the routes' parasitics and no incremental route, and one more whole global route after the
repair and legalization. The stage ended without GRT-0229 in about 17 minutes::

                                   route_eighteenth    trial
   first global route overflow     276                 122 (met1 5, met2 12, met3 78, met4 27)
   repaired global route overflow  not reported        122 (met1 6, met2 17, met3 57, met4 42)
   repair_timing at ss             -3.011 to -1.070    -1.769 to -0.015 (one endpoint left)
   antenna diodes on global routes 12,720              15,456
   6_global, setup at ss           -1.435 / -14.469    -0.664 / -7.217
   6_global, hold at ss / ff       0.053 / 0.067       0.205 / 0.063

The repaired route's congestion report has 19 entries and no line at x 1,250 um
(runs/route_nineteenth_congestion.png), and the crossing counts
became::

   x (um)            800   1000   1150   1200   1250   1300   1350   1500   1750   2000   2400
   met1              375    420    436    419    454    502    455    475    413    422    370
   met3              287    321    376    359    397    418    384    374    310    343    313

The most loaded line (x 1,300 um) carries 920 routes against 1,038 before.

How it was built
----------------

Commit 649dcc6 puts both changes in the flow. ``make views`` at 649dcc6 in the trial's folder
(/var/cache/maule_trg/G, ``build`` linked to G_build), at 12 threads. The stages up to 5_hold.odb are the
trial's, whose inputs are the same. The global-route stage ran again, since its script's comments
changed, and gave the same figures. The main route started at 15:09.

Main route
----------

The main route wrote 6_route.odb after six iterations in 28 min 45 s::

   iteration      0      1      2     3     4    5
   markers    59720  31554  28676  5211  1028  377
   minutes      6.2    5.5    5.9   7.4   2.2  1.5

against route_eighteenth's 71,778 to 6,343 in 46 minutes. The 377 markers lie in 22 tiles of 100 um, at
most 90 in one (x 1,300 to 1,400 um, y 700 to 800 um, just above bank 2), mostly met1 shorts.

ECO, first pass
---------------

On the extracted routes, before the edits, function mode at each corner (eco_before.slack)::

   slow      setup -0.204 ns, TNS -0.417 ns, hold 0.160 ns
   typical   setup  3.468 ns,                hold 0.091 ns
   fast      setup  3.712 ns,                hold 0.035 ns

The pass padded 5 shift-mode endpoints, found 2,655 pins over the slew or load limit on 273 nets, and
buffered 46 SRAM read-data pins; it added 91 cells and resized or moved 248. One setup endpoint was left at
-0.204 ns at ss on the edits' estimate. The whole block was then routed again from its guides (82,082
nets), starting at 15:45::

   59353 30925 28439 5688 1352 419 189 120 81 58 18 7 6 6 1 0

and was clean after 16 iterations in 2,405 s, against route_eighteenth's 41 iterations and 3 h 36 min to 5
markers. 6_eco_wires.odb was written at 16:25.

The stall after DRT-1231
------------------------

The antenna stage's first round found 205 nets over a ratio and placed 258 diodes (at most 13.6 um from
their gates). The tool's lines, in order::

   eco_route: antenna round 1 stopped at pin mismatch_mask\[277\]$_DFF_PN0_/RESET_B without an access point, so net26245 loses its wires
   eco_route: antenna round 1, 1083 markers, 461 s
   eco_route: 579 nets named in the markers lose their wires
   eco_route: antenna round 1, retry 1, 1083 markers, 321 s
   eco_route: antenna round 1 left 1083 markers, so 6_eco_route.odb keeps the route before it

After the DRT-1231 stop the router was called again in the same session. Its markers went 4267, 1784,
1646, 1114 and then stood at 1,083 for the 36 remaining iterations, each taking no time; the retry went
6719, 2010, 1916, 1142, 1088 and ended at the same 1,083. Every one of those markers had a net of the
antenna round on one side. The second pass then stopped at the same pin in its route of 146 nets, and
its next call stood at 402 markers from the seventh iteration on, again with iterations of no time; its
retry ended at 402 too. The build was stopped at 17:07 in the second pass's antenna stage, which had
begun to route 10,313 nets within 10 um of those markers.

Three probes on 6_eco_wires.odb, at 4 threads, each in a session of its own, found the cause:

* The global route's incremental end takes the wires off the nets that it routes again: 82,082 nets had
  wires before the round's diodes and 81,877 after, the 205 antenna nets having none. So the antenna
  round routes those nets whole, and the comment in flow/eco_route.tcl that said they kept their wires
  was wrong.
* With the diodes placed, no incremental global route, and guides added around each diode, the nets kept
  their wires, the route ended at 0 markers, and all 205 nets still broke an antenna ratio: the router
  adds no pin to a net that has wires, so the diodes were left unconnected.
* With net26245's wires taken off before the first call, the round as the flow runs it did not stop on
  DRT-1231, and its route was clean after six iterations (3184, 701, 563, 31, 6, 0; 5 min 13 s of iterations),
  with 16 nets over a ratio left for the next rounds.

So the stall follows the DRT-1231 stop, not the round itself. Since commit 1732064 a DRT-1231 stop puts
the net on the stage's access list (build/maule_trg/eco/<step>_access_nets.txt) and starts the stage again
in a new session, which takes the listed nets' wires off before each route call. A stage that make starts
begins with an empty list. The antenna stage of that commit, run on 6_eco_wires.odb in a probe folder at 4
threads, stopped once::

   eco_route: antenna round 1 stopped at pin mismatch_mask\[277\]$_DFF_PN0_/RESET_B without an access point, so net26245 goes on the access list and the stage starts again
   eco_route: 1 nets of the access list lose their wires
   eco_route: antenna round 1, 0 markers, 814 s
   eco_route: antenna round 2, 16 nets, 2 diodes and 13 buffers, at most 11.4 um from their gates, 56 s

The started session's route went 3184, 701, 563, 31, 6, 0, as in the third probe. The probe's stage then
ended with one net over a ratio::

   eco_route: antenna round 2, 0 markers, 731 s
   eco_route: clock net clknet_4_8__leaf_g_lane_reset\[0\].u_reset.clk_regs left with its diode at u_lane_rx0.capture_q\[54\]$_DFF_P_/CLK
   eco_route: 1 nets over an antenna ratio, after 260 diodes and 13 buffers

That pin's met1 side-area ratio is 840.31 against 400 with its diode in place, so the diode does not
cover it, and the flow gives clock nets no buffer. The probe ran at 4 threads, so the build's own route at
12 threads may differ; whether the later passes or another repair clear such a pin is open.

The build at landing
--------------------

The folder was moved to commit 1732064 at 17:20 and ``make views`` started again. Since the ECO's route
scripts changed, the first pass's route of the whole block runs again from 6_eco.odb, and the antenna
stage and the later passes follow it.

The build's antenna stage, started again with the same access list, ended like the probe's: round 1 clean
after the restart, round 2 (16 nets, 2 diodes and 13 buffers) clean in 274 s, and the same clock net over
its met1 side-area ratio, at 18:20. runs/route_nineteenth_layout.png is that stage's database
(6_eco_route.odb) drawn by ``scripts/layout_shapes.tcl`` and ``scripts/layout_png.py`` (layout), without
fill, taps and diodes: the clock tree in red and orange over the cells, the SRAMs in grey.

ECO, second pass
----------------

On the extracted routes of the first pass, before the edits (eco_before.slack)::

   slow      setup -0.531 ns, TNS -2.308 ns, hold 0.164 ns
   typical   setup  3.466 ns,                hold 0.136 ns
   fast      setup  3.714 ns,                hold 0.064 ns

So the whole-block route moved setup at ss from -0.204 ns (on the main route's wires) to -0.531 ns. The
pass found 247 pins over the slew or load limit on 43 nets and buffered 2 SRAM read-data pins; its timing
repair took the 10 failing endpoints to +0.070 ns on its estimate. 17 cells added, 51 resized or moved,
148 nets touched. The route of 155 nets among the kept wires was clean in 302 s, and the antenna stage
gave the clock pin of the first pass a second diode (route clean in 248 s), after which no net was over
a ratio. The third pass began at 18:38.

ECO, third pass
---------------

Before its edits, on the second pass's extracted routes::

   slow      setup -0.149 ns, TNS -0.242 ns, hold 0.163 ns
   typical   setup  3.466 ns,                hold 0.136 ns
   fast      setup  3.714 ns,                hold 0.065 ns

65 pins over the slew or load limit on 6 nets; timing repair to +0.049 ns on its estimate; 18 nets
touched. The route of 27 nets was clean in 265 s and no net was over an antenna ratio. flow/finish.tcl
wrote 7_final.odb at 18:47 and the GDS at 18:48, and the views began.

Sign-off run at landing
-----------------------

``signoff run signoff/maule_trg.toml --out build/signoff/maule_trg`` in the build's folder from 18:50,
while the views were still being written, so views/ held signoff_fifteenth's LEF and Liberty. Not recorded
(no ``--record``). The tool's lines that did not pass::

   FAIL  rebuilt      0 of 2 items passed
           fail views/maule_trg.lef: differs from build/maule_trg/handoff/maule_trg.lef
   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 17 pins over; worst _074330_/B 0.753 ns (at most 0.75), _074338_/A 0.753 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 17 pins over; worst _074330_/B 0.753 ns (at most 0.75), _074338_/A 0.753 ns (at most 0.75)
   FAIL  slack        47 of 48 items passed
           fail setup/func/ss_100C_1v60: -0.011477 ns (at least 0), u_delay_sum.column_sum_q[190]$_DFF_P_/Q to u_delay_sum.phase_sum_q[0][23]$_DFF_P_/D; 1 of 21261 endpoints miss, by 0.01148 ns in all
   FAIL  clocks       23 of 25 items passed
           fail slew/func/tt_025C_1v80: 153.8 ps (at most 150), ring_words0[113]$_DFF_P_/CLK; 3 of 10400 pins over
           fail slew/shift/tt_025C_1v80: 153.8 ps (at most 150), ring_words0[113]$_DFF_P_/CLK; 3 of 10400 pins over

Every other group that had ended by 19:15 passed: design, size, structure, bench, coverage, equiv, grid,
placement, crossings (on the routed netlist, with the RTL of commit 0f259bb), antenna, macros, gatesim,
parasitics, power, corners, mutants, routing, exceptions, constrained, sdc, ir, rtl and lvs. DRC had not ended when the session landed.

The misses are small: one setup endpoint by 11 ps at ss, in the delay summation that the third pass's
repair had at +0.049 ns on its estimate; three ring-buffer clock pins 3.8 ps over the 150 ps slew at tt;
17 data pins at most 3 ps over the 0.75 ns slew at ss. The electrical row in signoff/pending still gives
signoff_fifteenth's figures. The next step is an ECO on this routed database for these pins and that
path, a whole sign-off with the views copied, and the pending row matched or removed.
