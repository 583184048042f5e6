Integration notes
=================

``maule_trg`` is one flat hard block of 3,168.94 by 1,591.20 um. Its signals
use met1 to met4 and its power grid uses met4 and met5, with met5 straps
across the whole block, so the abstract obstructs met1 to met5 everywhere
and the top level routes round the block. The lanes enter on the south edge,
the trigger primitive leaves on the north edge, and the clocks, the AHB-Lite
port, the reset and the test port are on the east edge. The supplies are
picked up at the strap ends on all four edges.

This page is for the owner of the chip's top level. The ports and registers
are in the interface description and the processing in the specification.
Figures come from run signoff_twentieth, the RTL of commit 0f259bb and the
flow of commit 4e5b39f from an empty build folder, finished from the ECO's
fourth pass, and its sign-off
(runs/signoff_twentieth.rst). Its LEF and Liberty views are the ones under
views/ (commit 26aff18). The clock spreads and lane margins come from the
lane table of runs/lane_table_twentieth.rst and the model figures from the
comparison of runs/model_compare_twentieth.rst, both on the same database.
The few figures that signoff_twentieth did not measure are marked with the
run that did. Release 1.0 (commit 394a104, runs/release_1_0.rst) carries
route_eleventh's views and figures instead. The block is not signed off, and
the open items are listed at the end. No layout of the current RTL, which
mends STATUS_HOLD (design review D30), or of the current flow has finished
yet, so these figures and views are not yet of it.

Pins
----

Pin positions are the pin centres, measured from the block's lower left
corner. Pins on the south and north edges are met2 rectangles of 0.28 by
1.0 um at a pitch of 3.68 um. Pins on the east edge are met3 rectangles of
1.0 by 0.3 um at a pitch of 3.40 um.

.. table:: Pin groups

   ========  =====  ======================  ===============================================
   group     edge   span (um)               order, west to east or south to north
   ========  =====  ======================  ===============================================
   lane 0    south  x 159.85 to 579.37      ``lane0_data[0]`` to ``[55]``, ``lane0_valid``,
                                            ``rx_clk0`` at x 369.61, ``lane0_frame``,
                                            ``lane0_data[56]`` to ``[111]``
   lane 1    south  x 976.35 to 1,219.23    as lane 0 with 32 data bits on each side,
                                            ``rx_clk1`` at x 1,097.79
   lane 2    south  x 1,704.53 to 1,947.41  ``rx_clk2`` at x 1,825.97
   lane 3    south  x 2,432.71 to 2,675.59  ``rx_clk3`` at x 2,554.15
   trigger   north  x 1,470.85 to 1,526.05  ``trig_out[15]`` to ``trig_out[0]``
   test      east   y 666.74 to 788.46      ``test_mode``, ``scan_en``, then ``scan_in[i]``
                                            and ``scan_out[i]`` for i = 0 to 15
   core      east   y 793.90 and 797.30     ``rst_n``, ``clk_core``
   AHB       east   y 802.74 to 1,123.02    ``hclk``, ``hresetn``, ``hsel``, ``hwrite``,
                                            ``hready``, ``hreadyout``, ``hresp``, then
                                            ``haddr``, ``htrans``, ``hsize``, ``hwdata``
                                            and ``hrdata``, each bus from bit 0
   ========  =====  ======================  ===============================================

Each lane's forwarded clock sits in the middle of its own group, so the
deserializers of the top level should sit south of these groups and keep the
lane wires short and of equal length. Lane 0 is about 420 um wide and the
other lanes about 245 um.

Supplies
--------

The supplies are ``vccd1`` and ``vssd1``. The met4 straps end on the south
and north edges and the met5 straps on the east and west edges, and each end
is a pin of 1.6 um width. The top level's core ring must join every one of
them, because the block's own IR-drop analysis is fed at exactly these
points.

.. table:: Supply pins

   ======  =====  ===========  ==========================  ====================
   net     layer  edges        positions (um)              pins on each edge
   ======  =====  ===========  ==========================  ====================
   vccd1   met4   south north  x = 32.66 + 27.14 k         116
   vssd1   met4   south north  x = 19.09 + 27.14 k         116
   vccd1   met5   west east    y = 32.64 + 27.2 k          58
   vssd1   met5   west east    y = 19.04 + 27.2 k          58
   ======  =====  ===========  ==========================  ====================

The chip's static IR-drop limit is shared between the levels, because their
drops add. The block's share is 3% of the supply per rail (54 mV at 1.8 V),
counted from the strap ends. signoff_twentieth measured 6.24 mV (0.35%) at
the typical corner with the workload's 155.0 mW, which is about 86 mA per
rail.
The drop from the chip's supply pads to the strap ends comes on top of this
and must fit the top level's own share.

