Lane and core clock table, run signoff_thirteenth
=================================================

Written by scripts/lane_table.tcl in ``make signoff SIGNOFF_FLAGS=--record`` at commit 0cebdc3 on
route_thirteenth's main route without the ECO (runs/route_thirteenth.rst), with the parasitics that the
sign-off run extracted. The text from here on is the script's output, unchanged.

Lane and core clock table
=========================

Written by scripts/lane_table.tcl.

Database ``build/maule_trg/7_final.odb``, parasitics from extraction. Times are in ns.
Insertion is the late arrival at each clock pin. Each lane is measured at its capture flops, and clk_core at its flops and the 20 SRAM clock pins. Slack is that of the lane's data, valid and frame inputs with 8.833 ns maximum and 1.0 ns minimum input delay at the pin.

Targets: insertion at most 3.0 (lanes) and 3.5 (clk_core), skew at most 0.5 and 0.6, and slack at least 0. SRAM lead is the arrival at the latest SRAM clock pin less the mean arrival at the 32 clk_core flops nearest to it, and must not be positive. Misses are in bold.

====  ======  =============  =============  ==============  ============  ===========  ==========  ==========
lane  corner  insertion min  insertion max  insertion mean  capture skew  setup slack  hold slack  tree cells
====  ======  =============  =============  ==============  ============  ===========  ==========  ==========
0     slow    2.570          2.629          2.606           0.059         2.695        0.021       272       
0     fast    0.962          0.991          0.979           0.029         3.754        0.547       272       
1     slow    2.748          2.807          2.780           0.059         2.841        0.006       114       
1     fast    0.988          1.014          1.001           0.026         3.769        0.569       114       
2     slow    2.202          2.262          2.226           0.059         3.175        0.210       110       
2     fast    0.813          0.838          0.824           0.025         3.930        0.632       110       
3     slow    2.136          2.156          2.145           0.020         3.370        0.297       115       
3     fast    0.786          0.795          0.791           0.008         3.975        0.669       115       
====  ======  =============  =============  ==============  ============  ===========  ==========  ==========

======  =============  =============  ==============  =====  =========  ==========
corner  insertion min  insertion max  insertion mean  skew   SRAM lead  tree cells
======  =============  =============  ==============  =====  =========  ==========
slow    2.806          3.372          3.081           0.566  -0.041     536       
fast    1.054          1.273          1.170           0.219  -0.027     536       
======  =============  =============  ==============  =====  =========  ==========

* slow latest SRAM clock pin u_ring_buffer.g_bank[9].u_sram.u_macro/clk0 (flops within 271 um)
* fast latest SRAM clock pin u_ring_buffer.g_bank[7].u_sram.u_macro/clk0 (flops within 131 um)

Every item is within its target.
