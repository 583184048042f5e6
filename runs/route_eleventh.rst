route_eleventh: make signoff of commit 51c91a7 from an empty build folder
=========================================================================

``make signoff`` ran at 8 threads in a clone of commit 51c91a7 whose
``build/`` pointed to an empty folder. The stages through global placement
had been built there from commit f9ecb2b, and placement from commit
d135940. Neither commit changes an input of those stages, so make skipped
them under 51c91a7 by their content hashes. The synthesized netlist and the
floorplan, grid, global placement and placement databases are byte for byte
those of route_tenth (equal MD5 sums), so synthesis, placement and the scan
stitch repeat exactly at 8 threads.

Clock trees
-----------

The clock tree stage (flow/maule_trg/clock.tcl of cts_fourth_13) moved lane
0's reset synchronizer beside its registers and built the trunk in two
stretches::

   clock: g_lane_reset\[0\].u_reset moved 496 um to 1732.8 106.3, beside the 7 registers it releases
   clock: trunk from 3143 to 728 um, cut at 1935 um
   clock: clk_core tree of 16 tap, 53 branch and 399 leaf buffers
   clock: scan spine of 3529 um in 2 segments
   clock: u_rx_clock0_mux.u_cell test input at 1.63 ns, rx_clk0 tree below it 2.57 ns, core mean 2.97 ns
   5_cts slow setup_wns 0.224 setup_tns 0.000 hold_wns 0.100
   5_cts fast setup_wns 3.775 setup_tns 0.000 hold_wns 0.107
   5_hold_shift slow setup_wns 12.411 setup_tns 0.000 hold_wns 0.186
   5_hold_shift fast setup_wns 22.967 setup_tns 0.000 hold_wns 0.050

Global route
------------

The overflow fell from 291 on route_tenth to 233. The repair on the global
routes left setup at -0.726 ns at ss, against -0.373 ns on route_tenth at
the same point::

   Total          1811808        717123           39.58%             4 /  4 / 233
   [INFO RSZ-0034] Found 530 slew violations.
   [INFO RSZ-0038] Inserted 578 buffers in 573 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   6_global slow setup_wns -0.726 setup_tns -5.303 hold_wns 0.294
   6_global fast setup_wns 3.748 setup_tns 0.000 hold_wns 0.092

The detour guides gave 675 nets a shorter guide (424,626 um of guide less),
against 605 on route_tenth.

Not yet run
-----------

Detailed routing started at 09:12 with the main route's two antenna rounds.
Its first iteration ended at 59,439 markers. The ECO stage, the finish,
the views and the sign-off with the project's checks have not run yet. Under
commit 01907c7 the same build goes on from the main route through the ECO
stage, because no input of the earlier stages changes.
