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

Detailed route and antenna rounds
---------------------------------

Detailed routing started at 09:12 and the route stage ended at 11:40. The
first route was clean after 15 iterations (59,439 markers at the first,
then 36,494, 34,499, 12,536 and so on down to 25, 25, 0). The main route's
two antenna rounds then ran as on route_tenth::

   [INFO GRT-0012] Found 2061 antenna violations.
   [INFO GRT-0015] Inserted 7741 diodes.
   (route clean after 19 iterations, 67,952 markers at the first)
   [INFO GRT-0012] Found 408 antenna violations.
   [INFO GRT-0015] Inserted 1975 diodes.
   (route clean after 17 iterations, 24,275 markers at the first)
   [INFO ANT-0002] Found 56 net violations.
   6_route slow setup_wns -0.328 setup_tns -1.229 hold_wns 0.224
   6_route fast setup_wns 3.736 setup_tns 0.000 hold_wns 0.030

The slack lines are the route stage's placement estimate. Extraction gives
+0.272 ns at ss (below).

Sign-off without the ECO (interrupted)
--------------------------------------

With commit 51c91a7's Makefile (ECO = 0 by default then) make went on from
6_route.odb to the finish, the views and ``signoff run``. The session ended
while DRC was running, so the run has no verdict and no report.json. The
lines that had been printed (signoff log, kept outside the repository):

.. table:: Checks that ended, on 6_route.odb without the ECO

   ==========  ===========  ====================================================================
   check       result       what failed
   ==========  ===========  ====================================================================
   rebuilt     FAIL         the committed views are route_tenth's (expected until new views)
   antenna     open         56 nets, worst net25301 at _069001_/A1 (ratio 725, at most 400)
   electrical  open         slew at ss 1,171 pins (worst 1.062 ns, on antenna diodes);
                            SRAM dout1 load at ss 22 pins (worst 37.22 fF against 27.56)
   slack       open         shift-mode hold -0.057 / -0.128 / -0.086 ns at ss / tt / ff, from
                            u_lane_align.u_lane3.g_sync[3].u_sync.data_in into stage_q[0]
   clocks      FAIL         every clock item passed; the only failure is the pending row
                            maule_trg:clocks, which now covers nothing
   ==========  ===========  ====================================================================

Passed: design, size, structure, bench, equiv, crossings, placement,
coverage, grid, gatesim, macros, parasitics, corners, power, mutants,
routing, constrained, exceptions, sdc, ir, rtl and lvs. From the timing
reports of that run, function-mode setup is +0.272 ns at ss, +3.483 at tt
and +3.718 at ff, and function-mode hold +0.288, +0.153 and +0.085 ns.

So the new clock trees closed the clock items of signoff_tenth: clock pin
slew at tt, and the scan_clk port skew in shift mode.

Lane table on this route
------------------------

scripts/lane_table.tcl ran on the same final database with the parasitics
that the interrupted sign-off had extracted. Every lane item passes at ss
and ff (insertion 1.96 to 2.49 ns at ss, capture skew at most 0.076 ns,
setup slack at least 2.597 ns and hold slack at least 0.341 ns). clk_core
misses one item:

.. table:: clk_core on route_eleventh without the ECO (ns)

   ======  =============  =============  ==============  =====  =========
   corner  insertion min  insertion max  insertion mean  skew   SRAM lead
   ======  =============  =============  ==============  =====  =========
   slow    3.115          **3.681**      3.376           0.566  -0.034
   fast    1.140          1.349          1.241           0.209  -0.025
   ======  =============  =============  ==============  =====  =========

On route_tenth the same figures were 3.972 ns and 0.992 ns at ss.

Where clk_core is late
----------------------

An OpenSTA session on the same database and ss parasitics listed the clock
arrival at each clk_core register. 937 registers are over 3.5 ns (5,812
over 3.3 ns), and every one of them hangs on a whole leaf of the west half
(leaves 104 to 166), so the lateness comes from the levels above the leaves
and not from single long leaf wires. Along the path to the latest register
(fit_delay[47], 3.681 ns) and to the earliest (3.115 ns), each level is a
clkbuf_16::

   level    latest path: input -> output (ns)   earliest path
   root     0.163 -> 0.775                      0.163 -> 0.775
   trunk    0.844 -> 1.603 (trunk0, x 1936)     0.827 -> 1.581 (trunk1, x 2540)
   tap      1.677 -> 2.478 (centre5, x 1220)    1.616 -> 2.278 (centre15)
   branch   2.557 -> 3.223 (branch20)           2.325 -> 2.820 (branch52)
   leaf     3.242 -> 3.669 (leaf166)            2.825 -> 3.115 (leaf394)

The wires between levels add 0.02 to 0.08 ns each. The buffers take 0.43
to 0.80 ns, each driving 250 to 300 fF of mostly wire, because the clock
pin sits at the east end (x = 3,143 um) and the tree must cross 2.4 mm to
the west half. Five levels at about 0.7 ns each set the insertion. The
cts_fourth trials (runs/cts_fourth.rst) moved the trunk cut, the taps and
the half level, and took the estimate from 3.972 to 3.561 ns, but none
shortened the path from the east-end pin. The next step is a root nearer
the middle of the die, which is a floorplan question (the clk_core pin
side), or lighter loads on the trunk and tap levels.

Pictures
--------

``make pictures`` (commit b0e457a, on the main route) draws the routed
database without fill, taps and diodes. runs/layout.png is the same
picture as the README's. The clock tree (``route_eleventh_clock.png``)
shows the clk_core trunk in red, its branches in orange, every other clock
net in blue and the clock buffers in black. The scan spine runs along the
east strip and the south edge.

.. image:: route_eleventh_clock.png

The congestion map (``route_eleventh_congestion.png``) marks in red the 96
GCells that the global router's congestion report lists as overflowing, for
a total overflow of 233. They lie along the read edges of SRAM row A facing
the centre band, in the east strip beside the clk_core pin, at the south
edge of row A between its two eastern SRAMs, and on one column of the south
band. The detailed router cleared every one of them (the route ended
without a marker), so no overflow is left in the layout. The global route
does not reach zero overflow, which stays open (doc/design_review.rst, D11).

.. image:: route_eleventh_congestion.png
