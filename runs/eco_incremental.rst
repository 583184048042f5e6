eco_incremental on route_tenth
==============================

The ECO stage now works on the routed database instead of routing the whole block again. It ran on the
detailed routes of route_tenth (runs/route_tenth.rst) at 4 threads, in a build folder of its own that held a
copy of route_tenth's 6_route.odb, views and synthesized netlist. The stages were started one by one with the
commands of the Makefile's ECO section (flow/extract.tcl, flow/eco_analysis.tcl, flow/maule_trg/eco.tcl,
flow/eco_route.tcl), then flow/finish.tcl on 6_eco_route.odb and flow/gds.py. Each result was measured with
``signoff run signoff/maule_trg.toml --only routing,antenna,electrical,slack,clocks,placement``. Other
builds shared the machine throughout.

Cause and fix
-------------

The ECO of runs/eco_full_route.rst repaired with repair_design over the whole block (755 buffers and 1,059
resized cells), removed every wire and routed all 74,572 nets again. That route stalled at about 200
markers. We now keep the edits local and route only the nets whose pins changed or moved.

* The 1,268 pins over the slew or capacitance limit at ss lie on 166 nets. Many are placement buffers
  (buf_2) on long wires that carry antenna diodes. For example, place27815 drives 17 loads 430 um away, 16
  of them diodes, at 1.01 ns. 130 drivers were sized up by one or two steps, and each step was checked on
  the extracted parasitics. Ten data nets that stayed over the limit at
  the largest size tried got a buf_8 among their far loads (net31292, at 1,013 um, got two).
* Each of the 23 SRAM read-data pins over 27.56 fF got a buf_4 placed 12 um outside the macro edge, level
  with the pin, which takes the whole load of the pin.
* The 40 shift-mode endpoints under 0.05 ns of hold slack got a delay cell on their D pin (dlygate4sd3_1 on
  the four below -0.10 ns, dlygate4sd1_1 on the rest). All but four are lane 0 capture flops.
* The worst slew pins (2.304 ns at ss, and the 23 pins over the limit at tt and ff) are the 22 diodes and
  the A1 pin of u_rx_clock0_mux on scan_clock_branch3_net. That net runs 3.5 mm from a clkbuf_16, so its
  resistance sets the slew and no driver size helps. The first run put a chain of five clkbuf_16 on it, and
  four on scan_clock_branch2_net (2.8 mm to u_rx_clock1_mux). The chains cleared those pins but made lane 0
  and lane 1 later in shift mode, so the second run leaves every clock net as it is.

Function-mode setup and hold stayed met after the edits, so repair_timing did not run. The 87,947 cells that
were not edited were locked while detailed_placement legalized the others, and were placed again after it.
The incremental global route gave new guides to the nets of the added and the resized or moved cells.

Two things did not work on the way. A copy of the clock root buffer on its own input, made by odb to split
clock_core_root_net (0.805 ns at ss), left setup at -7.58 ns in the session's timer, so that net is now left
as it is. A detailed route of an earlier set of edits, allowed 30 iterations, stood at 73 markers from the
sixth iteration to the ninth and was stopped. flow/eco_route.tcl now stops each route after ten iterations
and then routes every net named in the markers again from its guide, twice at most. Neither run below
needed that step.

First run
---------

From the ECO session::

   eco_before slow setup_wns 0.258 setup_tns 0.000 hold_wns 0.174
   eco_before fast setup_wns 3.676 setup_tns 0.000 hold_wns 0.077
   eco: 40 shift-mode endpoints padded
   eco: 1268 pins over the slew or capacitance limit, on 166 nets
   eco: 130 drivers resized, 0 ports and 23 SRAM read-data pins buffered
   eco: scan_clock_branch3_net (sky130_fd_sc_hd__clkbuf_16, 2.304 ns at 3553 um) gets 5 of sky130_fd_sc_hd__clkbuf_16 for 23 of 23 loads
   eco: clock net clock_core_root_net left at 0.805 ns, 12 of its 19 loads in the far half
   eco: 12 nets buffered at their far loads
   eco: setup repair not needed, hold repair not needed
   eco: 87947 unchanged cells locked in legalization
   eco: 83 cells added, 141 resized or moved, 0 removed
   eco: 478 nets touched, 395 of them lose their wires

The timer's figures before the edits equal signoff_tenth's setup (+0.258 ns at ss) and function-mode hold
(+0.077 ns at ff). Its shift-mode hold on the same parasitics was -0.120, -0.181 and -0.060 ns at ss, tt and
ff, against -0.109, -0.198 and -0.078 ns in signoff_tenth.

The detailed route of the 478 nets ended clean. Markers by iteration::

   5013 1071 807 194 67 42 42 1 0
   eco_route: ECO nets, 0 markers, 1480 s

