Lane and core clock table, run signoff_eco
==========================================

Written by scripts/lane_table.tcl in ``make signoff`` for the build of
runs/signoff_eco.rst (route_ninth after the ECO stage, flow of commit
3b38fd3), with the parasitics that the sign-off run extracted. The text from
here on is the script's output, unchanged.

Written by scripts/lane_table.tcl.

Database ``build/maule_trg/7_final.odb``, parasitics from extraction. Times are in ns.
Insertion is the late arrival at each clock pin. Each lane is measured at its capture flops, and clk_core at its flops and the 20 SRAM clock pins. Slack is that of the lane's data, valid and frame inputs with 8.833 ns maximum and 1.0 ns minimum input delay at the pin.

Targets: insertion at most 3.0 (lanes) and 3.5 (clk_core), skew at most 0.5 and 0.6, and slack at least 0. SRAM lead is the arrival at the latest SRAM clock pin less the mean arrival at the 32 clk_core flops nearest to it, and must not be positive. Misses are in bold.

====  ======  =============  =============  ==============  ============  ===========  ==========  ==========
lane  corner  insertion min  insertion max  insertion mean  capture skew  setup slack  hold slack  tree cells
====  ======  =============  =============  ==============  ============  ===========  ==========  ==========
0     slow    2.468          2.889          2.576           0.421         0.852        0.273       283       
0     fast    0.914          1.076          0.956           0.163         3.123        0.645       283       
1     slow    2.214          2.276          2.237           0.062         1.792        0.190       114       
1     fast    0.815          0.839          0.825           0.024         3.444        0.629       114       
2     slow    2.097          2.161          2.120           0.064         3.146        0.319       110       
2     fast    0.776          0.803          0.786           0.027         3.886        0.672       110       
3     slow    1.996          2.021          2.008           0.024         3.325        0.440       115       
3     fast    0.741          0.751          0.746           0.010         3.959        0.715       115       
====  ======  =============  =============  ==============  ============  ===========  ==========  ==========

======  =============  =============  ==============  =========  =========  ==========
corner  insertion min  insertion max  insertion mean  skew       SRAM lead  tree cells
======  =============  =============  ==============  =========  =========  ==========
slow    3.119          **4.972**      3.852           **1.853**  **0.271**  400       
fast    1.101          1.788          1.406           **0.687**  **0.078**  400       
======  =============  =============  ==============  =========  =========  ==========

* slow latest SRAM clock pin u_ring_buffer.g_bank[6].u_sram.u_macro/clk0 (flops within 413 um)
* fast latest SRAM clock pin u_ring_buffer.g_bank[6].u_sram.u_macro/clk0 (flops within 413 um)

Misses:

* slow clk_core insertion_max_ns 4.972, target <= 3.5
* slow clk_core skew_ns 1.853, target <= 0.6
* slow clk_core sram_lead_ns 0.271, target <= 0
* fast clk_core skew_ns 0.687, target <= 0.6
* fast clk_core sram_lead_ns 0.078, target <= 0
