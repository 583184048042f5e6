Lane and core clock table
=========================

Written by scripts/lane_table.tcl for run route_sixth (commit 3f25e3d), with the parasitics that
the sign-off run signoff_routed extracted.

Database ``build/maule_trg/7_final.odb``, parasitics from extraction. Times are in ns.
Insertion is the late arrival at each clock pin. Each lane is measured at its capture flops, and clk_core at its flops and the 20 SRAM clock pins. Slack is that of the lane's data, valid and frame inputs with 8.833 ns maximum and 1.0 ns minimum input delay at the pin.

Targets: insertion at most 3.0 (lanes) and 3.5 (clk_core), skew at most 0.5 and 0.6, and slack at least 0. SRAM lead is the arrival at the latest SRAM clock pin less the mean arrival at the 32 clk_core flops nearest to it, and must not be positive. Misses are in bold.

====  ======  =============  =============  ==============  ============  ===========  ==========  ==========
lane  corner  insertion min  insertion max  insertion mean  capture skew  setup slack  hold slack  tree cells
====  ======  =============  =============  ==============  ============  ===========  ==========  ==========
0     slow    3.003          **3.168**      3.062           0.165         2.809        **-0.139**  272       
0     fast    1.030          1.096          1.053           0.066         3.723        0.572       272       
1     slow    2.342          2.377          2.365           0.036         3.466        0.060       109       
1     fast    0.809          0.825          0.819           0.017         3.972        0.634       109       
2     slow    2.290          2.327          2.297           0.038         3.380        0.141       117       
2     fast    0.791          0.808          0.794           0.017         3.947        0.662       117       
3     slow    2.251          2.341          2.266           0.090         3.517        0.170       119       
3     fast    0.792          0.829          0.799           0.037         3.988        0.659       119       
====  ======  =============  =============  ==============  ============  ===========  ==========  ==========

======  =============  =============  ==============  =========  =========  ==========
corner  insertion min  insertion max  insertion mean  skew       SRAM lead  tree cells
======  =============  =============  ==============  =========  =========  ==========
slow    3.072          **4.211**      3.669           **1.139**  **0.038**  361       
fast    1.123          1.549          1.355           0.426      **0.005**  361       
======  =============  =============  ==============  =========  =========  ==========

* slow latest SRAM clock pin u_ring_buffer.g_bank[2].u_sram.u_macro/clk1 (flops within 58 um)
* fast latest SRAM clock pin u_ring_buffer.g_bank[2].u_sram.u_macro/clk1 (flops within 58 um)

Misses:

* slow rx_clk0 insertion_max_ns 3.168, target <= 3.0
* slow rx_clk0 hold_slack_ns -0.139, target >= 0
* slow clk_core insertion_max_ns 4.211, target <= 3.5
* slow clk_core skew_ns 1.139, target <= 0.6
* slow clk_core sram_lead_ns 0.038, target <= 0
* fast clk_core sram_lead_ns 0.005, target <= 0
