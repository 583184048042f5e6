Lane and core clock table, run signoff_fifteenth
================================================

Written by scripts/lane_table.tcl in ``make signoff SIGNOFF_FLAGS=--record`` on signoff_fifteenth's build,
finished from the ECO's second pass with the flow of commit f8c805e (runs/signoff_fifteenth.rst), with the
parasitics that the sign-off run extracted. The text from here on is the script's output, unchanged.

Lane and core clock table
=========================

Written by scripts/lane_table.tcl.

Database ``build/maule_trg/7_final.odb``, parasitics from extraction. Times are in ns.
Insertion is the late arrival at each clock pin. Each lane is measured at its capture flops, and clk_core at its flops and the 20 SRAM clock pins. Slack is that of the lane's data, valid and frame inputs with 8.833 ns maximum and 1.0 ns minimum input delay at the pin.

Targets: insertion at most 3.0 (lanes) and 3.5 (clk_core), skew at most 0.5 and 0.6, and slack at least 0. SRAM lead is the arrival at the latest SRAM clock pin less the mean arrival at the 32 clk_core flops nearest to it, and must not be positive. Misses are in bold.

====  ======  =============  =============  ==============  ============  ===========  ==========  ==========
lane  corner  insertion min  insertion max  insertion mean  capture skew  setup slack  hold slack  tree cells
====  ======  =============  =============  ==============  ============  ===========  ==========  ==========
0     slow    2.582          2.638          2.618           0.057         2.754        0.087       272       
0     fast    0.961          0.987          0.977           0.026         3.783        0.577       272       
1     slow    2.779          2.842          2.810           0.063         2.860        0.032       114       
1     fast    0.993          1.019          1.006           0.025         3.765        0.591       114       
2     slow    2.184          2.257          2.211           0.074         3.382        0.225       110       
2     fast    0.806          0.837          0.817           0.031         3.966        0.639       110       
3     slow    2.122          2.143          2.131           0.021         3.359        0.311       115       
3     fast    0.781          0.789          0.785           0.009         3.971        0.675       115       
====  ======  =============  =============  ==============  ============  ===========  ==========  ==========

======  =============  =============  ==============  =====  =========  ==========
corner  insertion min  insertion max  insertion mean  skew   SRAM lead  tree cells
======  =============  =============  ==============  =====  =========  ==========
slow    2.808          3.355          3.075           0.548  -0.025     536       
fast    1.062          1.254          1.159           0.192  -0.021     536       
======  =============  =============  ==============  =====  =========  ==========

* slow latest SRAM clock pin u_ring_buffer.g_bank[9].u_sram.u_macro/clk0 (flops within 271 um)
* fast latest SRAM clock pin u_ring_buffer.g_bank[9].u_sram.u_macro/clk0 (flops within 271 um)

Every item is within its target.
