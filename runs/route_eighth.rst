Eighth route: the AHB slave seeded in the east strip
====================================================

This run took the repeatable netlist of commit e53bc74 (65,462 cells) from
its floorplan through the flow of commits d37179b (slave seed), d4c900a
(clock muxes, gate feeds and delay levels) and 5d0c14a (antenna repair on
the detailed routes) on 8 threads, in builds of its own. It decided those
three commits. Its global route and repair ran three times from the same
clocked database with the same result: twice with antenna repair on the
global routes (both stopped, see below) and once without, which is the one
that went on to detailed routing.

Placement
---------

Global placement fixed the slave's registers beside the AHB pins and freed
them after it::

   AHB seed: 517 registers fixed in x 2938.0 to 3157.4, y 762.6 to 1162.9 um (428 read-bit, 89 misc)

The read cone of hrdata (the instances up to eight levels before its
registers, 1,537 of them) then lay wholly in the east strip, between
x = 2,800 and 3,200 um and y = 600 and 1,200 um. In route_sixth it was spread
over the south band, the S2 to S3 gap and the centre band. Legal placement::

   4_place slow setup_wns 0.358 setup_tns 0.000 hold_wns -0.141
   4_place fast setup_wns 3.556 setup_tns 0.000 hold_wns -0.030

A global route of that placement (a probe, before the clock tree) overflowed
in one GCell.

Clock trees
-----------

A first tree on the same placement showed three faults, each measured at ss
on placement parasitics:

* rx_clk0 reached its capture flops at 4.0 to 4.18 ns. Placement had left
  the lane 0 mux 570 um from its pin, the clock step moved it 1,100 um
  further, and the port then drove 0.21 pF.
* After the mux was placed at the pin, the mux2_2 drove 0.23 pF to the
  tree's root in 1.5 ns, and the root buffer took 0.7 ns on that slew.
* The AHB port registers led the hclk mean by 0.63 ns, because 334 of the
  519 hclk registers sit behind the capture gate. The configuration
  registers of clk_core (61, on three leaves) led its mean by 0.51 ns.

Commit d4c900a fixes each mux beside its pin, drives its wire from a
clkbuf_16, hangs every mux's gates on one feed buffer, and adds one buffer
level where registers lead their domain's mean by more than 0.3 ns::

   clock: rx_clk3 ungated registers lead its mean by 0.36 ns, tree moved on to the gate feed
   clock: rx_clk2 ungated registers lead its mean by 0.40 ns, tree moved on to the gate feed
   clock: rx_clk1 ungated registers lead its mean by 0.15 ns
   clock: rx_clk0 ungated registers lead its mean by 0.18 ns
   clock: hclk ungated registers lead its mean by 0.62 ns, tree moved on to the gate feed
   clock: registers below clock_core_gate1 lead the clk_core mean by 0.51 ns, one more buffer
   5_cts slow setup_wns 0.255 setup_tns 0.000 hold_wns 0.101
   5_cts fast setup_wns 3.769 setup_tns 0.000 hold_wns 0.101

.. table:: Clock arrivals after the tree, ss, placement parasitics (ns)

   ================================  ========  ========  ========
   registers                         min       mean      max
   ================================  ========  ========  ========
   rx_clk0, all 1,035                2.384     2.651     2.734
   rx_clk0 capture flops (114)       2.384     2.467     2.565
   rx_clk1, all 603                  2.089     2.254     2.312
   rx_clk3 capture flops (66)        1.966     1.978     1.985
   hclk, all 519                     1.850     2.308     2.499
   AHB read-data registers (32)      2.027     2.039     2.054
   clk_core, all 7,057               2.816     3.167     3.620
   ================================  ========  ========  ========

In route_sixth's sign-off the AHB port registers were 2.85 ns before the
hclk mean and the lane 0 capture flops 0.73 ns before theirs. The clk_core
spread (0.80 ns) is still over the 0.6 ns target: its latest registers are
in u_delay_sum, u_ring_buffer and u_moment_fit.

Shift-mode hold repair padded 142 endpoints (410 in route_sixth)::

   5_hold_shift slow setup_wns 12.978 setup_tns 0.000 hold_wns 0.212

Global route and repair
-----------------------

