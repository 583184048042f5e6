# Maule-TRG

Maule-TRG is the time-gradient trigger block of a Cherenkov camera module
ASIC, in sky130hd at 75 MHz. Every core cycle it takes one sample pair of each
of the 19 pixels that its module sees over four source-synchronous lanes,
fits the image axis of the patch, tries the time-gradient hypotheses along it
and sends a 16-bit trigger primitive. Ten 256x32 SRAMs hold the ring buffer
that waits for the fit. The block is one flat level, `maule_trg`, with
`N_HYP = 2` hypotheses.

![Layout of run route_thirteenth without fill: SRAM rows A (south) and B (north) in grey, logic in light blue, flip-flops in blue, the clk_core trunk in red and its branches in orange, and the lanes with their clock trees along the south edge](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review table in [doc/design_review.rst](doc/design_review.rst) and the notes
for the top level in [doc/integration.rst](doc/integration.rst). Runs are
recorded in [runs/](runs/README.rst).

**The block is not signed off.** Release 1.0 is commit 394a104 with the
layout of route_eleventh, whose release run ended in SIGNOFF FAIL
(runs/release_1_0.rst). The newest whole run, signoff_fourteenth, is `make
signoff` from an empty build folder at commit 1fb5a2c: SIGNOFF OPEN, 27
checks passed, with antenna, electrical (slew and SRAM read load) and slack
(shift-mode hold at ff) pending. It repeats route_thirteenth stage for stage,
global route included, and every figure below (runs/signoff_fourteenth.rst).
The release run was not run on it.

Since commit 92e5508 the flow runs in the order of the route_compressed trial:
antenna repair on the global routes, one detailed route without antenna
rounds, and the block finished from the ECO's second pass (`ECO ?= 2`). Its
first whole build, signoff_fifteenth, repeated route_compressed to the ECO
and stopped, like it, in the ECO's second antenna round on EST-0104. The
cause was found (a buffer inserted after a diode made in the same round) and
commit daa622e inserts the buffers first; that build went on from the ECO's
route stage, and no sign-off of this flow has run yet
(runs/signoff_fifteenth.rst). The figures below therefore come from the flow
of commit 1fb5a2c, which finished from the main route.

The ECO's second pass left slew misses at ss and one SRAM read load over its
limit. Their causes were traced, and the flow now routes the ECO's detoured
nets alone for shorter guides (flow/eco_detours.tcl), buffers SRAM read data
within 12% of its limit and weak drivers far from their far buffers, and
finishes from a third pass (`ECO ?= 3`). In trials on route_compressed's
database every electrical item then passed, with slack met
(runs/eco_detours.rst, trial E). No whole build of this flow has run.

## Results

The figures come from signoff_thirteenth: `make signoff SIGNOFF_FLAGS=--record`
at commit 0cebdc3 on route_thirteenth, built by `make route` at commit 45b16b1
(runs/route_thirteenth.rst). signoff_fourteenth, the same flow from an empty
build folder at commit 1fb5a2c in one run, repeated them: its global route,
route, runs/signoff.csv, views and lane table came out the same
(runs/signoff_fourteenth.rst). The block is finished from the main route (ECO=0).

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, sustained run | 100% | 100% on RTL and on the routed netlist | runs/route_thirteenth.rst, 0cebdc3 |
| latency, lane pin to primitive | at most 48 cycles | 24 cycles on RTL and on the routed netlist | runs/route_thirteenth.rst, 0cebdc3 |
| bench runs | all pass | 20 of 20 bench check items | runs/route_thirteenth.rst, 0cebdc3 |
| line and branch coverage | 90% each | 99.1% and 99.0% | runs/route_thirteenth.rst, 0cebdc3 |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | runs/route_thirteenth.rst, 0cebdc3 |
| synthesized cells | 38,000 planned, 114,000 at most | 65,462 at N_HYP = 2 | runs/route_thirteenth.rst, 0cebdc3 |
| SRAM area | at least 1,907,000 um2 | 1,907,125 um2 | runs/route_thirteenth.rst, 0cebdc3 |
| outline | die area at most 5,042,500 um2 | 3,168.94 by 1,591.20 um, 5,042,417 um2; 54.0% utilization when routed | runs/route_thirteenth.rst, 0cebdc3 |
| setup, every mode and corner | 0 | +0.173 ns at ss, +3.532 at tt, +3.754 at ff | runs/route_thirteenth.rst, 0cebdc3 |
| hold, function mode | 0 | +0.006 ns at ss, +0.150 at tt, +0.078 at ff | runs/route_thirteenth.rst, 0cebdc3 |
| hold, shift mode | 0 | +0.299 ns at ss, +0.042 at tt, -0.004 at ff on lane 3's pointer synchronizer (missed) | runs/route_thirteenth.rst, 0cebdc3 |
| lane clocks at ss and ff | insertion 3.0 ns, capture skew 0.5 ns, pin setup and hold met | met on every lane; at most 2.807 ns, skew 0.059 ns, hold +0.006 ns at ss (lane 1) | runs/lane_table_thirteenth.rst, 0cebdc3 |
| clk_core tree at ss | insertion 3.5 ns, skew 0.6 ns, SRAM pins not late | 2.806 to 3.372 ns, skew 0.566 ns, SRAM lead -0.041 ns | runs/lane_table_thirteenth.rst, 0cebdc3 |
| clock pin slew at tt, port skew | 150 ps; port registers within 3% of the period or 500 ps of the mean, scan_clk 1.5 ns | 127.4 ps; every clock item met, scan_clk 1.070 ns | runs/route_thirteenth.rst, 0cebdc3 |
| global-route overflow | 0 | 195, cleared by the detailed router (missed) | runs/route_thirteenth.rst, 45b16b1 |
| detailed-route markers, DRC, LVS | clean | clean | runs/route_thirteenth.rst, 0cebdc3 |
| antenna | clean | 49 nets (missed) | runs/route_thirteenth.rst, 0cebdc3 |
| slew and load, every corner | the Liberty and SDC limits | 928 slew misses at ss (worst 1.324 ns) and 1 at tt; 18 SRAM read-data pins over their load limit at ss, 11 at tt, 1 at ff (missed) | runs/route_thirteenth.rst, 0cebdc3 |
| static IR drop | 3% | 0.36% (6.46 mV) | runs/route_thirteenth.rst, 0cebdc3 |
| power | reported | 153.6 mW | runs/route_thirteenth.rst, 0cebdc3 |
| hand-off timing models against the block, ss and ff | a few ps | within 0.01 ps | runs/model_compare_thirteenth.rst, 0cebdc3 |

## Status

The design is **not signed off**. signoff_thirteenth passed 26 checks:
placement, macros, the power grid, parasitics, corners, every clock item,
the constraint checks, IR drop, power, routing, DRC, LVS and every logic
check (size, structure, equivalence, gate-level simulation, crossings, RTL),
with the testbench, coverage and mutants. It failed the rebuilt check,
because the committed views were still route_eleventh's; views/ now holds
the views that this run wrote. Open there and listed in signoff/pending:
antenna (49 nets), electrical (slew at ss and tt, SRAM read load) and slack
(shift-mode hold at ff). The project's own checks all passed: the
four-state and scan shift simulations, the lane table (120 items) with the
clk_core targets, the sustained workload and the model comparison.

Closed since signoff_eleventh:

* **clk_core insertion at ss**, 2.806 to 3.372 ns against 3.5, with a
  clkinv_16 root and trunk and each clock mux at its loads behind a pin
  buffer (trial M of runs/cts_fifth.rst, routed in route_thirteenth).

Open, each with its cause:

* **Antenna, slew and SRAM read load, shift-mode hold.** The ECO repairs
  these on the routed database. Its route of only the changed nets stood at
  2,491 markers on route_eleventh, four in five of them an ECO net over a
  net that kept its wires. With every wire removed and the whole block
  routed again on its guides (`eco_route_all 1`), the route and both antenna
  rounds ended clean, and a sign-off of the checks concerned found 0 antenna
  nets, shift-mode hold met at every corner, and 212 slew pins at ss and 6
  SRAM read pins left (runs/eco_incremental.rst, eco_incremental_6). Its
  second pass and a whole sign-off have not run on it. Since commit 92e5508
  make signoff finishes from the ECO's second pass (ECO ?= 2).
* **Lane hold margin.** Lane 1's inputs meet hold at their pins by only
  0.006 ns at ss, since the lane clocks came later with the clock muxes at
  their loads (2.807 ns at most, 2.240 before).
* **Global-route overflow**, 195 (233 before), cleared by the detailed router.
  It lies in 80 GCells, most at the south edge of row A's banks 3 and 4 and
  in the east strip between the rows (runs/signoff_fifteenth.rst).
* **Run time.** A whole `make signoff` with the ECO takes more than one
  working session (the main route's two antenna rounds alone take 2 h).
  route_compressed repaired antennas on the global routes instead and ran
  the ECO's first pass after one detailed route: a clean route 2 h sooner,
  slack met at every corner, 37 antenna nets, 163 slew pins and one SRAM
  pin left. Its second antenna round stopped on EST-0104 in
  flow/eco_route.tcl (design review D18), so the second round and the second
  pass did not run (runs/route_compressed.rst). This order is the committed
  flow since commit 92e5508. signoff_fifteenth stopped at the same place;
  the stop comes from an insert_buffer after a diode made in the same round,
  and since commit daa622e a round inserts its buffers first. The whole ECO
  stage with this order has not run yet (runs/signoff_fifteenth.rst). The
  trial route_compressed, carried on with that order through the ECO's
  second pass, came to 0 antenna nets and slack met in both modes at every
  corner, with 32 slew pins at ss, 8 at tt and one SRAM read pin left, on
  nets whose ECO global routes took detours (runs/route_compressed.rst). So
  signoff/pending now holds only the electrical row, set from that trial;
  the next whole build decides whether it matches.

The RTL is frozen. Its cells take 485,841 um2 (65,462 cells), which with the
ten SRAMs at 48% utilization in a 2:1 rectangle gives the die of 3,168.94
by 1,591.20 um (5,042,417 um2). That is the outline goal of the
specification's limits.

The layout above comes from route_thirteenth's main route (commit 45b16b1),
drawn by `make pictures` without fill, taps and diodes.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges the design; only its SIGNOFF PASS signs off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.11 with
pytest. The cell, SRAM and extraction views come from the sky130A PDK in
`$PDK_ROOT`, and the platform's LEF and layer files from `$FLOW_HOME`.

## Test command

```
make ci
```

It runs the model's tests, checks that the committed cases match the model,
runs `signoff run signoff/maule_trg.toml --only lock,design,bench,coverage,mutants`,
the four-state reset simulation, the flow through global placement with the
early sign-off, and the floorplan and scan target check, each bad-input check
included. It ends with a line `N passed, N failed`.

`make signoff` rebuilds the block from a clean checkout to GDS, writes the
hand-off views and runs the whole sign-off with the project's own checks
(the four-state simulation, the scan shift simulation, the per-lane table,
the sustained workload on RTL and on the routed netlist, and the comparison
of the timing models with the block). `make views` writes the hand-off views
alone: GDS, the LEF abstract with antenna areas, a Liberty model for each
corner and mode, the netlist, SPEF and the SDC of each mode. The LEF and Liberty views under views/ were
written by `make views` on route_thirteenth's database, one corner per
session, and the models agree with the block's own timing at ss and ff
within 0.01 ps (runs/model_compare_thirteenth.rst). `make pictures` draws the layout,
the clock tree and the congestion map of the routed block.