Clocks
------

``clk_core`` and the four ``rx_clkN`` run at 75 MHz from one camera
reference, with free phases between them. ``hclk`` runs at 50 MHz and is
asynchronous to all of them. Each lane's capture flip-flops sit on a short
tree of their own, close to the lane's pins.

The top level balances its own trees against the block's insertion, which is
the delay from the clock pin to the block's registers. Every port budget
below counts from the mean arrival at the registers. For example, a
top-level register that talks to ``trig_out`` is balanced with the block
when its clock arrives as long after the ``clk_core`` edge at the block's
pin as that mean. For the lanes and ``clk_core`` the lane table also gives
the spread from the earliest to the latest register.

.. table:: Clock insertion spread in function mode, ns (runs/lane_table_twentieth.rst)

   ==========  ==============  ==============
   clock       ss              ff
   ==========  ==============  ==============
   clk_core    2.613 to 3.389  0.993 to 1.269
   rx_clk0     2.587 to 2.705  0.962 to 1.011
   rx_clk1     2.483 to 2.523  0.909 to 0.930
   rx_clk2     2.612 to 2.634  0.944 to 0.956
   rx_clk3     2.244 to 2.283  0.821 to 0.838
   ==========  ==============  ==============

The lane spreads are those of the capture flip-flops alone, and the
``clk_core`` spread includes the 20 SRAM clock pins.

The mean arrivals below are from signoff_fifteenth, an earlier layout, and
were not measured again on signoff_twentieth. The timing models under
views/ are signoff_twentieth's, and their arcs from the clock pins include
the current insertion.

.. table:: Mean clock insertion at the registers in function mode, ns (signoff_fifteenth)

   ==========  ==========  ==========
   clock       ss          ff
   ==========  ==========  ==========
   clk_core    2.929       1.104
   hclk        2.607       0.935
   rx_clk0     2.626       0.958
   rx_clk1     2.819       0.996
   rx_clk2     2.253       0.810
   rx_clk3     2.148       0.770
   ==========  ==========  ==========

In shift mode ``scan_clk`` reached the registers at 3.203 ns (ss) and
1.185 ns (ff) on average on signoff_fifteenth, which was not measured again
either. The timing models also give each clock pin a smallest and a largest
insertion (``min_clock_tree_path`` and ``max_clock_tree_path``) as
``write_timing_model`` finds them, without derates. A timer uses them only
while the clocks are ideal.

Port timing
-----------

Every budget below counts from the mean arrival of the clock at the block's
registers, except the lanes, which count from the ``rx_clkN`` edge at the
pin. The timing models state the same timing as arcs from the clock pins, so
the top level times the block through the model with its own propagated
clocks and needs none of the block's constraints.

.. table:: Port budgets, ns

   ==========================  =====  ============  ========================================
   ports                       mode   clock         budget
   ==========================  =====  ============  ========================================
   ``laneN_*``                 func   ``rx_clkN``   data stable from 4.5 before to 1.0 after
                                                    the edge at the pin (input delay 8.833
                                                    max, 1.0 min)
   ``trig_out``                func   ``clk_core``  output delay 6.0 max, 0.0 min
   AHB inputs, ``hresetn``     func   ``hclk``      input delay 9.0 max, 0.0 min
   AHB outputs                 func   ``hclk``      output delay 9.0 max, 0.0 min
   ``scan_in``, ``scan_out``   func   chain domain  4.0 max, 0.0 min
   ``rst_n``                   func   none          asynchronous, at most 13.333 from the
                                                    pin to every synchronizer, no hold check
   ``test_mode``               both   none          static, 0 in function and 1 in test
   every other port            shift  ``scan_clk``  20.0 max, 0.0 min in and out
   ==========================  =====  ============  ========================================

In function mode ``scan_en`` is held at 0. In shift mode ``scan_clk`` has a
period of 50 ns and is applied at ``clk_core``, and ``scan_en`` is timed as
an ordinary input.

Counted from the pin instead, the budgets of the other interfaces give the
slacks below (model comparison, block side). They show how far the top
level's clock may move against the block's. For example, an AHB input that
changes right at the ``hclk`` edge at the pin misses hold inside the block
by 1.42 ns at ss. The mean arrival of ``hclk``, which the budget includes,
is what covers it.