The first antenna round then found 196 violations and inserted 1,073 diodes with every other cell locked.
Its route started at 11,143 markers and stood at 1,226 after the fourth iteration (11143, 3116, 2493, 1226),
about 5 minutes an iteration. It was stopped there, since it could not end in the time left, and the
measurement below is on the clean route before it. The sign-off lines that failed::

   fail nets: 83 nets break an antenna rule: _001391_ on met3 at place19830/A (ratio 1700.88, at most 400.00), ...
   slew/func/ss_100C_1v60 fail 90 pins over; worst eco_far_buffer331672/A 1.534 ns (at most 0.75), _075467_/Y 1.534 ns (at most 0.75)
   capacitance/func/ss_100C_1v60 fail 1 pins over; worst _075467_/Y 91.08 fF (at most 86.07)
   slew/func/tt_025C_1v80 fail 2 pins over; worst eco_far_buffer331672/A 0.8907 ns (at most 0.75), _075467_/Y 0.8906 ns (at most 0.75)
   capacitance/func/tt_025C_1v80 fail 1 pins over; worst u_ring_buffer.g_bank[0].u_sram.u_macro/dout1[28] 27.79 fF (at most 27.56)
   hold/shift/ss_100C_1v60 fail -0.32715 ns (at least 0), lane0_data[15] to u_lane_rx0.capture_q[15]$_DFF_P_/D; 41 of 31637 endpoints miss, by 4.512 ns in all
   hold/shift/tt_025C_1v80 fail -0.32328 ns (at least 0), lane0_data[15] to u_lane_rx0.capture_q[15]$_DFF_P_/D; 138 of 31637 endpoints miss, by 17.05 ns in all
   hold/shift/ff_n40C_1v95 fail -0.23925 ns (at least 0), lane0_data[15] to u_lane_rx0.capture_q[15]$_DFF_P_/D; 145 of 31637 endpoints miss, by 13.75 ns in all
   removal/shift/tt_025C_1v80 fail -0.00682 ns (at least 0), rst_n to g_lane_reset[0].u_reset.stage_q[0]$_DFF_PN0_/RESET_B; 1 of 782 endpoints miss
   port_skew/shift/ss_100C_1v60/scan_clk fail 2.4392 ns (at most 1.5), ring_words0[704]$_DFF_P_/CLK at 6.105, mean 3.666; 1035 of 10400 port registers over

The ring_words0 registers came 0.7 ns later in shift mode than in signoff_tenth (6.105 against 5.411 ns),
and the shift-mode hold misses moved to lane 0 capture flops that had no pad. The worst slew pin is the
input of the buffer on the 132 um net of _075467_ (o31ai_4), whose routed load rose to 91 fF. We did not
find out why in this run.

Second run
----------

The second run left the three clock nets as they were and was otherwise the same (74 cells added, 141
resized or moved, 467 nets touched, 393 of them without wires). Its route came down as the first one did,
but the ninth iteration alone took 7.6 minutes::

   4800 1041 814 180 74 27 10 10 1

It was stopped at 07:27 in its tenth and last iteration, because a sign-off run on it could not have ended
before this record was due. It has no measured figure.

Time of each step
-----------------

.. table:: Steps, at 4 threads

   ================================================  ===========
   step                                              wall time
   ================================================  ===========
   extraction, one session per corner                35 to 39 s
   shift-mode analysis                               55 s
   ECO session (reading the database and the three   2 min 41 s
   SPEF files takes all but about 25 s of it)
   detailed route of the ECO nets (6 minutes of      24 min 40 s
   pin access, then 9 iterations)
   antenna round 1, repair_antennas                  38 s
   antenna round 1, route (stopped in its fifth      about 25 min
   iteration)
   filler and final database                         14 s
   sign-off run, six checks                          about 10 min
   ================================================  ===========

Before and after
----------------

Figures of signoff_tenth and of the sign-off run on the first run's final database (verdict SIGNOFF
PARTIAL, with placement and routing passed).

.. table:: Before and after

   ==========================  ==============================  ==============================
   item                        signoff_tenth                   eco_incremental, first run
   ==========================  ==============================  ==============================
   routing                     0 violations, no open or short  0 violations, no open or short
   placement                   passed                          passed
   antenna                     66 nets (_001391_, 1700.88)     83 nets (_001391_, 1700.88)
   slew at ss                  1,245 pins (2.308 ns)           90 pins (1.534 ns)
   slew at tt                  23 pins (1.59 ns)               2 pins (0.891 ns)
   slew at ff                  23 pins (1.096 ns)              none
   capacitance at ss           23 SRAM dout1 pins (42.35 fF)   1 pin, _075467_/Y (91.08 fF)
   capacitance at tt           none                            1 SRAM dout1 pin (27.79 fF)
   setup, function, ss         +0.258 ns                       +0.249 ns
   hold, function, ff          +0.077 ns                       +0.047 ns
   hold, shift, ss / tt / ff   -0.109 / -0.198 / -0.078 ns     -0.327 / -0.323 / -0.239 ns
   removal, shift, tt          met                             -0.007 ns on one reset flop
   scan_clk port skew, ss      1.873 ns                        2.439 ns
   clock slew at tt            72 pins (298.4 ps)              72 pins (298.1 ps)
   ==========================  ==============================  ==============================

