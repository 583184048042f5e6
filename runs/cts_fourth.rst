Clock trees: scan spine, reset synchronizers and a longer trunk
================================================================

These trials took route_tenth's placed database (``4_place.odb``) through
flow/maule_trg/clock.tcl and flow/shift_hold.tcl, and the later ones through
flow/global_route.tcl, all on 4 threads. The global routes were made with
``ROUTE_REPAIR=0``, so their setup slack is that before repair and is not
compared here. The trials are cts_fourth_1 to cts_fourth_13. The script as
committed in d135940 is that of cts_fourth_6, and the script as it stands now
is that of cts_fourth_13 (see the section on the trunk in stages). Figures come from scripts/lane_table.tcl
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

Trunk in stages
---------------

Trials 9 to 13 start from cts_fourth_6 and were run the same way. Besides
the lane table and the probe, we read each global route in five OpenSTA
sessions: clk_core and the SRAM pins at ss, scan_clk in shift mode at ss,
the clock pin slew at tt, and the slew at every pin of every clock net at ss
in each mode. The last of these reads cts_fourth_6's global route as 19 pins
over 0.75 ns (the root output and the 18 tap inputs, worst 0.961 ns at
clock_core_centre13/A), so it does catch the fault.

**Root slew.** On cts_fourth_6 one clkbuf_16 drove the whole trunk, 2,415 um
of wire and 18 taps, and read 0.631 pF on the global route::

     2    0.026    0.209    0.161    0.161 ^ clk_core (in)
    18    0.631    0.945    0.922    1.083 ^ clock_core_root/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.219    0.347    0.873    1.956 ^ clock_core_centre2/X (sky130_fd_sc_hd__clkbuf_16)

In trial 9 the root at the pin drives the wire to the middle of the trunk
(x = 1,935 um), where clock_core_trunk0 drives the west stretch. On the way
the wire passes clock_core_trunk1, which sits halfway along the east stretch
and drives it. Each trunk net is about 1,200 um long. On trial 9's global
route the root output read 0.478 ns, the trunk buffers 0.513 and 0.390 ns,
and no clock net pin was over 0.75 ns in either mode.

**Cost of the level.** The extra buffer costs more than the faster taps give
back. A clkbuf_16 takes about 0.4 ns at ss even on a light load, and the path
to the far west tap still has to charge 2.4 mm of wire. On trial 9 the tap
inputs came at 1.49 to 1.60 ns (1.10 to 1.19 ns on trial 6), while the tap
buffers got only 0.2 ns faster, so clk_core went to 3.247 to 4.053 ns.

**Half buffers removed.** Trial 11 pays for the trunk level with the half
level. Each tap buffer now drives its arm and the branches of its half
(0.3 to 0.4 pF), so the tree is five buffers deep again, and a clock gate
hangs on its trunk stretch in place of its feed buffer. On the placement
estimate this is the best tree so far (2.761 to 3.193 ns, skew 0.432 ns).
On the global route half 3's tap net took the long way round SRAM 4 again,
and it and three branch inputs on nearby nets read 0.771 to 0.785 ns::

   slew: over clock_core_branch12/A                              0.784
   slew: over clock_core_branch11/A                              0.785
   slew: over clock_core_branch9/A                               0.785
   slew: over clock_core_centre3/X                               0.771

**Half 3.** The guides of trials 6 and 7 show why half 3 is late. Its arm
went east round the end of the row (guides out to x = 3,112 um), both from
the tap at 2,528 um and from the one above the gap west of SRAM 4, which in
trial 7 also carried half 2's arm. Its tap buffer took 1.04 ns, against
about 0.8 ns for the other arms. Trial 10 gives a half that lies on the far
side of a row's last SRAM a tap at the east end of that row (x = 2,943 um
for halves 3 and 15), so that its arm runs straight down the strip. Half 3's
registers then came at 3.32 to 3.44 ns, against 3.56 to 3.68 ns on trial 9.

Trial 12 combines the two. On its global route the slowest group is half 2
(3.46 to 3.68 ns) and no clock net pin is over 0.75 ns. The earliest pin is
an SRAM clock, though::

   measure: gr sram u_ring_buffer.g_bank[9].u_sram.u_macro/clk0          arrival 2.842 lead -0.230

