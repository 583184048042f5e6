route_thirteenth and signoff_thirteenth: trial M's clock trees routed and signed off
====================================================================================

This is the first routed build of the clock trees of trial M (``fast_trees 1`` in flow/maule_trg/clock.tcl,
runs/cts_fifth.rst): a clkinv_16 root and trunk, and each clock mux at its loads behind a pin buffer.

How it was built
----------------

``make route`` ran at 8 threads at commit 45b16b1 in the project checkout. The build folder held
rebuild_twelfth's stages. Synthesis, floorplan and grid had the same inputs and were skipped by their content
hashes. Global placement and placement ran again, because func.sdc had changed since rebuild_twelfth, and came
out byte for byte equal to trial M's databases, which were built from the older func.sdc. The clock tree and
shift-mode hold stages then wrote 5_cts.odb and 5_hold.odb byte for byte equal to trial M's. The global route
stage had started when it was stopped, and trial M's 6_global.odb was put in its place: trial M made it with
the same flow/global_route.tcl and setup at 8 threads from a byte-identical 5_hold.odb, and every earlier
stage of this build had repeated byte for byte. This saved about 25 minutes. It means that the global route
of this build was not rerun from its inputs, and a clean build has to confirm it. The detour guides and the
detailed route ran by make.

``make signoff SIGNOFF_FLAGS=--record`` then ran at commit 0cebdc3 with ECO=0, so the block was finished from
the main route. 0cebdc3 changes no input of any stage up to the route. Other builds shared the machine while
it ran.

Clock trees and global route
----------------------------

From the stage logs::

   clock: trunk from 3143 to 728 um, cut at 1935 um
   clock: clk_core tree of 16 tap, 53 branch and 399 leaf buffers
   clock: u_rx_clock0_mux.u_cell test input at 1.69 ns, rx_clk0 tree below it 2.18 ns, core mean 2.74 ns
   Total          1811806        717061           39.58%             4 /  2 / 195
   [INFO RSZ-0034] Found 528 slew violations.
   [INFO RSZ-0038] Inserted 595 buffers in 573 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   6_global slow setup_wns -0.438 setup_tns -2.102 hold_wns 0.051

The overflow is 195 (met3 102, met2 48, met4 35, met1 10), against 233 on route_eleventh. The detour guides
gave 637 nets a shorter guide (370,306 um of guide less).

Detailed route and antenna rounds
---------------------------------

The first route was clean after 17 iterations (59,293 markers at the first, then 36,029, 34,207, 12,542 and
so on down to 6, 6, 0). The two antenna rounds found 2,071 and then 396 violations, inserted 7,829 and then
1,841 diodes, and each route ended clean (21 and 19 iterations). Detailed routing took 3 h 10 min from the
end of the detour guides.

Sign-off
--------

The verdict line::

   SIGNOFF FAIL maule_trg (not signed off): 26 passed; failed: rebuilt; open: antenna, slack, electrical; not applicable: frozen, levels, faults, record

rebuilt failed because the committed LEF and Liberty views were those of route_eleventh. They now come from
this run's ``make views``. antenna, slack and electrical are the pending rows. Every other check passed,
DRC, LVS and equivalence among them. The project's own checks in make signoff all passed: the four-state
simulation (368 checks), the scan shift simulation (16 chains, 1,464 shift cycles), the lane table (120
items, runs/lane_table_thirteenth.rst) and the sustained workload (100% throughput and 24 cycles of latency
on RTL and on the routed netlist).

.. table:: signoff_thirteenth against signoff_eleventh

   ===============================  ===================================  ===================================
   item                             signoff_eleventh                     signoff_thirteenth
   ===============================  ===================================  ===================================
   clk_core insertion at ss         3.115 to 3.681 ns (3.5 allowed)      2.806 to 3.372 ns
   clk_core skew at ss              0.566 ns                             0.566 ns
   SRAM clock lead at ss / ff       -0.034 / -0.025 ns                   -0.041 / -0.027 ns
   lane insertion at ss, latest     2.491 ns (lane 0)                    2.807 ns (lane 1; 3.0 allowed)
   lane hold at the pins, ss        +0.341 ns (lane 1)                   +0.006 ns (lane 1)
   setup, function, ss / tt / ff    +0.272 / +3.483 / +3.718 ns          +0.173 / +3.532 / +3.754 ns
   hold, function, ss / tt / ff     +0.288 / +0.153 / +0.085 ns          +0.006 / +0.150 / +0.078 ns
   hold, shift, ss / tt / ff        -0.057 / -0.128 / -0.086 ns          +0.299 / +0.042 / -0.004 ns
   scan_clk port skew, ss           1.063 ns                             1.070 ns
   clock pin slew at tt             121.4 ps                             127.4 ps
   global-route overflow            233                                  195
   antenna                          56 nets                              49 nets
   slew at ss                       1,171 pins (1.062 ns)                928 pins (1.324 ns)
   slew at tt                       met                                  1 pin (place22755/A, 0.844 ns)
   SRAM read load, ss / tt / ff     22 / 14 / 4 pins (37.22 fF)          18 / 11 / 1 pins (33.85 fF)
   power at tt, IR drop             153.6 mW, 0.36%                      153.6 mW, 0.36%
   ===============================  ===================================  ===================================

The clk_core tree is within its target at ss for the first time: the inverter root and trunk took 0.31 ns off
the latest register. The lanes' clocks came later with it, because each lane's mux now sits at its loads
behind a pin buffer. Lane 1's hold at its pins is +0.006 ns at ss and lane 0's +0.021 ns, so the lane
interface is met with almost no margin at ss (runs/lane_table_thirteenth.rst). The worst function-mode hold
at ss is that lane 1 input.

The shift-mode hold misses are two endpoints at ff, lane 3's pointer synchronizer g_sync[3] from its data_in
flop into stage_q[0] (-0.004 ns). The worst slew pins at ss are _075788_/A and the Y pin of _075787_ that
drives it (1.324 ns). The antenna net worst over its ratio is net30056 at delayed_pair[172]/SCD on met3
(12,134 against 6,460).

Open after this run
-------------------

* antenna (49 nets), slew at ss and tt, SRAM read load, and shift-mode hold at ff. The ECO's first pass on
  this route (with ``eco_route_all 1``) was running when this was written.
* Global-route overflow, 195.
* The global route stage of this build came from trial M's build, as said above.
