Lane and core clock table, run signoff_eleventh
===============================================

Written by scripts/lane_table.tcl in ``make signoff`` for the build of
runs/signoff_eleventh.rst (route_eleventh's main route without the ECO,
commit b0e457a), with the parasitics that the sign-off run extracted. The
text from here on is the script's output, unchanged.

Lane and core clock table
=========================

Written by scripts/lane_table.tcl.

Database ``build/maule_trg/7_final.odb``, parasitics from extraction. Times are in ns.
Insertion is the late arrival at each clock pin. Each lane is measured at its capture flops, and clk_core at its flops and the 20 SRAM clock pins. Slack is that of the lane's data, valid and frame inputs with 8.833 ns maximum and 1.0 ns minimum input delay at the pin.

Targets: insertion at most 3.0 (lanes) and 3.5 (clk_core), skew at most 0.5 and 0.6, and slack at least 0. SRAM lead is the arrival at the latest SRAM clock pin less the mean arrival at the 32 clk_core flops nearest to it, and must not be positive. Misses are in bold.

====  ======  =============  =============  ==============  ============  ===========  ==========  ==========
lane  corner  insertion min  insertion max  insertion mean  capture skew  setup slack  hold slack  tree cells
====  ======  =============  =============  ==============  ============  ===========  ==========  ==========
0     slow    2.415          2.491          2.458           0.076         2.597        0.496       272       
0     fast    0.905          0.940          0.924           0.035         3.718        0.722       272       
1     slow    2.182          2.240          2.213           0.058         2.821        0.341       114       
1     fast    0.806          0.833          0.820           0.027         3.799        0.680       114       
2     slow    2.050          2.110          2.074           0.060         3.085        0.371       110       
2     fast    0.763          0.789          0.774           0.026         3.897        0.685       110       
3     slow    1.961          1.985          1.972           0.024         3.223        0.469       115       
3     fast    0.730          0.740          0.735           0.010         3.930        0.724       115       
====  ======  =============  =============  ==============  ============  ===========  ==========  ==========

======  =============  =============  ==============  =====  =========  ==========
corner  insertion min  insertion max  insertion mean  skew   SRAM lead  tree cells
======  =============  =============  ==============  =====  =========  ==========
slow    3.115          **3.681**      3.376           0.566  -0.034     536       
fast    1.140          1.349          1.241           0.209  -0.025     536       
======  =============  =============  ==============  =====  =========  ==========

* slow latest SRAM clock pin u_ring_buffer.g_bank[9].u_sram.u_macro/clk0 (flops within 271 um)
* fast latest SRAM clock pin u_ring_buffer.g_bank[9].u_sram.u_macro/clk0 (flops within 271 um)

Misses:

* slow clk_core insertion_max_ns 3.681, target <= 3.5
