First clock tree
================

flow/maule_trg/clock.tcl ran on the placed database of place_first (the stock
tree builder with clkbuf_4, 8 and 16, sink clustering and no non-default
rules), followed by setup and hold repair in the functional mode and then
flow/shift_hold.tcl for hold in shift mode. The tree and both repairs took
under four minutes together.

.. table:: Timing after the tree, estimated from placement

   =================  ======  ==========  ==========  ==========
   step               corner  setup WNS   setup TNS   hold WNS
   =================  ======  ==========  ==========  ==========
   func repair        ss      -0.019      -0.044      0.118
   func repair        ff      3.721       0.000       0.096
   shift hold repair  ss      3.597       0.000       0.255
   shift hold repair  ff      19.867      0.000       0.052
   =================  ======  ==========  ==========  ==========

The functional repair fixed 66 setup endpoints (the moment fit paths of
place_first) and added 1,352 hold buffers for 2,680 endpoints. Shift mode then
found 2,643 hold misses and took 5,929 more buffers. Those are the crossings
that become paths of one clock in shift mode, with the lane and hclk trees
about 2 to 4 ns earlier than the core tree (review finding R7).

The tree misses the clock targets by far:

.. table:: Clock latency at the registers, ss_100C_1v60, placement parasitics

   ========  ===============  ========  ====================
   clock     latency (ns)     spread    target
   ========  ===============  ========  ====================
   clk_core  4.57 to 6.55     1.98      3.5 max, skew 0.6
   hclk      4.93 to 6.81     1.88
   rx_clk0   2.38 to 3.40     1.02      3.0 max, skew 0.5
   rx_clk1   1.49 to 2.41     0.92      3.0 max, skew 0.5
   ========  ===============  ========  ====================

The latest clk_core sink is an SRAM read clock
(``u_ring_buffer.g_bank[1].u_sram.u_macro/clk1``), although the plan wants
the SRAM clocks no later than the flops around them. On the worst path the
clk_core port itself carries 0.31 pF (the tree's root and the test inputs of
the five clock muxes, spread over the die), so the pin alone takes 1.7 ns with
2.3 ns of slew, and 14 levels of clkbuf_16 follow on the way west.

Variants tried, each on the same placement: balanced levels with smaller
clusters (20 sinks, 60 um), and clkbuf_8 and 16 only with 150 um between
buffers. Both left clk_core at 4.6 to 6.6 ns and hclk at 4.9 to 6.7 ns. A
clkbuf_8 at the pin that took the five mux test inputs off the root net,
inserted before the tree, broke the tree (one sink at 94 ns) and was dropped.

So the stock tree does not serve this floorplan. The plan's trunk (root at
the east pin, trunk west along the centre band, branches through the SRAM
gaps) has to be built by the script, with the mux test inputs on a branch of
their own, and the hclk registers need to stay in the east strip. This is the
next work on the clock script and is not done yet.