What failed or went unchecked
-----------------------------

* No antenna round ended. The first round's route did not converge in the time it had, so the first run
  keeps 83 antenna nets, 17 more than route_tenth.
* The second run, which is what flow/maule_trg/eco.tcl now does, was not measured. We expect its
  shift-mode hold to be no worse than signoff_tenth's, because on the shift paths it only adds the pads, and
  its worst slew to stay on the scan clock branch (2.304 ns at ss). Neither was seen.
* The retry of nets named in the markers, in flow/eco_route.tcl, has not run on a route that needed it.
* The buffer on the single-load net of _075467_ cannot help, because it sits at the only load and the driver
  still drives the whole wire. A far-load buffer should be kept to nets where it takes part of the load.
* DRC, LVS and the other sign-off checks did not run on either result, nor did the four-state simulation,
  the scan shift simulation or the lane table. The crossings check in particular has not seen the delay cell
  in front of u_lane_align.u_lane3.g_sync[1].u_sync.stage_q[0].
* The ECO session ran seven times on the same inputs while it was written, with the script changing in
  between, and the steps ahead of the far-load buffers gave the same counts each time (1,268 pins on 166
  nets, 130 resized drivers, 23 SRAM buffers, 40 pads). The detailed route was not
  repeated on the same database, so its repeatability is not known.

eco_incremental_2
=================

This run took the stage to the end on route_tenth at 4 threads, antenna rounds included, and measured it
with ``signoff run signoff/maule_trg.toml --only
routing,antenna,electrical,slack,clocks,placement,crossings``. It reused the extracted parasitics and the
shift-mode list of the runs above, which were made from the same 6_route.odb. The ECO session and the route
of the ECO nets ran as in the Makefile. The antenna rounds ran in a second session on the 6_eco_route.odb that
the first one wrote, with the antenna part of flow/eco_route.tcl unchanged, because that part was written
while the ECO nets were being routed. Then came flow/finish.tcl with FINAL_SOURCE=6_eco_route.odb and
flow/gds.py.

Cause and fix
-------------

The ECO session has two changes. A synchronizer's first stage gets no shift-mode pad, since the crossing
check wants the launching register to drive it directly. The synchronizer modules name their chain
stage_q, so eco_setup.tcl lists the pattern ``*stage_q[0]*``. A net that keeps a slew miss after resizing
gets no far-load buffer when the far half of its reach holds one load, because a buffer there leaves the
driver with the whole wire (the _022877_ net of the first run). Three nets were left so::

   eco: synchronizer input u_lane_align.u_lane3.g_sync[1].u_sync.stage_q[0]$_DFF_PN0_/D left with -0.018 ns of shift-mode hold slack
   eco: synchronizer input u_lane_align.u_lane3.g_sync[0].u_sync.stage_q[0]$_DFF_PN0_/D left with 0.029 ns of shift-mode hold slack
   eco: 38 shift-mode endpoints padded, 2 synchronizer inputs left
   eco: _022877_ (sky130_fd_sc_hd__o31ai_4, 0.829 ns at 132 um) left, since its far half holds one load
   eco: 69 cells added, 141 resized or moved, 0 removed
   eco: 457 nets touched, 388 of them lose their wires

The antenna round of the first run failed because repair_antennas takes the wires off every net that it
repairs. Its 196 nets are the longest in the block, and routing them again among the others started at
11,143 markers. The rounds now read check_antennas, which names each gate pin over a ratio, and put one
diode_2 beside that pin with every other cell locked. The net keeps its wires, so the router only adds a
stub. On the first run's clean route this took 83 nets down to 39 in one round. Each of the 39 already had
a diode or a driver's diffusion on the layer, and ratios of 5,000 to 10,000 against limits of 3,100 to
7,200. For example, the SCD pin of a sdfxtp_1 (0.159 um2 of gate) hangs off about 700 um of met3, and no
practical number of diodes covers that. Such a pin gets a buf_8 beside it in the next round, so the long
wire ends on a gate 4.7 times larger. In a trial on the first run's route, 39 buffers took the 39 nets to 0
in one round (579 s, markers 714, 79, 72, 0).

In this run both rounds ended clean::

   eco_route: antenna round 1, 85 nets, 97 diodes and 0 buffers, at most 18.7 um from their gates, 35 s
   eco_route: antenna round 1, 0 markers, 788 s
   eco_route: antenna round 2, 43 nets, 0 diodes and 43 buffers, at most 20.6 um from their gates, 31 s
   eco_route: antenna round 2, 0 markers, 507 s
   eco_route: 0 nets over an antenna ratio, after 97 diodes and 43 buffers

