Lane and core clock table, run route_eighth
============================================

Written by scripts/lane_table.tcl for run route_eighth (the build without antenna
repair, commit 5d0c14a), with the parasitics that the sign-off run signoff_eighth
extracted.

Database ``build/maule_trg/7_final.odb``, parasitics from extraction. Times are in ns.
Insertion is the late arrival at each clock pin. Each lane is measured at its capture flops, and clk_core at its flops and the 20 SRAM clock pins. Slack is that of the lane's data, valid and frame inputs with 8.833 ns maximum and 1.0 ns minimum input delay at the pin.

Targets: insertion at most 3.0 (lanes) and 3.5 (clk_core), skew at most 0.5 and 0.6, and slack at least 0. SRAM lead is the arrival at the latest SRAM clock pin less the mean arrival at the 32 clk_core flops nearest to it, and must not be positive. Misses are in bold.

====  ======  =============  =============  ==============  ============  ===========  ==========  ==========
lane  corner  insertion min  insertion max  insertion mean  capture skew  setup slack  hold slack  tree cells
====  ======  =============  =============  ==============  ============  ===========  ==========  ==========
0     slow    2.497          2.710          2.597           0.214         2.547        0.273       281       
0     fast    0.918          1.009          0.959           0.092         3.645        0.649       281       
1     slow    2.186          2.245          2.206           0.059         2.961        0.221       114       
1     fast    0.803          0.826          0.811           0.023         3.847        0.643       114       
2     slow    2.096          2.153          2.116           0.058         3.219        0.324       110       
2     fast    0.775          0.800          0.784           0.025         3.911        0.675       110       
3     slow    2.002          2.026          2.012           0.024         3.327        0.432       115       
3     fast    0.743          0.753          0.747           0.010         3.959        0.713       115       
====  ======  =============  =============  ==============  ============  ===========  ==========  ==========

======  =============  =============  ==============  =========  =========  ==========
corner  insertion min  insertion max  insertion mean  skew       SRAM lead  tree cells
======  =============  =============  ==============  =========  =========  ==========
slow    3.104          **4.944**      3.842           **1.840**  **0.243**  360       
fast    1.099          1.784          1.402           **0.685**  **0.064**  360       
======  =============  =============  ==============  =========  =========  ==========

* slow latest SRAM clock pin u_ring_buffer.g_bank[6].u_sram.u_macro/clk0 (flops within 413 um)
* fast latest SRAM clock pin u_ring_buffer.g_bank[6].u_sram.u_macro/clk0 (flops within 413 um)

Misses:

* slow clk_core insertion_max_ns 4.944, target <= 3.5
* slow clk_core skew_ns 1.840, target <= 0.6
* slow clk_core sram_lead_ns 0.243, target <= 0
* fast clk_core skew_ns 0.685, target <= 0.6
* fast clk_core sram_lead_ns 0.064, target <= 0