.. table:: Worst slack with the budget counted from the clock pin, ns (runs/model_compare_twentieth.rst)

   ===========  ===========  ==========  ===========  ==========
   interface    setup at ss  hold at ss  setup at ff  hold at ff
   ===========  ===========  ==========  ===========  ==========
   trig_out     1.173        3.462       4.893        1.232
   AHB inputs   5.443        -1.424      8.953        -0.554
   AHB outputs  5.340        3.474       8.732        1.193
   ===========  ===========  ==========  ===========  ==========

Lane skew
---------

Requirement 9 holds at the block's pins, so a lane's data must be stable
from 4.5 ns before to 1.0 ns after each rising edge of its ``rx_clkN`` there.
Any skew that the top level adds between a lane's data wires and its clock
wire is taken from the deserializer's window. Beyond the requirement, the
block leaves the margin below, which is the limit on that skew: a lane's
clock may reach its pin later than its data by at most the hold margin, and
its data later than its clock by at most the setup margin.

.. table:: Skew limits between a lane's data and its rx_clk at the pins, ns (runs/lane_table_twentieth.rst)

   ====  ========================  ========================  =============
   lane  data later (setup, ss)    clock later (hold, ss)    hold at ff
   ====  ========================  ========================  =============
   0     2.472                     0.186                     0.613
   1     2.955                     0.158                     0.609
   2     2.772                     0.251                     0.648
   3     3.630                     0.161                     0.625
   ====  ========================  ========================  =============

For example, a deserializer that meets exactly 4.5 and 1.0 ns at its outputs
may drive lane 1 through wires on which ``rx_clk1`` is at most 0.158 ns
slower than the slowest data bit. Hold at ss is the tight limit on every
lane, so a lane's clock wire should be no longer than its data wires. The
timing models carry the setup and hold
of every lane bit against its own ``rx_clkN``, so the top level can also
time its lane wires directly. Their values hold for an ideal edge at the
pin, while this table, like the sign-off, drives every pin with a
``sky130_fd_sc_hd__buf_2``. The two differed by up to 0.02 ns on
route_tenth, which we did not measure again on later runs.

The lanes may also arrive up to 3 words apart from each other at the pins,
counted from the earliest to the latest lane and including the phase of
their clocks. At 4 words the early lane overflows its 8-word ring on every
attempt to align, its OVERFLOW bit is set, and the block never aligns. The
front end must send frame markers on all four lanes at the same sample
index, at least 8 words apart.

Resets
------

``rst_n`` is asserted asynchronously and released through a reset
synchronizer in the core and in each lane domain. It alone resets the lanes
and the core: the rings stop writing, alignment is lost, the applied
configuration returns to the defaults and ``trig_out`` is 0. No lane word is
written until the second ``rx_clkN`` edge after ``rst_n`` rises. The AHB
registers keep their values, and when the core leaves reset the ``hclk``
side applies the last configuration again by itself. While the core is in
reset, status reads 0 and an APPLY, CLEAR_STATUS or REALIGN gets an ERROR
response.

``hresetn`` must be asserted asynchronously and released on an ``hclk``
edge by the AHB system, because the block uses it directly and times it as
an AHB input. It alone returns the AHB registers to their defaults while
the core keeps its applied configuration and keeps running. A transfer in
the first ``hclk`` cycle after its release is taken. During ``hresetn`` the
outputs are ``hreadyout = 1``, ``hresp = 0`` and ``hrdata = 0``. The
``hclk`` side takes resets of both sides as overlapping, and so as a power-on
reset, when ``hresetn`` is low at an ``hclk`` edge at which it sees the core
in reset. An overlap of two ``hclk`` cycles or more is therefore always seen.
A power-on reset must hold ``hresetn`` and ``rst_n`` low together for at
least two ``hclk`` cycles while ``hclk`` runs.
The specification (Resets) gives every outcome, and the interface
description the cases where requests meet.

Test mode
---------

``test_mode`` is a static input, 0 in function and 1 in scan test. With it
set, a clock mux switches every ``rx_clkN`` and ``hclk`` root to
``clk_core``, so the tester's clock on ``clk_core`` shifts every chain, and
the reset synchronizers are bypassed so that the tester controls the resets.
``scan_en`` at 1 shifts the chains and opens every clock gate. Shift runs at
20 MHz. The 16 chains run from ``scan_in[i]`` to ``scan_out[i]`` and none
crosses a clock domain. The scan shift simulation of signoff_twentieth
passed on all 16 chains, but its record gives no chain lengths, so the
lengths below are from signoff_fifteenth, of the RTL before commit 0f259bb.

.. table:: Scan chains

   ========  ==========  ===============
   chains    domain      flip-flops each
   ========  ==========  ===============
   0, 1      rx_clk0     517
   2 to 4    rx_clk1..3  602
   5         hclk        517
   6 to 15   clk_core    699 or 700
   ========  ==========  ===============

