Integration notes
=================

``maule_trg`` is one flat hard block with its own power grid up to met5.
Signals use met1 to met4 inside it, so the top level can route over it on
met5 only. This page is for the owner of the chip's top level. The ports and
registers are in the interface description, and the processing in the
specification.

Placement and pins
------------------

The lanes enter on the south edge, west to east in lane order. Each lane is
one group of pins at a 3.68 um pitch with its ``rx_clkN`` pin in the middle
of the group (lane 0 is about 420 um wide, the others about 250 um). The
deserializers of the top level should sit south of these groups, so that the
lane wires stay short and of similar length. ``trig_out`` leaves on the north
edge. ``clk_core``, ``rst_n``, the AHB port and the test port are on the
east edge. Pins are on met2 (south and north) and met3 (east).

The block's supplies are ``vccd1`` and ``vssd1``. The met4 straps end on the
south and north edges and the met5 straps on the east and west edges, and the
top level's core ring should join them there. Those strap ends are the feed
points of the block's own IR-drop analysis.

Port timing
-----------

.. table:: Port budgets at the block pins

   ===================  =============  ===================================================
   ports                clock          budget
   ===================  =============  ===================================================
   laneN_*              rx_clkN pin    data stable from 4.5 ns before to 1.0 ns after
                                       the rising edge (input delay 8.833 ns max,
                                       1.0 ns min, against the clock at the pin)
   trig_out             clk_core       6.0 ns output delay, from the clock's mean arrival
                                       at the block's registers
   AHB inputs, hresetn  hclk           9.0 ns input delay, from the mean arrival
   AHB outputs          hclk           9.0 ns output delay, from the mean arrival
   rst_n                asynchronous   bounded to 13.333 ns, released through synchronizers
   ===================  =============  ===================================================

The block's timing model assumes a ``sky130_fd_sc_hd__buf_2`` driving each
input and 20 fF on each output. The lane clocks are timed at the pins, so the
top level must keep each lane's data and clock wires matched to within the
margin that the per-lane table in runs/ leaves.

Lane skew
---------

The lanes may arrive up to 3 words apart at the pins, counted from the
earliest to the latest lane and including the phase of their clocks. At 4
words the early lane overflows its 8-word ring on every attempt to align, its
OVERFLOW bit is set, and the block never aligns. The front end must send
frame markers on all four lanes at the same sample index, at least 8 words
apart.

Resets and clocks
-----------------

``rst_n`` resets the core and the four lane domains, each through its own
reset synchronizer. ``hresetn`` must be released on an ``hclk`` edge by the
AHB system, because the block uses it directly. Either reset may come alone.
The outcome of each is given in the specification (Resets).

``clk_core`` and the four ``rx_clkN`` must have one frequency (75 MHz from one
camera reference). Their phases are free. ``hclk`` (50 MHz) is asynchronous
to all of them.

In scan test, ``test_mode`` is 1 and ``clk_core`` carries the 20 MHz test
clock to every domain. The 16 chains run from ``scan_in[i]`` to
``scan_out[i]``.

Views
-----

``make views`` writes the hand-off views under ``build/maule_trg/handoff/``.

.. table:: Hand-off views

   ==================  ===========================================================
   view                file
   ==================  ===========================================================
   layout              maule_trg.gds
   abstract            maule_trg.lef
   timing models       maule_trg_ss_100C_1v60.lib, maule_trg_ff_n40C_1v95.lib and
                       maule_trg_tt_025C_1v80.lib, each written in a session with
                       its one corner loaded and without port drivers
   netlist             maule_trg.v
   parasitics          maule_trg_ss_100C_1v60.spef and the other two corners
   constraints         func.sdc and shift.sdc
   ==================  ===========================================================

The views were first written from the routed database of run route_sixth,
which still misses timing (runs/signoff_routed.rst). They show the block's
pins and abstract as they will stand, but its timing models are not yet
those of a signed-off block. The slow model gives ``hrdata[0]`` a
clock-to-output of 2.36 ns and the fast model 0.82 ns.
