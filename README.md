# Maule-TRG

Maule-TRG is the time-gradient trigger block of a Cherenkov camera module
ASIC, in sky130hd at 75 MHz. Every core cycle it takes one sample pair of each
of the 19 pixels that its module sees over four source-synchronous lanes,
fits the image axis of the patch, tries the time-gradient hypotheses along it
and sends a 16-bit trigger primitive. Ten 256x32 SRAMs hold the ring buffer
that waits for the fit. The block is one flat level, `maule_trg`, with
`N_HYP = 2` hypotheses.

![Layout of run route_eleventh without fill: SRAM rows A (south) and B (north) in grey, logic in light blue, flip-flops in blue, the clk_core trunk in red and its branches in orange, and the lanes with their clock trees along the south edge](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review table in [doc/design_review.rst](doc/design_review.rst) and the notes
for the top level in [doc/integration.rst](doc/integration.rst). Runs are
recorded in [runs/](runs/README.rst).

**The block is not signed off.** Release 1.0 is commit 394a104 with the
layout of route_eleventh. Its release run ends in SIGNOFF FAIL with 28
checks passed, and antenna, slew and load, shift-mode hold and the clk_core
insertion at ss are still open (runs/release_1_0.rst).

## Results

The figures come from signoff_eleventh: `make signoff SIGNOFF_FLAGS=--record`
at commit b0e457a on route_eleventh, the build of commit 51c91a7 from an empty
folder, whose stages through the route have the same inputs at b0e457a
(runs/signoff_eleventh.rst). It finishes from the main route, because the
incremental ECO's route did not end clean on that route
(runs/eco_incremental.rst, eco_incremental_5).

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, sustained run | 100% | 100% on RTL and on the routed netlist | runs/sustained_eleventh.rst, b0e457a |
| latency, lane pin to primitive | at most 48 cycles | 24 cycles on RTL and on the routed netlist | runs/sustained_eleventh.rst, b0e457a |
| bench runs | all pass | 12 of 12 (bench check, 20 of 20 items) | runs/signoff_eleventh.rst, b0e457a |
| line and branch coverage | 90% each | 99.1% and 99.0% | runs/signoff_eleventh.rst, b0e457a |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | runs/signoff_eleventh.rst, b0e457a |
| synthesized cells | 38,000 planned, 114,000 at most | 65,462 at N_HYP = 2 | runs/signoff_eleventh.rst, b0e457a |
| SRAM area | at least 1,907,000 um2 | 1,907,125 um2 | runs/signoff_eleventh.rst, b0e457a |
| outline | die area at most 5,042,500 um2 | 3,168.94 by 1,591.20 um, 5,042,417 um2; 54.0% utilization when routed | runs/signoff_eleventh.rst, b0e457a |
| setup, every mode and corner | 0 | +0.272 ns at ss, +3.483 at tt, +3.718 at ff | runs/signoff_eleventh.rst, b0e457a |
| hold, function mode | 0 | +0.288 ns at ss, +0.153 at tt, +0.085 at ff | runs/signoff_eleventh.rst, b0e457a |
| hold, shift mode | 0 | -0.057 ns at ss, -0.128 at tt, -0.086 at ff, on lane 3's pointer synchronizer inputs (missed) | runs/signoff_eleventh.rst, b0e457a |
| lane clocks at ss and ff | insertion 3.0 ns, capture skew 0.5 ns, pin setup and hold met | met on every lane; at most 2.491 ns, skew 0.076 ns, hold +0.341 ns at ss | runs/lane_table_eleventh.rst, b0e457a |
| clk_core tree at ss | insertion 3.5 ns, skew 0.6 ns, SRAM pins not late | 3.115 to 3.681 ns (missed), skew 0.566 ns, SRAM lead -0.034 ns | runs/lane_table_eleventh.rst, b0e457a |
| clock pin slew at tt, port skew | 150 ps; port registers within 3% of the period or 500 ps of the mean, scan_clk 1.5 ns | 121.4 ps; every clock item met, scan_clk 1.063 ns | runs/signoff_eleventh.rst, b0e457a |
| global-route overflow | 0 | 233 in 96 GCells, cleared by the detailed router (missed) | runs/route_eleventh.rst, 51c91a7 |
| detailed-route markers, DRC, LVS | clean | clean | runs/signoff_eleventh.rst, b0e457a |
| antenna | clean | 56 nets (missed) | runs/signoff_eleventh.rst, b0e457a |
| slew and load, every corner | the Liberty and SDC limits | 1,171 slew misses at ss (worst 1.062 ns, on antenna diodes); 22 SRAM read-data pins over their load limit at ss, 14 at tt, 4 at ff (missed) | runs/signoff_eleventh.rst, b0e457a |
| static IR drop | 3% | 0.36% (6.46 mV) | runs/signoff_eleventh.rst, b0e457a |
| power | reported | 153.6 mW | runs/signoff_eleventh.rst, b0e457a |
| hand-off timing models against the block, ss and ff | a few ps | within 0.01 ps | runs/model_compare_eleventh.rst, b0e457a |

## Status

The design is **not signed off**. signoff_eleventh passed 25 checks:
placement, macros, the power grid, parasitics, corners, every clock item,
the constraint checks, IR drop, power, routing, DRC, LVS and every logic
check (size, structure, equivalence, gate-level simulation, crossings, RTL),
with the testbench, coverage and mutants. Open there and listed in
signoff/pending: antenna (56 nets), electrical (slew at ss and SRAM read
load) and slack (shift-mode hold), and in the lane table the clk_core
insertion at ss. Its verdict line was SIGNOFF FAIL, because the rebuilt
check found the tt function-mode model's rst_n groups in the other order
than in the committed views. flow/views.tcl now sorts the groups. The
release run at 394a104 passed the rebuilt, lock and record checks, and
failed only on the three open checks (runs/release_1_0.rst). The
four-state and scan shift simulations pass, and the sustained workload
gives one primitive a cycle with 24 cycles of latency on RTL and on the
routed netlist.

Closed since signoff_tenth, on a routed and extracted database:

* The scan_clk port skew in shift mode (1.063 ns, 1.5 allowed) and the
  clock pin slew at tt (121.4 ps, 150 allowed), by the scan clock spine,
  the reset synchronizers at their registers and the split leaves
  (runs/cts_fourth.rst).
* clk_core skew, from 0.992 to 0.566 ns at ss.

Open, each with its cause:

* **clk_core insertion at ss**, 3.681 ns against 3.5. Five clkbuf_16 levels
  of 0.43 to 0.80 ns each carry the clock from the east-edge pin across 2.4
  mm to the west half, and 937 registers on whole west leaves are over the
  limit (runs/route_eleventh.rst). Thirteen tree trials and a routed run did
  not close it. Of eight more trials (runs/cts_fifth.rst), a clkinv_16 root
  and trunk with each lane's clock mux moved to its loads (trial M) reached
  3.332 ns on the global route with setup at -0.438 ns and overflow 195, and
  kept the lanes inside the scan_clk port skew. The flow now builds it
  (``fast_trees 1`` in flow/maule_trg/clock.tcl), so the next build from an
  empty folder differs from route_eleventh from the clock tree on, and the
  committed views (from route_eleventh) will not match it until `make views`
  writes them again. It has not been detailed-routed or signed off.
* **Antenna, slew and SRAM read load, shift-mode hold.** The incremental
  ECO repairs these on the routed database. It closed most of them on
  route_tenth, but on route_eleventh its route stays at 2,491 markers, most
  in the centre band, for 30 iterations, and the cause is not known yet
  (runs/eco_incremental.rst, eco_incremental_5). Until it ends clean, make
  signoff takes the main route (ECO ?= 0). A rebuild from an empty folder on
  a new machine repeated route_eleventh figure for figure, and the ECO on it
  repeated those markers with the main route's layer reserve added to its
  incremental global routes, so the reserve is not the cause
  (runs/rebuild_twelfth.rst).
* **Global-route overflow**, 233 in 96 GCells along SRAM row A's read edges
  and in the east strip, cleared by the detailed router.

The RTL is frozen. Its cells take 485,841 um2 (65,462 cells), which with the
ten SRAMs at 48% utilization in a 2:1 rectangle gives the die of 3,168.94
by 1,591.20 um (5,042,417 um2). That is the outline goal of the
specification's limits.

The layout above comes from route_eleventh's main route (commit b0e457a),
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
written by `make views` on route_eleventh's database, one corner per
session (runs/release_1_0.rst), and the models agree with the block's own
timing at ss and ff within 0.01 ps (runs/model_compare_eleventh.rst). `make pictures` draws the layout,
the clock tree and the congestion map of the routed block.