On signoff_fifteenth that was 10,349 flip-flops, and a load took 700 shift
cycles (35 us at 20 MHz). The 51 flip-flops on no chain were synchronizer
stages.

Views
-----

``make views`` writes the hand-off views from the final routed database
(``build/maule_trg/7_final.odb``) into ``build/maule_trg/handoff/``. Each
timing model is written in a session with its one corner loaded, so that the
fast model cannot take the slow corner's delays. The LEF and the Liberty
files are small and are also committed under ``views/``. After a change of
the layout they are copied there from the hand-off folder, and the sign-off
compares the committed copies with the rebuilt ones.

.. table:: Hand-off views

   ===============  ==================================  =============================================
   view             file                                notes
   ===============  ==================================  =============================================
   layout           maule_trg.gds                       cells and the ten SRAMs merged
   abstract         maule_trg.lef                       also in views/
   timing models    maule_trg_func_ss_100C_1v60.lib,    also in views/
                    maule_trg_shift_ss_100C_1v60.lib,
                    and the same at ff_n40C_1v95 and
                    tt_025C_1v80
   netlist          maule_trg.v
   parasitics       maule_trg_ss_100C_1v60.spef and     OpenRCX with the kit's rules, max, min and
                    the other two corners               nominal
   constraints      maule_trg_func.sdc,                 the block's SDC as read on the layout at ss,
                    maule_trg_shift.sdc                 for timing the netlist with its SPEF
   ===============  ==================================  =============================================

The abstract gives every signal pin its antenna areas, computed from the
database: an input gets the gate area of the cell inputs on its net and an
output the diffusion area of its driver, and diodes on a net add their
diffusion area. The 19 inputs that the block does not read reach no cell and
get a gate area of 0. The clock pins are marked ``USE CLOCK``.

The SPEF files were extracted with the kit's cut resistances and equal the
parasitics of the sign-off apart from their date (measured on route_tenth). The constraints files
have no port drivers, because the top level drives the ports with its own
cells, and their reference pins are the registers nearest each clock's mean
arrival at ss.

The models are written by OpenSTA's ``write_timing_model`` and then
corrected, because that command leaves out the 5% timing derates and gives
each output a single arc for both the late and the early arrival. Each
setup and hold value is moved by what the derates change at its port, and
each output gets a late and an early arc from its clock, both fitted to the
block's arrival at 20 fF. The early arc carries the mode's ``test_mode``
value as its condition, so that a reader keeps both arcs. A timer then takes
the late arc for setup and the early arc for hold.

``make model-compare`` (scripts/model_compare.tcl) checks the function-mode
models at ss and ff against the block. For every lane, trigger and AHB port
it compares the slack of the model in a wrapper with that of the block with
its SPEF, rise and fall apart, under the same budgets, and it fails on any
difference above 3 ps. On route_tenth, route_eleventh, route_thirteenth,
signoff_fifteenth and signoff_twentieth every pair agreed within 0.01 ps,
the rounding of the Liberty values (runs/model_compare_tenth.rst,
runs/model_compare_eleventh.rst, runs/model_compare_thirteenth.rst,
runs/model_compare_fifteenth.rst, runs/model_compare_twentieth.rst). On
route_tenth the models as ``write_timing_model`` wrote them, before the
corrections, were up to 0.48 ns optimistic at ss. The shift-mode and typical
models were not compared.

Estimates
---------

The SRAM macro has only a typical timing view, which the constraints derate
by 10% at every corner. Figures that rest on it are estimates: the slack of
the paths that start or end at an SRAM pin at ss and ff, and the arrival at
the SRAM clock pins within the ``clk_core`` spread. The power and IR-drop
figures are estimates too, since each SRAM is taken as 6 mW. No timed path
runs from a data input to an SRAM or from an SRAM to an output, so the port
budgets, the lane margins and the timing models do not rest on that view.

Open items
----------

The block is not signed off. signoff/pending lists two items of
signoff_twentieth, both inside the block, so neither is a port, and the
rebuilt views, since views/ is not yet of the current RTL and flow:

* 3 pins inside the block are over the 0.75 ns slew limit at ss in each
  mode, the worst at 0.849 ns on the path of the setup miss below. Every
  other electrical item passed, the SRAM read loads and the tt and ff
  corners included.
* Setup in function mode at ss misses by 0.230 ns on 3 internal endpoints of
  the delay summation. The port paths meet setup and hold at every corner.

Every net meets the antenna rule, and the pins carry their antenna areas in
the abstract, so the top level's own check covers the wires outside.
