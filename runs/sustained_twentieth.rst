Sustained run on signoff_twentieth
==================================

On signoff_twentieth's build (commit 4e5b39f, finished from the ECO's fourth pass;
runs/signoff_twentieth.rst) ``scripts/sustained.sh both --netlist build/maule_trg/7_final.v`` ran beside
the sign-off run, on the RTL and on the routed netlist. The workload and the figures are as described in
runs/sustained_tenth.rst. The script's lines::

   rtl: built in 271 s
   rtl: throughput_pct 100.00, latency_cycles 24
   gates: built in 365 s
   gates: throughput_pct 100.00, latency_cycles 24
   SUSTAINED PASS

One primitive in every core cycle, and 24 core cycles from the lane pins to the primitive, against at most
48, on both.
