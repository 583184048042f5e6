Sustained run on route_tenth
============================

The sustained workload is the testbench run ``+test=workload``. Its case
sends 2,400 source words on all four lanes, with no lane skew and no events,
and the model expects 2,392 primitives. The first 64 are the warm-up with
VALID at 0, and the other 2,328 are VALID, 78 of them triggers. The bench
compares every primitive with the model's line for its cycle, so a missing,
late or extra primitive fails the run. It counts the matching VALID
primitives between the first and the last VALID line and prints that count
over the length of the window as ``FIGURE throughput_pct``. A value of 100.00
therefore means one primitive in every core cycle of the window. At the first
VALID primitive it takes the time from the earliest ``rx_clkN`` edge that
captured that pair's source word to the ``clk_core`` edge that drove the
primitive, rounds it up to whole core cycles and prints it as
``FIGURE latency_cycles``.

``scripts/sustained.sh`` builds the bench in Verilator on the RTL and on a
routed netlist, runs the workload on each and holds the two figures to 100%
and 48 cycles. It fails when the bench fails, when a figure is missing or out
of bounds, when a file is missing, and when a build or run times out. Both
builds use the kit's functional cell models (``FUNCTIONAL``, zero
``UNIT_DELAY``) and the OpenRAM behavioural model of the SRAM, whose read
data comes 3 ns after the falling edge. The simulator settings follow the
sign-off's bench and gate simulation: two-state, every variable and memory
started from random values, and lint warnings not fatal. The run-time copy
of the netlist leaves out the fill, tap, decap and antenna diode cells, which
are 341,000 instances without function. With ``--log FILE`` the script
judges the log of an earlier run instead.

Run
---

We ran the script on commit 3276135 with the netlist of route_tenth (its
``build/maule_trg/7_final.v``, flow of commit 068d7f5). The bench, the RTL,
the cases and design.json are the same in both commits. The command was
``scripts/sustained.sh both --netlist`` with that file, and it printed::

   rtl: built in 65 s
   rtl: ran in 0 s
   - Verilator: $finish at 42us; walltime 0.349 s; speed 121.643 us/s
   rtl: throughput_pct 100.00, latency_cycles 24
   gates: built in 143 s
   gates: ran in 3 s
   - Verilator: $finish at 42us; walltime 2.055 s; speed 20.763 us/s
   gates: throughput_pct 100.00, latency_cycles 24
   SUSTAINED PASS

Each run simulates 42 us, which is 3,186 core cycles. Traffic starts at core
cycle 415, after power-up and the register writes, and the 2,400 words take
32 us. The whole script took 3 minutes 33 seconds with two build jobs and a
peak of 1.6 GB. The gate-level simulation itself took 2.1 seconds and the
rest was the Verilator build, so a shorter workload would save nothing and
the committed case was run whole.

We then ran the two binaries again by hand from three other starts, and
judged the workload logs of signoff_tenth with ``--log``. The sign-off's gate
simulation uses its own cell models, made from Liberty, on a netlist that it
writes from the same routed database.

.. table:: Workload figures

   ==============================  =========================  ====================  ==========  ========  =====
   run                             design                     start                 throughput  latency   bench
                                                                                    (%)         (cycles)
   ==============================  =========================  ====================  ==========  ========  =====
   sustained_tenth                 RTL                        random, seed 1        100.00      24        pass
   sustained_tenth, by hand        RTL                        seeds 2, 3, all 1s    100.00      24        pass
   sustained_tenth                 route_tenth netlist        random, seed 1        100.00      24        pass
   sustained_tenth, by hand        route_tenth netlist        seeds 2, 3, all 1s    100.00      24        pass
   signoff_tenth, bench            RTL                        zeros                 100.00      24        pass
   signoff_tenth, gate simulation  synthesized netlist        seeds 1 to 3, all 1s  100.00      24        pass
   signoff_tenth, gate simulation  route_tenth final netlist  seeds 1 to 3, all 1s  100.00      24        pass
   ==============================  =========================  ====================  ==========  ========  =====

The latency agrees with the specification's latency table, which gives 23 or
24 cycles by the phase of the lane clocks. The bench places the lane clocks
at 0.16, 0.41, 0.64 and 0.87 of a period after the core edge.

Bad inputs
----------

Each of these made the script fail with exit code 1:

* ``--log`` on a copy of the RTL log with the latency line set to 49
  (``SUSTAINED FAIL log: latency 49 cycles is beyond 48``)
* ``--log`` on a copy with the throughput line set to 99.96
  (``SUSTAINED FAIL log: throughput 99.96% is below 100.00%``)
* ``--log`` on signoff_tenth's gate-level log of ``+test=uniform``, which
  prints no figures (``throughput or latency not found``)
* ``gates --netlist`` with a file that does not exist
  (``SUSTAINED FAIL gates: no netlist``)
* ``gates --netlist`` on a copy of the route_tenth netlist with the inputs
  of the ``trig_out[0]`` and ``trig_out[10]`` output buffers swapped, where
  the bench failed first at pair 71
  (``expected trig_out 0x8400, got 0x8001``)

Not covered
-----------

The simulation has no delays, so it says nothing about timing, which the
sign-off's timing checks cover. The figures come from one set of lane phases
with no lane skew. The script is not part of ``make ci`` or
``make signoff``, so it runs only when it is called.
