Clock trees: scan spine, reset synchronizers and a longer trunk
================================================================

These trials took route_tenth's placed database (``4_place.odb``) through
flow/maule_trg/clock.tcl and flow/shift_hold.tcl, and the later ones through
flow/global_route.tcl, all on 4 threads. The global routes were made with
``ROUTE_REPAIR=0``, so their setup slack is that before repair and is not
compared here. The trials are cts_fourth_1 to cts_fourth_8, and the script
as committed is that of cts_fourth_6. Figures come from scripts/lane_table.tcl
and scripts/clock_core_probe.tcl on the placement estimate, and from OpenSTA
sessions of our own on each global route (``estimate_parasitics
-global_routing``, one corner and one mode a session). The same sessions were
run on route_tenth's global route, so that the estimate can be set against
route_tenth's extracted figures. No detailed route, extraction or sign-off
run was made.

Causes on route_tenth
---------------------

The lines in this section come from route_tenth's routes with the parasitics
that signoff_tenth extracted, timed at ss with the project's constraints.

**Scan clock.** In shift mode lane 0's registers came 1.9 ns after the mean.
One clkbuf_16 at the east pin drove lane 0's test input over a single wire,
which the router had sent 6 mm round the SRAM rows. With 22 antenna diodes
the net carried 0.74 pF, and the mux then took 1.9 ns on that slew::

        6    0.061    0.473    0.325    0.325 ^ clk_core (in)
       23    0.735    0.829    0.487    0.812 ^ scan_clock_branch3/X (sky130_fd_sc_hd__clkbuf_16)
        1    0.009    0.109    1.941    2.753 ^ u_rx_clock0_mux.u_cell/X (sky130_fd_sc_hd__mux2_2)

Lane 0's capture flops were clocked at 5.42 ns in shift mode, so the hold
misses from lane0_data[55] and its neighbours have the same cause. The
placement estimate had put that test input at 1.52 ns on a straight wire, and
shift-mode hold was repaired against that.

**Clock slew at tt.** Of the 72 pins over 150 ps, 14 hang on two leaves of the
stock tree below lane 0's mux, and 58 on three core leaves::

   over: clkbuf_4_15__f_g_lane_reset[0].u_reset.clk_regs/X 8 pins, worst 0.298
   over: clkbuf_4_14__f_g_lane_reset[0].u_reset.clk_regs/X 6 pins, worst 0.294
   over: clock_core_leaf323/X 19 pins, worst 0.269
   over: clock_core_leaf328/X 19 pins, worst 0.164
   over: clock_core_leaf331/X 20 pins, worst 0.177

Placement had left lane 0's reset synchronizer at x = 2,205 um, near rst_n,
while lane 0's registers lie between 757 and 1,736 um. The stock leaves that
took it in therefore spread over several hundred microns. The three core
leaves joined flops beside SRAM row B to flops in the north band, over 551 to
1,066 um of half-perimeter.

**clk_core at ss.** The latest registers (write data of SRAM bank 5,
fit_delay and u_delay_sum.column_sum_q, at 3.97 ns) sit below half 3 at the
far west, and the earliest (u_moment_fit.finalist_value_q, 2.98 ns) below
half 10, next to the pin::

   probe: clock_core_centre3 depth 5   642 sinks  min 3.721 mean 3.807 max 3.972
   probe: clock_core_centre10 depth 5  460 sinks  min 2.980 mean 3.058 max 3.112
   tap: clock_core_centre3    at  1663.4   748.0  A 1.387 X 2.196
   tap: clock_core_half3      at   311.4   924.8  A 2.270 X 2.859
   tap: clock_core_centre10   at  3142.7   791.5  A 1.214 X 1.774
   tap: clock_core_half10     at  2963.3   777.9  A 1.778 X 2.168

The trunk ended at the sinks' centroid (x = 1,663 um). The arm to half 3 was
1,530 um (0.30 pF) and its buffer took 0.90 ns, while half 10 had an arm of
190 um. The port drove six clkbuf_16 (the root and five test-input buffers,
0.061 pF), so the root saw a 0.47 ns slew, and it then took 0.76 to 0.84 ns
on 0.49 pF. The trunk and arms were routed close to their half-perimeter
(scripts/clock_core_wires.py: root 1,600 um for 1,550, centres 11,436 um for
10,669), so the skew came from the structure and not from detours.

Changes in flow/maule_trg/clock.tcl
-----------------------------------

* Each reset synchronizer on a clock mux's net is placed at the centroid of
  the registers whose reset pins it reaches, before any tree is built. Lane 0's
  moved 496 um and the other lanes' about 20 um.
* A core leaf whose half-perimeter is over 200 um is halved until it fits
  (399 leaves instead of 333). Branches span at most 400 um and halves 800 um.
* The trunk reaches west until the farthest half's arm is 700 um (to
  x = 728 um). Each half takes the tap whose arm is closest to 700 um without
  being shorter, on either side. A clock gate's feed takes the nearest tap.
* The port drives two clkbuf_16, the core root and a scan clock root.
* The scan clock root starts a spine down the east strip and west along the
  south edge, with a clkbuf_16 at most every 1,800 um (two segments of
  1,765 um). Each mux test input hangs on the segment that passes its mux.
  A test input that is more than half a clkdlybuf4s25 (0.66 ns at ss) early
  against the core's mean gets such cells in front of it. None was needed.
* An SRAM clock pin less than 0.05 ns ahead of its 32 nearest flops is fed
  from the half net through two more clkbuf_8, and one of them goes in each
  further round while it is still not ahead. Seven pins moved, and one of them
  lost a buffer again.
* A clock gate whose registers lead the core's mean by more than 0.15 ns gets
  another clkbuf_16, up to three. The configuration gate got two.