Its chain of feed buffers was cut back to two because it came 0.047 ns ahead
of its flops on the placement estimate, just short of the 0.05 ns asked for.
On the global route it is 0.23 ns ahead, and without it the spread would be
3.071 to 3.679 ns. Trial 13 takes a buffer off an SRAM pin's chain only
while the pin still comes after its flops. It is the script as it stands,
and on its global route clk_core spans 3.108 to 3.561 ns (skew 0.453 ns),
with half 2 (up to 3.561 ns) and half 5 (up to 3.547 ns) the latest.

.. table:: Trials 9 to 13 on the placement estimate (lane table, ss)

   ===  ================================================  ===========  =====  ========  ==========
   run  change from run 6                                 min to max   skew   SRAM      lane table
                                                                              lead
   ===  ================================================  ===========  =====  ========  ==========
   6    none                                              2.877-3.354  0.477  -0.047    120 pass
   9    trunk cut in two stretches                        2.963-3.500  0.537  -0.049    120 pass
   10   as 9, halves past the east column tap at its end  2.877-3.500  0.623  -0.061    skew fails
   11   as 9, no half buffers, gates on the trunk         2.761-3.193  0.432  -0.047    120 pass
   12   10 and 11 together                                2.625-3.193  0.569  -0.062    120 pass
   13   as 12, SRAM chains cut only while late            2.814-3.193  0.379  -0.043    120 pass
   ===  ================================================  ===========  =====  ========  ==========

.. table:: Trials 9 to 13 on the global route, at ss unless marked

   ==============================================  ===========  ===========  ===========  ===========  ===========  ===========
   figure                                          run 6        run 9        run 10       run 11       run 12       run 13
   ==============================================  ===========  ===========  ===========  ===========  ===========  ===========
   clk_core insertion, min to max (ns)             3.074-3.715  3.247-4.053  3.072-3.838  3.169-3.862  2.842-3.679  3.108-3.561
   clk_core skew (ns)                              0.641        0.806        0.766        0.693        0.837        0.453
   clk_core mean (ns)                              3.336        3.558        3.529        3.433        3.275        3.322
   latest SRAM clock pin against its flops (ns)    -0.026       -0.030       -0.046       -0.018       -0.036       -0.019
   clk_core root output slew (ns)                  0.945        0.478        0.457        0.546        0.421        0.410
   clock net pins over 0.75 ns                     19           0            0            4            0            0
   worst clock net pin slew (ns)                   0.961        0.705        0.575        0.785        0.708        0.605
   scan_clk registers over 1.5 ns from the mean    0            0            0            0            0            0
   lane 0 test input slew (ns)                     0.534        0.705        0.575        0.545        0.538        0.534
   clock pins over 150 ps at tt                    0            0            0            0            0            0
   worst clock pin slew at tt (ps)                 147          138          146          146          139          142
   worst shift-mode hold slack (ns)                -0.070       0.15         0.25         -0.43        0.08         0.06
   total overflow of the global route              236          222          167          217          155          233
   ==============================================  ===========  ===========  ===========  ===========  ===========  ===========

The worst clock net pin is the lane 0 test input in trials 9 and 10, a
branch input on a tap net in trial 12 (clock_core_branch8/A) and a tap input
on the west stretch in trial 13 (clock_core_centre13/A). The lane 0 test
input is fed by the scan spine, which these trials do not change, and its
slew moves with the route of the spine (0.534 to 0.705 ns). In trial 11 the
worst shift-mode hold endpoint is lane 3's pointer synchronizer into clk_core
again (-0.43 ns), because that tree came 0.47 ns later on the global route
than on the placement estimate that the shift hold stage repaired against.

Open items
----------

* clk_core still misses the 3.5 ns insertion limit at ss on the global route
  of trial 13 (3.561 ns, skew 0.453 ns), and the global route has read
  clk_core about 0.11 ns early against extraction before. The latest groups
  are half 2 and half 5.
* The latest SRAM pin leads its flops by only 0.019 ns on that route (bank 9
  clk0), against 0.026 ns on trial 6.
* No clock net pin is over 0.75 ns at ss on the global route of trial 13
  (worst 0.605 ns at clock_core_centre13/A). The lane 0 test input hangs on
  the scan spine, and its slew moved between 0.534 and 0.705 ns with the
  spine's route in these trials, so it has little margin. A tap net that the
  router sends round an SRAM row can also come near the limit (0.708 ns on
  trial 12).
* Shift-mode hold is repaired against the placement estimate. Where the core
  tree comes much later on the global route than on that estimate (trial 11),
  lane 3's synchronizer misses hold by up to 0.43 ns before repair.
* Nothing here has been through detailed routing, extraction or sign-off, so
  the clocks, slack and lane_table rows of signoff/pending stay as they are.
