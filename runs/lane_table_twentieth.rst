Lane and core clock table, run signoff_twentieth
================================================

Written by scripts/lane_table.tcl on signoff_twentieth's build (commit 4e5b39f, finished from the ECO's
fourth pass; runs/signoff_twentieth.rst) after its sign-off run, with the parasitics that the sign-off run
extracted, in the command of ``make lane-table``. It ended in LANE TABLE FAIL with 3 misses: the clk_core
tree's skew at ss (0.776 ns against 0.6) and the SRAM lead at ss and ff (bank 5's clock pin 0.081 and
0.021 ns after its nearest flops). The lanes met every target. The text from here on is the script's
output, unchanged.

Lane and core clock table
=========================

Written by scripts/lane_table.tcl.

Database ``build/maule_trg/7_final.odb``, parasitics from extraction. Times are in ns.
Insertion is the late arrival at each clock pin. Each lane is measured at its capture flops, and clk_core at its flops and the 20 SRAM clock pins. Slack is that of the lane's data, valid and frame inputs with 8.833 ns maximum and 1.0 ns minimum input delay at the pin.

Targets: insertion at most 3.0 (lanes) and 3.5 (clk_core), skew at most 0.5 and 0.6, and slack at least 0. SRAM lead is the arrival at the latest SRAM clock pin less the mean arrival at the 32 clk_core flops nearest to it, and must not be positive. Misses are in bold.

====  ======  =============  =============  ==============  ============  ===========  ==========  ==========
lane  corner  insertion min  insertion max  insertion mean  capture skew  setup slack  hold slack  tree cells
====  ======  =============  =============  ==============  ============  ===========  ==========  ==========
0     slow    2.587          2.705          2.652           0.118         2.472        0.186       258       
0     fast    0.962          1.011          0.989           0.049         3.711        0.613       258       
1     slow    2.483          2.523          2.504           0.040         2.955        0.158       117       
1     fast    0.909          0.930          0.920           0.020         3.841        0.609       117       
2     slow    2.612          2.634          2.624           0.023         2.772        0.251       120       
2     fast    0.944          0.956          0.950           0.012         3.806        0.648       120       
3     slow    2.244          2.283          2.251           0.040         3.630        0.161       113       
3     fast    0.821          0.838          0.825           0.017         4.062        0.625       113       
====  ======  =============  =============  ==============  ============  ===========  ==========  ==========

======  =============  =============  ==============  =========  =========  ==========
corner  insertion min  insertion max  insertion mean  skew       SRAM lead  tree cells
======  =============  =============  ==============  =========  =========  ==========
slow    2.613          3.389          3.059           **0.776**  **0.081**  570       
fast    0.993          1.269          1.152           0.276      **0.021**  570       
======  =============  =============  ==============  =========  =========  ==========

* slow latest SRAM clock pin u_ring_buffer.g_bank[5].u_sram.u_macro/clk0 (flops within 428 um)
* fast latest SRAM clock pin u_ring_buffer.g_bank[5].u_sram.u_macro/clk0 (flops within 428 um)

Misses:

* slow clk_core skew_ns 0.776, target <= 0.6
* slow clk_core sram_lead_ns 0.081, target <= 0
* fast clk_core sram_lead_ns 0.021, target <= 0