Markers by iteration were 4777, 991, 793, 174, 78, 53, 33, 33, 0 for the ECO nets, then 1607, 166, 126,
10, 10, 0 and 1245, 112, 122, 6, 3, 3, 0 for the two antenna rounds. The sign-off's antenna check found no
net, and its only failing item is the pending row for antennas, which now covers nothing::

   fail pending/*: nothing fails under the pending row maule_trg:antenna: remove the row

Three of the 43 buffers went on scan_clock_branch1_net to scan_clock_branch3_net, in front of the lane
clock muxes, which breaks the rule that the ECO leaves clock nets alone. The slew misses at ss also rose
from 90 pins in the first run to 217. Of the new ones, the scan clock branches and four long nets of
placement buffers that got a diode and then a buf_8 (net25834, net25837, net19682, pixel_threshold[8]) come
from the antenna rounds. The others, such as net28136 (buf_6, 16 antenna diodes, 0.82 ns), were not touched
by the ECO and lie on the edge of the limit. We did not find out which of their wires changed.

.. table:: eco_incremental_2 against signoff_tenth and the first run

   ==========================  ==========================  ==========================  ==========================
   item                        signoff_tenth               first run                   eco_incremental_2
   ==========================  ==========================  ==========================  ==========================
   routing                     0 violations                0 violations                0 violations
   placement                   passed                      passed                      passed
   crossings                   10 of 10 passed             not run                     10 of 10 passed
   antenna                     66 nets                     83 nets                     0 nets
   slew at ss                  1,245 pins (2.308 ns)       90 pins (1.534 ns)          217 pins (1.654 ns)
   slew at tt / ff             23 / 23 pins                2 pins / none               24 / 24 pins
   capacitance at ss           23 SRAM pins (42.35 fF)     1 pin (91.08 fF)            1 SRAM pin (28.56 fF)
   setup, function, ss         +0.258 ns                   +0.249 ns                   +0.241 ns
   hold, function, ff          +0.077 ns                   +0.047 ns                   +0.047 ns
   hold, shift, ss / tt / ff   -0.109 / -0.198 / -0.078    -0.327 / -0.323 / -0.239    +0.144 / -0.005 / -0.014
   scan_clk port skew, ss      1.873 ns                    2.439 ns                    1.560 ns
   clock slew at tt            72 pins (298.4 ps)          72 pins (298.1 ps)          72 pins (298.1 ps)
   ==========================  ==========================  ==========================  ==========================

The only shift-mode hold miss left is the unpadded synchronizer input
(u_lane_align.u_lane3.g_sync[1].u_sync.data_in to stage_q[0], -0.014 ns at ff). The scan clock port skew
and the shift-mode hold of this run were measured with the three buffers on the scan clock branches, so
they do not show what the stage gives without them.

eco_incremental_3
=================

Clock nets now get no antenna buffer. A clock pin that still breaks the rule with its diode is printed and
left, and a round with nothing to place ends the rounds. This run repeated only the antenna session, from
the route of the ECO nets that eco_incremental_2 wrote, followed by flow/finish.tcl, flow/gds.py and the same
sign-off run.

Its first round repeated that of eco_incremental_2 exactly (85 nets, 97 diodes, markers 1607, 166, 126, 10,
10, 0), so the round is repeatable at 4 threads. The rounds::

   eco_route: antenna round 1, 85 nets, 97 diodes and 0 buffers, at most 18.7 um from their gates, 38 s
   eco_route: antenna round 1, 0 markers, 727 s
   eco_route: clock net scan_clock_branch3_net left with its diode at u_rx_clock0_mux.u_cell/A1
   eco_route: clock net scan_clock_branch2_net left with its diode at u_rx_clock1_mux.u_cell/A1
   eco_route: clock net scan_clock_branch1_net left with its diode at u_rx_clock2_mux.u_cell/A1
   eco_route: antenna round 2, 43 nets, 0 diodes and 40 buffers, at most 20.6 um from their gates, 32 s
   eco_route: antenna round 2, 0 markers, 580 s
   eco_route: antenna round 3, 4 nets, 1 diodes and 0 buffers, at most 0.9 um from their gates, 33 s
   eco_route: antenna round 3, 0 markers, 473 s
   eco_route: 4 nets over an antenna ratio, after 98 diodes and 40 buffers

The four nets left are the three scan clock branches into the lane clock muxes (ratios 10,600 to 13,100,
each with its diode) and net28824 into hold_pad91/A. The last one broke the rule only after the reroute of
round 2, got its diode in round 3, and would get a buffer in a fourth round, which eco_antenna_rounds (3)
did not allow.

The sign-off lines that failed, with the pending notes cut off::

   nets: 4 nets break an antenna rule: scan_clock_branch3_net on met3 at u_rx_clock0_mux.u_cell/A1 (ratio 11488.86, at most 6599.24), net28824 on met3 at hold_pad91/A (ratio 3729.27, at most 2952.08), ...
   slew/func/ss_100C_1v60: 232 pins over; worst ANTENNA_1959/DIODE 2.357 ns (at most 0.75)
   capacitance/func/ss_100C_1v60: 1 pins over; worst u_ring_buffer.g_bank[0].u_sram.u_macro/dout1[19] 28.56 fF (at most 27.56)
   slew/func/tt_025C_1v80: 48 pins over; worst ANTENNA_1959/DIODE 1.638 ns (at most 0.75)
   hold/shift/tt_025C_1v80: -0.015264 ns (at least 0), u_lane_align.u_lane3.g_sync[1].u_sync.data_in$_DFF_PN0_/Q to u_lane_align.u_lane3.g_sync[1].u_sync.stage_q[0]$_DFF_PN0_/D; 1 of 31637 endpoints miss
   hold/shift/ff_n40C_1v95: -0.019084 ns (at least 0), same path; 1 of 31637 endpoints miss
   port_skew/shift/ss_100C_1v60/scan_clk: 1.8371 ns (at most 1.5), ring_words0[704]$_DFF_P_/CLK at 5.394, mean 3.557

Without the clock buffers the scan clock port skew is back near signoff_tenth's figure, and the worst slew is
again on the diodes of scan_clock_branch3_net. The shift-mode hold misses of signoff_tenth are gone, apart
from the synchronizer input that the ECO must not pad.

.. table:: eco_incremental_3 against signoff_tenth

   ==========================  ==============================  ==============================
   item                        signoff_tenth                   eco_incremental_3
   ==========================  ==============================  ==============================
   routing                     0 violations, no open or short  0 violations, no open or short
   placement                   passed                          passed
   crossings                   10 of 10 passed                 10 of 10 passed
   antenna                     66 nets                         4 nets (3 scan clock branches)
   slew at ss                  1,245 pins (2.308 ns)           232 pins (2.357 ns)
   slew at tt / ff             23 / 23 pins                    48 / 24 pins
   capacitance at ss           23 SRAM pins (42.35 fF)         1 SRAM pin (28.56 fF)
   setup, function, ss         +0.258 ns                       +0.241 ns
   hold, function, ff          +0.077 ns                       +0.047 ns
   hold, shift, ss / tt / ff   -0.109 / -0.198 / -0.078 ns     +0.121 / -0.015 / -0.019 ns
   shift hold misses, tt       28 endpoints                    1 endpoint
   scan_clk port skew, ss      1.873 ns                        1.837 ns
   clock slew at tt            72 pins (298.4 ps)              72 pins (298.3 ps)
   ==========================  ==============================  ==============================

Time of each step, runs 2 and 3
-------------------------------

.. table:: Steps, at 4 threads, with other builds on the machine

   ==============================================  ===========
   step                                            wall time
   ==============================================  ===========
   extraction and shift-mode analysis              not run again
   ECO session                                     2 min 55 s
   route of the ECO nets (457 nets, 9 iterations)  25 min 24 s
   antenna session, eco_incremental_2 (2 rounds)   24 min 8 s
   antenna session, eco_incremental_3 (3 rounds)   33 min 5 s
   one antenna round, placing                      31 to 38 s
   one antenna round, route                        7 min 53 s to 13 min 8 s
   filler and final database                       9 s
   GDS                                             8 s
   sign-off run, seven checks                      6 to 7 min
   ==============================================  ===========

Each route call spends about six minutes on pin access before its first iteration, whatever the size of
the change, so a round costs at least that.

What failed or went unchecked
-----------------------------

* Four antenna nets are left. The three scan clock branches need a fix in the clock tree stage, where the
  scan clock is being rebuilt. net28824 needs a fourth round, which has not run.
* Slew at ss got worse than in the first run (90 pins). Part of it is on long nets of placement buffers
  that already carried many antenna diodes and now carry the ECO's diode and buf_8 as well (for example
  net25837, 1.12 ns in eco_incremental_2). The slew repair runs before the antenna rounds and does not see
  them. A driver resize inside the antenna round has not been tried.
* The function-mode hold at ff fell from +0.077 to +0.047 ns, and setup at ss from +0.258 to +0.241 ns. We
  did not look for the paths that moved.
* The antenna rounds ran in a session of their own after the route of the ECO nets, and not in the one
  session that flow/eco_route.tcl makes. The code was the same.
* DRC, LVS and the other sign-off checks did not run, nor did the four-state simulation, the scan shift
  simulation, the lane table or the sustained workload. The 40 antenna buffers of eco_incremental_3 sit on
  scan (SCD) connections among others, and the scan shift simulation has not seen them.
* The route of the ECO nets ran once, so only the antenna round was seen to repeat.

eco_incremental_4: a slew pass after the antenna rounds
-------------------------------------------------------

This trial started from eco_incremental_3's routed database at 4 threads.
It is not in the flow. We compared the ss parasitics that the sign-off
extracted for signoff_tenth and for eco_incremental_3 on the 22 signal nets
(144 pins) over the slew limit. The other 88 pins are on the three scan
clock branches and clock_core_root_net. The signal nets fall into four
groups:

.. table:: Signal nets over the limit after eco_incremental_3

   ==========================================  ====  ====================================================
   cause                                       nets  example
   ==========================================  ====  ====================================================
   loads added by the antenna rounds           4     net25837: 78.5 to 228.5 fF, 443 to 1,298 ohm, 1.130 ns
   routed again after a resize or buffer       7     net28136: 1,039 to 1,966 ohm on its new route
   left at the largest size or one far load    3     _007318_, already over in signoff_tenth
   same wires, more coupling from ECO wires    8     net28945: coupling 15.9 to 32.3 fF, 0.751 ns
   ==========================================  ====  ====================================================

The last group kept its resistance to the ohm. Wires of the ECO laid
beside these nets raised their coupling by 2 to 16 fF, which took them from
just under the limit to 0.751 to 0.761 ns. The ECO's own extraction gives
the same slews as the sign-off (net25837 1.129 against 1.130 ns).

A resize-only pass on the same rules as the ECO resized 14 drivers and
rerouted 35 nets. Its route was clean in 710 s (715, 118, 77, 10, 9, 9, 0
markers). Adding a buf_8 beside the driver on the 8 nets already at their
largest size gave a clean route in 1,162 s. The sign-off lines
(routing, placement and crossings passed in every run):

.. table:: Slew pass, sign-off figures

   ===========================  =================  =============  ===================
   item                         eco_incremental_3  resize only    resize and buffers
   ===========================  =================  =============  ===================
   slew at ss                   232 pins           119            89
   slew at tt, ff               48, 24             48, 24         48, 24
   antenna nets                 4                  6              8
   setup at ss                  +0.241 ns          +0.239 ns      +0.244 ns
   function-mode hold at ff     +0.047 ns          +0.047 ns      +0.047 ns
   ===========================  =================  =============  ===================

Three things failed, so the pass stays out of flow/eco_route.tcl. OpenRCX in
the routing session left the detailed router stopping on DRT-1010
(non-orthogonal wire) on nets the pass never touched, so the pass needs a
separate extraction stage between the ECO route and the finish.
insert_buffer refused mixed extracted and estimated parasitics (EST-0104),
so the buffer variant had to estimate parasitics again before it could
insert any buffer. An antenna round after the resize-only pass stopped
three times on ``invalid command name "NULL"`` in the antenna loop, and the
cause was not found. DRC, LVS and the scan and four-state simulations were
not run on these databases.

eco_incremental_5: two passes, on route_eleventh
================================================

This section covers the ECO of commits 3431779 to 30eab99, run by ``make
signoff`` at 8 threads on route_eleventh's main route (runs/route_eleventh.rst).

Changes
-------

* **Two passes.** The second pass starts from the first pass's route and
  runs the same steps: extraction at each corner in sessions of its own, the
  shift-mode analysis, the ECO session, then the route and the antenna
  rounds. This puts the extraction in a stage of its own, where
  eco_incremental_4's slew pass had it inside the routing session
  (DRT-1010). Each pass names its folder, databases and new cells by its
  number. The crash of eco_incremental_4's antenna round
  (``invalid command name "NULL"``) matches a second session that creates
  ``eco_antenna_diode0`` again. dbInst_create refuses a name that a cell
  already has and returns NULL. This cause was found by reading the script,
  and the crash was not run again.
* **Slew limit in ns.** This OpenSTA gives ``sta::max_slew_check_limit`` in
  ns, and the ECO converted it again as if it were in seconds. Its limit was
  then 7.5e8 ns, so every net counted as fixed after its first larger size,
  and no resize was checked against the limit. This applies to every
  earlier ECO run in this file. The ECO now reads the value as it comes and
  stops if it is not between 0.05 and 5 ns.
* **Buffer beside the driver.** A net whose far half holds one load used to
  be left as it was. Now it gets a buf_8 beside its driver, so the driver
  drives only the buffer's input.
* **Synchronizer inputs padded.** The ECO had left the first stage of each
  synchronizer without a shift-mode pad, on the assumption that the
  crossing check needs the launching register to drive that stage
  directly. To test this, a dlygate4sd3_1 was put by odb between
  ``u_lane_align.u_lane3.g_sync[3].u_sync.data_in`` and ``stage_q[0]`` in
  route_eleventh's final database (without the ECO), and
  ``signoff run --only crossings`` ran on it. The check passed and listed
  that crossing as ``synchroniser/apply_request``. The first stages now get
  their pads like any other endpoint. On route_eleventh, four of lane 3's
  pointer synchronizers missed shift-mode hold by up to 0.128 ns at tt.
* **Restart at a pin without an access point.** On route_eleventh the
  route of the ECO nets stopped twice at the same place, in its second
  iteration::

     [ERROR DRT-1231] Pin mismatch_mask\[135\]$_DFF_PN0_/RESET_B does not have access point

  That cell and its neighbours did not move, and the net (net23277, a
  placement buffer's reset net) kept its wires. The router computes pin
  access again in each call. Our reading, which we did not confirm, is that
  the access point where the kept wire meets the pin is no longer among the
  new ones. flow/eco_route.tcl now catches the error, reads the pin from the
  call's log, removes that net's wires and starts the route again, at most
  ten times. Each restart costs about eight minutes.

A 10% slew margin (not kept)
----------------------------

The first run of the two-pass ECO repaired slew to 0.675 ns, 10% under the
limit, so that nets which later gain load from antenna diodes or from
coupling to new wires would still pass. That took in 2,554 pins on 428 nets:
372 resized drivers and 33 buffers, with 1,186 nets touched and 1,081 of
them without wires. Their route came down from 15,797 markers to 4,750 in ten
iterations and levelled off from the fifth (5,072, 4,985, 4,901, 4,883,
4,865, 4,843, 4,750). Most markers were met1 shorts between rerouted nets of
resized placement buffers and the pins of their neighbours. For example,
net26596 (buf_4, 8 loads) had 34 markers along y = 1,013 um. The retry then
removed the wires of the 1,913 nets that the markers named, and started at
28,167 markers. It was stopped there. The first pass now repairs to the
limit, as before (eco_slew_margin 0.0), and leaves what the later load and
coupling add to the second pass.

The first pass at the limit
---------------------------

Repaired to the limit, the first pass found 1,193 pins on 172 nets, resized
142 drivers, buffered the 22 SRAM read-data pins and 8 nets (4 of them
beside their drivers), and padded 45 shift-mode endpoints, the four lane 3
synchronizer inputs among them. It touched 501 nets, 425 of them without
wires. With ten iterations the route stopped at DRT-1231, started again
without net23277's wires, and came down to 2,495 markers::

   8032 3833 3515 2907 2754 2630 2589 2579 2573 2543 2495

Routing the 941 nets named in those markers again from their guides started
at 16,756 markers and stood at 4,193 after four iterations, when it was
stopped. A second run with the same edits and up to 40 iterations a call
(commit f4c1c4f) gave the same first ten iterations and then 2,491 markers
at every one of the 30 iterations after them. A marker that no iteration
moves points at shapes that the router cannot change, but we have not yet
found which. The markers were mostly met1 shorts (1,904 shorts and 358
spacing markers of 2,495). They were densest in the centre band between the
SRAM rows (y = 800 to 1,200 um), and 86 of them name the supply nets
vccd1 or vssd1.

What failed or went unchecked
-----------------------------

* The ECO's route did not end clean on route_eleventh, so make signoff now
  finishes the block from the main route (ECO ?= 0) and the release has no
  ECO. The ECO's pass 2 and its antenna rounds did not run on this route.
* The cause of the markers that stay is not known. A first comparison with
  the 227 cells that the ECO added (76) or resized or moved (151) found 528
  of the 2,495 markers within 5 um of such a cell, 1,127 within 20 um and
  2,285 within 100 um. So the markers gather near the edits but mostly not
  on them. The comparison with the power grid's shapes on met1 has not been
  done.
* The DRT-1231 restart cleared the stop in every run, but the reading of
  its cause is not confirmed.

eco_incremental_6: where the markers lie, and the whole block routed again
==========================================================================

This trial ran on route_eleventh's databases as the rebuild of runs/rebuild_twelfth.rst left them, in a build
folder of its own at 6 threads, while route_thirteenth's detailed route ran beside it at 8 threads. The ECO
session was flow/maule_trg/eco.tcl of commit 45b16b1, unchanged, with the extracted parasitics and the
shift-mode list of rebuild_twelfth. Its edits were those of eco_incremental_5: 501 ECO nets and 227 added or
changed cells.

Where the markers lie
---------------------

The route of the ECO nets alone (flow/eco_route.tcl of 45b16b1 with 12 iterations a call and no retry)
stopped once on DRT-1231 at the same pin as before, started again, and repeated eco_incremental_5 marker for
marker: 8032, 3833, 3515, 2907, 2754, 2630, 2589, 2579, 2573, 2543, 2495, 2491, 2491. So the route repeats at
6 threads as at 8. scripts/eco_sets.tcl listed the ECO's nets and cells, and scripts/eco_markers.py sorted
the 2,491 markers of the final report by what they name::

   2491 markers
     1997  ECO net and kept net
      385  ECO net
       86  ECO net and supply net
       13  added or changed cell and kept net
       10  ECO net and other cell
     1358  Short on met1, 301 on met2, 217 on met3; 223 met1 spacing
     1165  at y = 800 to 1,000 um, 540 at 1,000 to 1,200, 402 at 200 to 400

Four markers in five are an ECO net laid over a net that kept its wires. In 838 kept nets named this way,
no iteration took the kept wires away, so the ECO nets had no room in the crowded centre band and the count
stood still. The cause of the standing markers is therefore the split itself: the router moves only what
it routes, and the ECO nets need tracks that kept nets hold. On route_tenth (eco_incremental_2) the same
split ended clean, because that block had the room.

The whole block routed again
----------------------------

The ECO session's database was then routed with every signal and clock net's wires removed (78,071 nets
more than the ECO's 501), each net on its guide: the kept nets on the main route's guides, the ECO nets on
those of the ECO's incremental global route. This is what ``eco_route_all 1`` in flow/maule_trg/eco_setup.tcl
now does. Markers by iteration::

   80375 56167 51997 19743 9058 5315 3517 2469 1872 1587 691 490 343 203 131 117 89 89 54 39 32 30 30
   28 28 28 23 8 8 0
   eco_route: ECO nets, 0 markers, 7267 s

The route ended clean after 30 iterations in 2 h 1 min. route_eleventh's main route was clean after 15
(runs/route_eleventh.rst), and route_thirteenth's, beside this trial, after 17. The first antenna round then
put 217 diodes beside the gates of 190 nets, and the route of their stubs, with every other wire kept, came
down from 9,659 markers to 0 in 15 iterations (2,134 s). The second round gave 34 nets 11 diodes and 25
buffers.
The second round's route ended clean as well (918 s), and the stage closed with no net over an antenna ratio,
after 228 diodes and 25 buffers.

Sign-off on the result
----------------------

flow/finish.tcl (FINAL_SOURCE=6_eco_route.odb) and flow/gds.py ran on the trial's database, and then
``signoff run signoff/maule_trg.toml --only routing,antenna,electrical,slack,clocks,placement,crossings``.
routing (no violation, open or short), placement, crossings (10 of 10) and clocks (25 of 25) passed.
antenna and slack failed only on their pending rows, which cover nothing now.

.. table:: eco_incremental_6 against signoff_eleventh (route_eleventh without the ECO)

   ==========================  ==================================  ==================================
   item                        signoff_eleventh                    eco_incremental_6
   ==========================  ==================================  ==================================
   routing                     0 violations, no open or short      0 violations, no open or short
   antenna                     56 nets                             0 nets
   slew at ss                  1,171 pins (1.062 ns)               212 pins (1.262 ns)
   slew at tt / ff             met / met                           met / met
   SRAM read load, ss/tt/ff    22 / 14 / 4 pins (37.22 fF)         6 / 2 / 1 pins (33.6 fF)
   setup, function, ss         +0.272 ns                           +0.307 ns
   hold, function, ff          +0.085 ns                           +0.089 ns
   hold, shift, ss / tt / ff   -0.057 / -0.128 / -0.086 ns         +0.285 / +0.122 / +0.065 ns
   scan_clk port skew, ss      1.063 ns                            1.162 ns
   clock slew at tt            121.4 ps                            119.8 ps
   ==========================  ==================================  ==================================

The worst slew pin is eco_hold_pad2931367/A, the shift-mode pad that the ECO put on shadow_config[31]
(1.262 ns at ss, the driver's Q at 1.261 ns). The ECO session had listed that net among its detours (600 um
of guide for a 59 um box), so the pad's net took the long way round, and the full route follows its guide.
The SRAM pin left worst is bank 1's dout1[0] at 33.6 fF. This is what the ECO's second pass is for: it
extracts the routed result again and repairs what the antenna rounds and the new wires put over a limit.

What failed or went unchecked
-----------------------------

* The trial ran ``eco_route_all`` as an environment setting of the trial's copy of flow/eco_route.tcl; the
  committed setting in flow/maule_trg/eco_setup.tcl runs the same code. The committed flow has not run the
  whole stage by make.
* DRC, LVS, the equivalence and other logic checks, the four-state and scan shift simulations and the lane
  table did not run on either pass's result.
* The ECO nets whose incremental global route detoured (28 of them) keep those guides in the full route.

The second pass
---------------

The second pass (ECO=2, flow/maule_trg/eco_setup.tcl of 1fb5a2c) then ran on the first pass's result in the
same build: extraction at ss, tt and ff from the first pass's routes, and the ECO session on them. It
touched 117 nets, added 13 cells and resized 34. With only those nets' wires removed and every other wire
kept, the incremental route ended with 0 markers (1,636 s), and its one antenna round put 3 diodes and
ended clean, with no net over an antenna ratio. Only the first pass now routes the whole block again
(``eco_route_all`` is 1 in the first pass and 0 in the second).

What failed or went unchecked in the second pass
------------------------------------------------

* The sign-off subset on the second pass's result was started, and the machine that held the build was
  replaced before its report was read. The second pass has no slew, SRAM-load or slack figure, and whether
  it clears the 212 slew pins and 6 SRAM pins of the first pass is not known.
* Neither pass has run on a route from an empty build folder by ``make``.