::

   met1            492411        234456           47.61%             1 /  0 / 17
   met2            511802        215808           42.17%             0 /  3 / 51
   met3            489796        210716           43.02%             2 /  0 / 144
   met4            317810         56291           17.71%             0 /  1 / 41
   Total          1811819        717271           39.59%             3 /  4 / 253

The overflow lies in 93 GCells. Forty of them have no free track on the
layer at all (``capacity:0 usage:1``): they sit at the corners of S3 and S4
beside the mouth of their gap at the bottom of row A, at the north-east
corner of S4, and along row A's read edge. The others overflow by one track,
most of them in the east strip round the north-east corner of S4 and at the
south end of the slave. A probe with ``-resistance_aware`` overflowed 106
in total but timed 0.2 ns worse, and was not taken.

Repair on the global routes no longer meets the AHB paths first. Slew and
load repair mended 510 slew and 61 capacitance misses, and timing repair
took the worst slack from -2.539 to -0.439 ns::

   [INFO RSZ-0034] Found 510 slew violations.
   [INFO RSZ-0036] Found 61 capacitance violations.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -2.539 |     -360.6 |     -302.1 |    407 | fit_delay\[27\]$_DFF_P_/D
       final |      17 |     502 |       47 |      2 |    45 |    +0.1% |   -0.439 |     -225.7 |       -3.0 |     14 | u_moment_fit.group_sx_q\[39\]$_DFF_P_/D
       final |      10 |       0 |            0 |    +0.0% |  -0.178 |  -0.178 | g_pixel[4].u_prefilter.sample1_q[3]$_DFF_P_/D

The stage report after the incremental route shows a worse figure::

   6_global slow setup_wns -2.759 setup_tns -12.891 hold_wns -0.178
   6_global fast setup_wns 3.675 setup_tns 0.000 hold_wns -0.097

Its worst path is one net in u_moment_fit: a buf_12 that repair had put on
``pair_sum_q[8][0]`` drives 1.01 pF after the incremental route, and its
loads see a 4.0 ns slew. The other misses are within the fit, by up to
1.44 ns. The worst path before repair runs from u_moment_fit's limit registers
through 1.3 mm of the centre band to a fit_delay register at x = 2,200 um
(a nand2_4 and a buf_12 driving 0.22 and 0.53 pF). No AHB path is among the
worst.

Antenna repair on these global routes found 2,489 violations, put 903
jumpers on 833 nets and 7,135 diodes, and its first round of rerouting had
not ended after an hour, in the router's maze search. That run was stopped,
and commit 5d0c14a moved the repair to the detailed routes.

Detailed routing
----------------

Detailed routing started with 253 overflows in the guides and ended without
a marker after 12 iterations and 34 minutes, with 5.06 m of wire::

   [INFO DRT-0199]   Number of violations = 51280.
   [INFO DRT-0199]   Number of violations = 27020.
   [INFO DRT-0199]   Number of violations = 7854.
   [INFO DRT-0199]   Number of violations = 282.
   [INFO DRT-0199]   Number of violations = 0.

Antenna repair on the detailed routes then found 2,217 violations and
inserted 8,128 diodes::

   [INFO GRT-0012] Found 2217 antenna violations.
   [INFO GRT-0015] Inserted 8128 diodes.

The detailed routing that follows did not reroute the changed nets alone:
its first iteration found 64,480 markers in 7.5 minutes, as the first pass
had found 51,280 in 6.4.
The two rounds that flow/route.tcl allows took the stage to about two
hours. The first round left 419 violations, the second put in 1,961 more
diodes, and the check after it counted::

   [INFO ANT-0002] Found 70 net violations.
   [INFO ANT-0001] Found 80 pin violations.
   6_route slow setup_wns -0.433 setup_tns -1.089 hold_wns 0.079
   6_route fast setup_wns 3.584 setup_tns 0.000 hold_wns -0.062

The whole sign-off ran on that build afterwards (signoff_antenna). A second
build of the same global route ran detailed routing without antenna repair
(``ROUTE_DRT_ANTENNA_ITERATIONS=0``), so that the rest of the sign-off could
be read sooner. Its detailed routing repeated the first pass above (no
marker), and the whole sign-off ran on it (signoff_eighth)::

   6_route slow setup_wns -2.766 setup_tns -13.055 hold_wns -0.178
   6_route fast setup_wns 3.675 setup_tns 0.000 hold_wns -0.097
