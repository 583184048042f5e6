Third placement: flip-flops renamed before flattening
=====================================================

The clean-clone CI rehearsal of commit 8b84243 ran ``make ci`` (9 passed,
0 failed) and then ``make place``. Synthesis now renames flip-flops per unit
before flattening (runs/logic_checks_placed.rst), which also merges equal
registers inside a unit, so the netlist has 64,070 cells (481,436 um2)
against 66,644 in place_second::

   floorplan: cells 481436 um2, SRAMs 1907125 um2, core 3155.14 x 1577.60 um (4.978 mm2), die 3166.18 x 1588.48 um

.. table:: Placed timing, ideal clocks (report 4_place)

   ============  ==========  ==========  ==========
   corner        setup WNS   setup TNS   hold WNS
   ============  ==========  ==========  ==========
   ss_100C_1v60  -1.278      -3.283      -0.220
   ff_n40C_1v95  3.666       0.000       -0.071
   ============  ==========  ==========  ==========

Every failing endpoint is an AHB read data output. The core's worst path (the
fit's axis pick) has 0.66 ns of slack, and the lanes about 3.8 ns::

   Startpoint: u_ahb_regs.core_reset$_DFF_PN1_
   Endpoint: hrdata[6] (output port clocked by hclk)
     1    0.026    0.414    1.648    4.450 v _100311_/X (sky130_fd_sc_hd__or4_1)
     ...
     1    0.022    0.311    0.628   11.678 v output25266/X (sky130_fd_sc_hd__clkdlybuf4s15_1)
                                    -1.278   slack (VIOLATED)

The path runs in the data phase from the synchronized core reset through the
gating of the captured status, the OR of a lane's 112-bit mismatch mask and
the read AND-OR to the pin, about 11.7 ns against the 10.4 ns that the 9 ns
output budget leaves. Fourteen of its cells are placement buffers, because
global placement put the AHB slave in the south band beside the snapshot
registers that it reads, far from its pins on the east edge (place_fences
counted 989 of its 1,007 cells outside the east strip). In place_second the
same logic was placed closer and had 1.0 ns of slack. This misses the hclk
bound of the placement rule (-1.0 ns) by 0.28 ns, while every 13.333 ns
clock meets it.

The fix is in the RTL: the read data should leave the slave from flip-flops,
selected at the end of the address phase with the write of the same cycle
forwarded, and the mismatch ORs should be taken from the captured words and
not from the gated status. Holding the slave in the east strip needs a
placement region that the placer accepts (place_fences). Neither was done in
this session.
