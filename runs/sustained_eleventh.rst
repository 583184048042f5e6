Sustained run on route_eleventh
===============================

``make signoff`` (commit b0e457a) ran ``scripts/sustained.sh both
--netlist build/maule_trg/7_final.v`` after the sign-off, on the RTL and on
route_eleventh's routed netlist (the main route, without the ECO). The
workload and the figures are as described in runs/sustained_tenth.rst. The
script's lines::

   rtl: built in 63 s
   rtl: throughput_pct 100.00, latency_cycles 24
   gates: built in 153 s
   gates: throughput_pct 100.00, latency_cycles 24
   SUSTAINED PASS

One primitive in every core cycle, and 24 core cycles from the lane pins to
the primitive, against at most 48, on both.