scripts/clock_core_probe.tcl also prints the spine's buffers now, and
scripts/clock_core_wires.py totals the spine's nets. flow/shift_hold.tcl is
unchanged.

Trials
------

.. table:: clk_core at ss on the placement estimate (lane table) and on the global route

   ===  ==============================================  ===========  =====  ========  ===========  =====
   run  change                                          placement    skew   SRAM      global       skew
                                                        min to max          lead      min to max
   ===  ==============================================  ===========  =====  ========  ===========  =====
   1    port, spine, synchronizers, leaf span, taps     2.607-3.255  0.648  +0.057    not run
   2    trunk to the west, feeds on the nearest tap     not valid
   3    fault mended, late SRAM buffers on the half     2.562-3.332  0.769  -0.061    not run
   4    half span 800 um, SRAM chain of two, gates      2.675-3.354  0.679  -0.061    not run
   5    SRAM chain of three                             2.877-3.354  0.477  +0.043    3.074-3.777  0.703
   6    SRAM chain shortened in rounds (committed)      2.877-3.354  0.477  -0.047    3.074-3.715  0.641
   7    arms measured through the SRAM gaps             2.916-3.356  0.440  -0.047    3.087-3.795  0.708
   8    as 6, trunk ending at the sinks' centroid       2.642-3.315  0.673  -0.047    2.861-3.954  1.094
   ===  ==============================================  ===========  =====  ========  ===========  =====

Run 2 left one SRAM clock pin unconnected (a loop variable of the script was
overwritten), and its figures are not used. In run 4 the test-input threshold
was 0.2 ns, and the two clkdlybuf4s25 cells it placed made lane 3 and hclk
0.45 and 0.62 ns late, so the threshold became half a cell. Run 7 measured an arm that crosses an SRAM row through the gap where it
is routed. It moved half 3's tap above the gap beside SRAM 4, but half 3 came
no earlier on the global route (input at 2.264 ns against 2.240), and the
spread grew, so it was not kept. Run 8 shows what the longer trunk is worth:
with the trunk ending at the sinks' centroid again, the far west halves came
late and the spread on the global route rose from 0.641 to 1.094 ns.

Results
-------

.. table:: Clock figures at ss unless marked, route_tenth against cts_fourth_6

   ==============================================  ===========  ===========  ===========  ===========
   figure                                          route_tenth  route_tenth  run 6        run 6
                                                   extracted    global       placement    global
   ==============================================  ===========  ===========  ===========  ===========
   clk_core insertion, min to max (ns)             2.980-3.972  2.986-3.857  2.877-3.354  3.074-3.715
   clk_core skew (ns)                              0.992        0.871        0.477        0.641
   clk_core mean (ns)                              3.466        3.396        3.106        3.336
   latest SRAM clock pin against its flops (ns)    +0.024       not read     -0.047       -0.026
   scan_clk, farthest register from the mean (ns)  1.873        1.675        not read     1.084
   scan_clk registers over 1.5 ns from the mean    1,035        919          not read     0
   lane 0 test input slew (ns)                     not read     1.574        not read     0.534
   clock pins over 150 ps at tt                    72           131          not read     0
   worst clock pin slew at tt (ps)                 298.4        281          not read     147
   clk_core root output slew (ns)                  0.734        0.677        not read     0.945
   worst shift-mode hold slack (ns)                -0.109       -0.230       0.301        -0.070
   ==============================================  ===========  ===========  ===========  ===========

The SRAM row gives the latest SRAM pin for the lane table and the worst of
the 20 pins in our own sessions. The hold row is read after shift-mode repair
(placement) or without repair on the global route. On route_tenth the worst
endpoint was u_lane_rx0.capture_q[55] from lane0_data[55], and on run 6 it is
the first stage of lane 3's pointer synchronizer into clk_core. The global route read route_tenth's clk_core
0.11 ns early at the maximum and put its farthest scan_clk register 0.2 ns
nearer the mean, so it is a fair guide, but a little optimistic.

With run 6 the lane table passes all 120 items on the placement estimate
(lane 0 at ss: insertion 2.429 to 2.473 ns, capture skew 0.043 ns). At the
shift hold stage of run 7, whose lane trees are the same, lane 0 had 2.693 ns
of setup and 0.380 ns of hold slack at ss. Shift-mode hold repair padded 268
endpoints, against 140 on route_tenth, and the worst shift-mode hold before
it was -0.540 ns at ss (-1.078 on route_tenth). The global route overflowed
in 236 GCells (291 on route_tenth's first pass).

Open items
----------

* clk_core still misses at ss on the global route: insertion 3.715 ns (3.5
  allowed) and skew 0.641 ns (0.6). On run 5's global route, whose core tree
  differs from run 6 only at the SRAM pins, the latest group was half 3 in the
  south band below SRAM 4. Its input came at 2.240 ns, against 1.963 to 1.993
  for the other south halves, and its registers at 3.66 to 3.78 ns.
* The root net is over the 0.75 ns design transition limit on the global
  route at ss. With the longer trunk (2,415 um, 18 taps) the root's output
  slew is 0.945 ns and all 18 tap inputs are over the limit. With the trunk
  ending at the centroid (run 8) the output reads 0.747 ns and the 18 tap
  inputs are still over it. The trunk must be driven in stages before the
  next full run, for example a root at the pin that drives two or three trunk
  buffers, each feeding the taps of its own stretch. A double-spacing rule on
  the trunk (create_ndr and assign_ndr) would lower its capacitance too, but
  the global-route estimate does not model it.
* Nothing here has been through detailed routing, extraction or sign-off, so
  the clocks, slack and lane_table rows of signoff/pending stay as they are.
