Lane and core clock table, run twenty_second
============================================

Written by scripts/lane_table.tcl on twenty_second's build (commit 98cae91, finished from the ECO's
closing pass with the clk_core skew trim; runs/twenty_second.rst) during its sign-off run, with the
parasitics that the sign-off run extracted, in the command of ``make lane-table``. It ended in LANE TABLE
PASS: clk_core's skew at ss is 0.598 ns against 0.6 (0.626 ns on twenty_first), its earliest pin 2.830 ns,
15 ps earlier than the closing pass's own figures read, so 2 ps of the bound are left. The text from here
on is the script's output, unchanged.

Lane and core clock table
=========================

Written by scripts/lane_table.tcl.

Database ``build/maule_trg/7_final.odb``, parasitics from extraction. Times are in ns.
Insertion is the late arrival at each clock pin. Each lane is measured at its capture flops, and clk_core at its flops and the 20 SRAM clock pins. Slack is that of the lane's data, valid and frame inputs with 8.833 ns maximum and 1.0 ns minimum input delay at the pin.

Targets: insertion at most 3.0 (lanes) and 3.5 (clk_core), skew at most 0.5 and 0.6, and slack at least 0. SRAM lead is the arrival at the latest SRAM clock pin less the mean arrival at the 32 clk_core flops nearest to it, and must not be positive. Misses are in bold.

====  ======  =============  =============  ==============  ============  ===========  ==========  ==========
lane  corner  insertion min  insertion max  insertion mean  capture skew  setup slack  hold slack  tree cells
====  ======  =============  =============  ==============  ============  ===========  ==========  ==========
0     slow    2.741          2.899          2.802           0.159         2.700        0.053       253       
0     fast    1.019          1.080          1.044           0.061         3.799        0.558       253       
1     slow    2.692          2.738          2.713           0.046         2.855        0.053       117       
1     fast    0.980          1.001          0.989           0.021         3.807        0.577       117       
2     slow    2.339          2.376          2.361           0.036         3.461        0.054       102       
2     fast    0.859          0.875          0.868           0.017         3.977        0.581       102       
3     slow    2.291          2.357          2.314           0.066         3.519        0.136       109       
3     fast    0.840          0.868          0.850           0.028         4.036        0.613       109       
====  ======  =============  =============  ==============  ============  ===========  ==========  ==========

======  =============  =============  ==============  =====  =========  ==========
corner  insertion min  insertion max  insertion mean  skew   SRAM lead  tree cells
======  =============  =============  ==============  =====  =========  ==========
slow    2.830          3.428          3.120           0.598  -0.045     591       
fast    1.049          1.274          1.174           0.225  -0.034     591       
======  =============  =============  ==============  =====  =========  ==========

* slow latest SRAM clock pin u_ring_buffer.g_bank[7].u_sram.u_macro/clk0 (flops within 117 um)
* fast latest SRAM clock pin u_ring_buffer.g_bank[7].u_sram.u_macro/clk0 (flops within 117 um)

Every item is within its target.
