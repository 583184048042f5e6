Lane and core clock table, run route_eighth with antenna repair
===============================================================

Written by scripts/lane_table.tcl for the build of run route_eighth with two rounds
of antenna repair on the detailed routes (commit 5d0c14a, default settings of
flow/route.tcl), with the parasitics that the sign-off run signoff_antenna
extracted.

Database ``build/maule_trg/7_final.odb``, parasitics from extraction. Times are in ns.
Insertion is the late arrival at each clock pin. Each lane is measured at its capture flops, and clk_core at its flops and the 20 SRAM clock pins. Slack is that of the lane's data, valid and frame inputs with 8.833 ns maximum and 1.0 ns minimum input delay at the pin.

Targets: insertion at most 3.0 (lanes) and 3.5 (clk_core), skew at most 0.5 and 0.6, and slack at least 0. SRAM lead is the arrival at the latest SRAM clock pin less the mean arrival at the 32 clk_core flops nearest to it, and must not be positive. Misses are in bold.

====  ======  =============  =============  ==============  ============  ===========  ==========  ==========
lane  corner  insertion min  insertion max  insertion mean  capture skew  setup slack  hold slack  tree cells
====  ======  =============  =============  ==============  ============  ===========  ==========  ==========
0     slow    2.492          2.707          2.585           0.215         2.292        0.336       281       
0     fast    0.920          1.013          0.959           0.092         3.584        0.662       281       
1     slow    2.156          2.229          2.194           0.073         2.954        0.237       114       
1     fast    0.798          0.826          0.813           0.028         3.798        0.642       114       
2     slow    2.083          2.146          2.106           0.063         3.203        0.330       110       
2     fast    0.772          0.799          0.782           0.027         3.896        0.674       110       
3     slow    1.983          2.006          1.993           0.023         3.308        0.451       115       
3     fast    0.738          0.747          0.742           0.009         3.955        0.718       115       
====  ======  =============  =============  ==============  ============  ===========  ==========  ==========

======  =============  =============  ==============  =========  =========  ==========
corner  insertion min  insertion max  insertion mean  skew       SRAM lead  tree cells
======  =============  =============  ==============  =========  =========  ==========
slow    2.996          **4.344**      3.593           **1.348**  **0.238**  360       
fast    1.075          1.602          1.325           0.526      **0.062**  360       
======  =============  =============  ==============  =========  =========  ==========

* slow latest SRAM clock pin u_ring_buffer.g_bank[6].u_sram.u_macro/clk0 (flops within 413 um)
* fast latest SRAM clock pin u_ring_buffer.g_bank[6].u_sram.u_macro/clk0 (flops within 413 um)

Misses:

* slow clk_core insertion_max_ns 4.344, target <= 3.5
* slow clk_core skew_ns 1.348, target <= 0.6
* slow clk_core sram_lead_ns 0.238, target <= 0
* fast clk_core sram_lead_ns 0.062, target <= 0
