Lane and core clock table, run signoff_tenth
============================================

Written by scripts/lane_table.tcl after the sign-off steps for the build of
runs/signoff_tenth.rst (route_tenth, flow of commit 068d7f5), with the
parasitics that the sign-off run extracted. The text from here on is the
script's output, unchanged.

Written by scripts/lane_table.tcl.

Database ``build/maule_trg/7_final.odb``, parasitics from extraction. Times are in ns.
Insertion is the late arrival at each clock pin. Each lane is measured at its capture flops, and clk_core at its flops and the 20 SRAM clock pins. Slack is that of the lane's data, valid and frame inputs with 8.833 ns maximum and 1.0 ns minimum input delay at the pin.

Targets: insertion at most 3.0 (lanes) and 3.5 (clk_core), skew at most 0.5 and 0.6, and slack at least 0. SRAM lead is the arrival at the latest SRAM clock pin less the mean arrival at the 32 clk_core flops nearest to it, and must not be positive. Misses are in bold.

====  ======  =============  =============  ==============  ============  ===========  ==========  ==========
lane  corner  insertion min  insertion max  insertion mean  capture skew  setup slack  hold slack  tree cells
====  ======  =============  =============  ==============  ============  ===========  ==========  ==========
0     slow    2.602          2.811          2.690           0.209         2.538        0.253       281       
0     fast    0.964          1.055          0.998           0.092         3.678        0.628       281       
1     slow    2.178          2.243          2.212           0.065         2.933        0.173       114       
1     fast    0.805          0.834          0.820           0.028         3.781        0.621       114       
2     slow    2.071          2.134          2.095           0.064         3.097        0.344       110       
2     fast    0.770          0.798          0.781           0.028         3.877        0.676       110       
3     slow    1.982          2.003          1.991           0.021         3.228        0.453       115       
3     fast    0.738          0.746          0.741           0.008         3.930        0.719       115       
====  ======  =============  =============  ==============  ============  ===========  ==========  ==========

======  =============  =============  ==============  =========  =========  ==========
corner  insertion min  insertion max  insertion mean  skew       SRAM lead  tree cells
======  =============  =============  ==============  =========  =========  ==========
slow    2.980          **3.972**      3.466           **0.992**  **0.024**  458       
fast    1.084          1.471          1.281           0.387      -0.007     458       
======  =============  =============  ==============  =========  =========  ==========

* slow latest SRAM clock pin u_ring_buffer.g_bank[5].u_sram.u_macro/clk0 (flops within 451 um)
* fast latest SRAM clock pin u_ring_buffer.g_bank[5].u_sram.u_macro/clk0 (flops within 451 um)

Misses:

* slow clk_core insertion_max_ns 3.972, target <= 3.5
* slow clk_core skew_ns 0.992, target <= 0.6
* slow clk_core sram_lead_ns 0.024, target <= 0
