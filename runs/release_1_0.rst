Release 1.0
===========

Release 1.0 is commit 394a104 with the layout of route_eleventh's main route.
**The block is not signed off**: the release bars fail, because antenna,
slew and load, shift-mode hold and the clk_core insertion at ss are open.
It goes out from the best routed database that has been through a whole
sign-off, as the closure plan asks when a class stays open.

How it was built
----------------

* Synthesis through the main route: ``make signoff`` of commit 51c91a7 from
  an empty build folder at 8 threads (runs/route_eleventh.rst). Every input
  of those stages is the same at 394a104.
* Finish, views, sign-off and the project's checks: ``make signoff
  SIGNOFF_FLAGS=--record`` at commit b0e457a in the same folder
  (runs/signoff_eleventh.rst). The finish was rebuilt there and equals the
  earlier one byte for byte.
* The hand-off views again, after flow/views.tcl began to sort each pin's
  timing groups (commits 521b908 and 022dd04). The sessions of the
  Makefile's ``views`` recipe ran side by side in a second clone at 022dd04,
  from a finish of the same route. Each session is independent, and the shift
  sessions read the SPEF that the function sessions wrote, as in the recipe.
  The LEF and SDC files equal signoff_eleventh's. Each Liberty file has the
  same lines in another order. views/ holds these files, and the model
  comparison of runs/model_compare_eleventh.rst was not run on them again.
* The release run: ``signoff run signoff/maule_trg.toml --release`` in the
  project checkout at 394a104, with the lock check applicable and ``build``
  linked to that build folder.

Verdict
-------

The release run started at 18:25 and ended at 19:03. Its last line::

   SIGNOFF FAIL maule_trg (not signed off): 28 passed; failed: antenna, slack, electrical; not applicable: frozen, levels, faults

With --release nothing may be open, so the three pending rows of the
sign-off count as failures here. lock (2 of 2), rebuilt (7 of 7, the
committed views against the ones built) and record (17 of 17, against
runs/signoff.csv of signoff_eleventh) passed, with the 25 checks that
passed in signoff_eleventh, DRC and LVS among them. The figures line::

   bench_throughput_pct=100 bench_latency_cycles=24 synth_cells=65462 die_area_um2=5.0424e+06 core_area_um2=4.9905e+06 cell_area_um2=7.4047e+05 wire_length_um=4.8036e+06 power_mw=153.6 period_ns=13.333 setup_slack_ns=0.27195 hold_slack_ns=-0.12...

The project's checks (four-state, scan shift, lane table, sustained run and
model comparison) ran in signoff_eleventh on the same database, and were
not run again for the release. CI (``.ci/run`` in a fresh clone with an
empty HOME) passed on 394a104: 9 passed, 0 failed.

Exit criteria
-------------

.. table:: Exit criteria of the specification, release 1.0

   ================================================  =================================  ====================
   criterion                                         figure                             met
   ================================================  =================================  ====================
   sign-off passes with the RTL-freeze outline       outline 5,042,417 um2 (goal        no: antenna,
                                                     5,042,500); 25 checks pass         electrical, slack
                                                                                        open
   per-lane table within target at ss and ff         every lane item met; clk_core      no: clk_core
                                                     3.681 ns at ss against 3.5         insertion at ss
   sustained run, one primitive a cycle, latency     100%, 24 cycles, on RTL and on     yes
   within 48 cycles                                  the routed netlist
   ================================================  =================================  ====================

Pending rows
------------

Each row of signoff/pending at the release, with its figure and cause:

* **antenna**: 56 nets after the main route's two antenna rounds, worst
  net25301 at _069001_/A1 on met3 (ratio 725.56 against 400). Cause: long
  nets whose repair the main route's rounds did not finish. The ECO's own
  rounds, which took route_tenth to 4 nets, did not reach a clean route on
  this layout.
* **electrical**: 1,171 pins over the 0.75 ns slew limit at ss (worst
  1.062 ns, on antenna diodes of long placement-buffer nets). SRAM read-data
  pins over 27.56 fF: 22 at ss (worst 37.22 fF), 14 at tt, 4 at ff. Cause: under-driven
  long nets and the detours of the read-data nets. The ECO that resizes,
  buffers and puts a buf_4 beside each read pin did not reach a clean route
  on this layout.
* **slack**: shift-mode hold -0.057, -0.128 and -0.086 ns at ss, tt and ff,
  on lane 3's pointer synchronizer inputs and shadow_config into
  pixel_threshold. Cause: the lane 3 tree comes about 0.4 ns before the
  core tree in shift mode. The ECO's delay cells for them did not reach a
  clean route.
* **lane_table**: clk_core insertion 3.681 ns at ss against 3.5. Cause: five
  clkbuf_16 levels of 0.43 to 0.80 ns from the east-edge pin across the
  3.17 mm die (runs/route_eleventh.rst).

Also open, without a row: the global-route overflow of 233, which the
detailed router clears (runs/route_eleventh.rst).
