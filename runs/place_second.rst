Second placement: ABC target of 8 ns
====================================

This run took the RTL of commit 54c373d (N_HYP = 2, AHB read select decoded
in the address phase) through ``make place`` with the ABC delay target of
8 ns (runs/synth_n_hyp.rst), on 6 threads in a separate work tree. The only
other difference from place_first is the netlist, and the floorplan script
printed::

   floorplan: cells 487384 um2, SRAMs 1907125 um2, core 3158.82 x 1580.32 um (4.992 mm2), die 3169.86 x 1591.20 um
   bands: south 281.0, row A at y 286.40, centre 396.0, row B at y 1079.90, north 108.4 um; west channel 274.6, east strip 245.3 um

Synthesis gave 66,644 cells (64,663 logic cells, 487,384 um2).

.. table:: Placed timing, ideal clocks (report 4_place)

   ============  ==========  ==========  ==========
   corner        setup WNS   setup TNS   hold WNS
   ============  ==========  ==========  ==========
   ss_100C_1v60  0.267       0.000       -0.199
   ff_n40C_1v95  3.672       0.000       -0.062
   ============  ==========  ==========  ==========

The fit's axis pick, which missed by 0.674 ns in place_first, now has
slack, and the worst path is the covariance product in the fit::

   Startpoint: u_moment_fit.sy_sy_low_q[8]$_DFF_P_
   Endpoint: u_moment_fit.a_q[23]$_DFF_P_
                                     12.429   data required time
                                    -12.163   data arrival time
                                      0.267   slack (MET)

The AHB read data now have 1.0 ns of slack against the 9 ns output budget
(0.11 ns in place_first). Hold is left to the repair after the clock tree.
Setup at ss is within the 5% rule (no worse than -0.67 ns) with 0.27 ns to
spare. The cell area rose to 2.61 mm2 with the SRAMs (52% of the core).

Not in this run: the hard halo blockages round the SRAMs, which the
floorplan script gained afterwards. The clock tree was not built on this
placement.
