Fifth placement: AHB slave in the east strip
============================================

This run took the globally placed database of route_fourth (commit 24dfc5f)
through ``make route`` of commit 60f3f93 on 8 threads, with
``ROUTE_ALLOW_CONGESTION=1``. flow/place.tcl now sources
flow/maule_trg/place_setup.tcl before legalization::

   slave strip: 2200 cells, 26897 um2, moved into x 2926 to 3151, y 762 to 1161
   read-edge keep-outs: 10, 1177 taps removed inside them

The slave's 461 registers and the 1,739 cells of the cones that feed them
now sit in the east strip beside the AHB pins. The first try of the
keep-outs left the taps under them and failed legalization's row check
(``DPL-0004 Placed in rows check failed (1177)``), so commit 60f3f93 removes
those taps. Their rows hold no cells.

.. table:: Slack at ss and ff (stage reports)

   =================================  ===========  ===========  ==========  ==========
   stage                              setup WNS    setup TNS    hold WNS    hold WNS
                                      (ss)         (ss)         (ss)        (ff)
   =================================  ===========  ===========  ==========  ==========
   route_fourth 4_place               -0.470       -9.437       -0.143      -0.038
   4_place, ideal clocks              -1.452       -34.878      -0.030      -0.019
   5_cts                              -1.067       -2.187       0.105       0.098
   6_global_start (after shift hold)  -2.086       -29.208      0.105       0.098
   =================================  ===========  ===========  ==========  ==========

The worst path is still the AHB read, from ``haddr[8]`` to the read-data
register. With the slave beside its pins its wires are short, but its logic
is not. The path has 20 cells between the pin and the register: the decode
of ten address bits for each of 23 words, a select of fanout 32 for each word
and a 23-input OR for each bit. At the tree stage it took about 11 ns against
the 10.4 ns that the 9 ns input budget leaves, and the setup time of the
scan flop with reset (``sdfrtp_4``) is 0.66 ns of that::

     1    0.004    0.052    0.029    9.029 ^ haddr[8] (in)
     ...
     5    0.061    0.745    0.737   13.320 ^ _088320_/Y (sky130_fd_sc_hd__inv_1)
     ...
                   0.037    0.000   20.188 v u_ahb_regs.hrdata[5]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_4)
                                    -1.452   slack (VIOLATED)

The shift-mode hold repair then costs the same paths about 1 ns. In shift
mode the AHB inputs are timed against the test clock with 0 ns of minimum
input delay, the scan enable is left free in the flow, and so the repair pads
functional D inputs that it cannot see are critical. In route_fourth it added
696 hold buffers and took ``haddr[8]`` to ``hrdata[21]`` from -0.010 to
-1.207 ns. Here, with the slave compact, it added 78, but the same path went
from -1.067 to -2.086 ns.

The fit's worst path (``a_q`` to ``a_magnitude_q``) fell from -0.47 to
-1.15 ns at placement, because the keep-outs moved cells of the centre band
up to 15 um at legalization, and the tree stage's repair brought it back to
-0.499 ns.

The core tree of cts_third, built on this placement, keeps its insertion
target but misses its skew target at ss by 40 ps (scripts/lane_table.tcl on
``5_hold.odb``, placement parasitics). Every lane item passes:

.. table:: clk_core at the flops and SRAM clock pins

   ======  ============  =====  =========  =========
   corner  insertion     mean   skew       SRAM lead
   ======  ============  =====  =========  =========
   ss      2.84 to 3.48  3.22   **0.640**  -0.025
   ff      1.06 to 1.32  1.22   0.253      -0.008
   ======  ============  =====  =========  =========

Two fixes are left for the next run. The read mux needs fewer levels between
the address pins and the register: a tree on the word index with the
decode of the upper address bits beside it, and possibly a read-data flop
with a shorter setup time than the 0.66 ns of the scan flop with reset. The
shift-mode hold repair needs to see functional setup, or leave alone the D
inputs that shift mode does not use.

At the time of writing the run had reached global routing. Its global route,
detailed route and anything after them are recorded separately when they
finish.
