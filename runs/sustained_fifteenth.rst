Sustained run on signoff_fifteenth
==================================

``make signoff SIGNOFF_FLAGS=--record`` on signoff_fifteenth's build (the flow of commit f8c805e, finished
from the ECO's second pass; runs/signoff_fifteenth.rst) ran ``scripts/sustained.sh both --netlist
build/maule_trg/7_final.v`` after the sign-off, on the RTL and on the routed netlist. The workload and the
figures are as described in runs/sustained_tenth.rst. The script's lines::

   rtl: built in 62 s
   rtl: throughput_pct 100.00, latency_cycles 24
   gates: built in 181 s
   gates: throughput_pct 100.00, latency_cycles 24
   SUSTAINED PASS

One primitive in every core cycle, and 24 core cycles from the lane pins to the primitive, against at most
48, on both.
