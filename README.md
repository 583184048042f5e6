# Maule-TRG

Maule-TRG is the time-gradient trigger block of a Cherenkov camera module
ASIC, in sky130hd at 75 MHz. Every core cycle it takes one sample pair of each
of the 19 pixels that its module sees over four source-synchronous lanes,
fits the image axis of the patch, tries the time-gradient hypotheses along it
and sends a 16-bit trigger primitive. Ten 256x32 SRAMs hold the ring buffer
that waits for the fit. The block is one flat level, `maule_trg`, with
`N_HYP = 2` hypotheses.

![Layout of run route_tenth without fill: SRAM rows A (south) and B (north) in grey, logic in light blue, flip-flops in blue, the clk_core trunk in red and its branches in orange, and the lanes with their clock trees along the south edge](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review table in [doc/design_review.rst](doc/design_review.rst) and the notes
for the top level in [doc/integration.rst](doc/integration.rst). Runs are
recorded in [runs/](runs/README.rst).

## Results

Each figure names the run and the commit of the flow that produced it. The
newest whole sign-off is signoff_tenth, on route_tenth (commit 068d7f5).
Figures marked "after the ECO" come from the incremental ECO on route_tenth's
routed database (eco_incremental_3, flow of commit 01907c7), judged by the
sign-off's own checks on that database without DRC and LVS. Figures of "the
new trees" come from the clock tree script of commit 51c91a7 on
route_tenth's placement, read on the global-route estimate only.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, sustained run | 100% | 100% on RTL and on route_tenth's routed netlist | runs/sustained_tenth.rst, 068d7f5 |
| latency, lane pin to primitive | at most 48 cycles | 24 cycles on RTL and on route_tenth's routed netlist | runs/sustained_tenth.rst, 068d7f5 |
| bench runs | all pass | 12 of 12 | runs/signoff_tenth.rst (bench check, 20 of 20 items), 068d7f5 |
| line and branch coverage | 90% each | 99.1% and 99.0% | `make mutants`, f4e7f7c |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | `make mutants`, f4e7f7c |
| synthesized cells | 38,000 planned, 114,000 at most | 65,462 at N_HYP = 2 | runs/signoff_tenth.rst, 068d7f5 |
| SRAM area | at least 1,907,000 um2 | 1,907,125 um2 | runs/place_third.rst, 8b84243 |
| starting utilization, outline | 48%, 2:1 | 47.95%, core 3158 x 1580 um, die 5,042,417 um2 | runs/synth_repeatable.rst, e53bc74; runs/signoff_antenna.rst, 5d0c14a |
| setup at ss after the tree | 0 | +0.036 ns (placement parasitics); +0.255 ns in route_eighth | runs/route_sixth.rst, 0eddf2e; runs/route_eighth.rst, d4c900a |
| setup and hold, routed, every mode and corner | 0 | setup +0.258 ns at ss, function-mode hold met; shift-mode hold -0.198 ns at tt on lane 0's capture flops (missed); after the ECO +0.241 ns, and shift-mode hold -0.019 ns at tt on one synchronizer input (missed) | runs/signoff_tenth.rst, 068d7f5; runs/eco_incremental.rst, 01907c7 |
| lane clocks at ss and ff, routed | insertion 3.0 ns, capture skew 0.5 ns, pin setup and hold met | met on every lane; lane 0 2.811 ns, skew 0.209 ns, hold +0.253 ns at ss | runs/lane_table_tenth.rst, 068d7f5 |
| clk_core tree at ss, routed | insertion 3.5 ns, skew 0.6 ns | 3.972 ns, skew 0.992 ns (missed); port skew 0.454 ns (0.5, met); the new trees give 3.561 ns and 0.453 ns on the global-route estimate, not yet routed | runs/lane_table_tenth.rst, runs/signoff_tenth.rst, 068d7f5; runs/cts_fourth.rst, 51c91a7 |
| global-route overflow | 0 | 291, cleared by the detailed router (missed); 233 with the new trees | runs/route_tenth.rst, 068d7f5; runs/cts_fourth.rst, 51c91a7 |
| detailed-route markers, DRC, LVS | clean | clean | runs/signoff_tenth.rst, 068d7f5 |
| antenna | clean | 66 nets after two repair rounds; 4 after the ECO (missed) | runs/signoff_tenth.rst, 068d7f5; runs/eco_incremental.rst, 01907c7 |
| slew and load, every corner | the Liberty and SDC limits | 1,245 slew misses at ss (worst 2.308 ns, on antenna diodes), 23 SRAM read-data pins over their load limit; after the ECO 232 slew misses at ss and one SRAM pin at 28.56 fF (missed) | runs/signoff_tenth.rst, 068d7f5; runs/eco_incremental.rst, 01907c7 |
| clock slew at tt, scan_clk port skew in shift | 150 ps, 1.5 ns | 298.4 ps on 72 pins; 1.873 ns at ss (missed); the new trees leave no pin over 150 ps and no register over 1.5 ns from the mean on the global-route estimate, not yet routed | runs/signoff_tenth.rst, 068d7f5; runs/cts_fourth.rst, 51c91a7 |
| static IR drop | 3% | 0.36% (6.43 mV) | runs/signoff_tenth.rst, 068d7f5 |
| power | reported | 152.95 mW | runs/signoff_tenth.rst, 068d7f5 |
| hand-off timing models against the block, ss and ff | a few ps | within 0.01 ps | runs/model_compare_tenth.rst, adb1c8b |

## Status

The design is **not signed off**. signoff_tenth ended in SIGNOFF OPEN with
25 checks passed: placement, macros, the power grid, parasitics, corners,
the constraint checks, IR drop, power, routing, DRC, LVS and every logic
check (size, structure, equivalence, gate-level simulation, crossings, RTL),
with the testbench, coverage and mutants. Open there, and listed with their
figures in signoff/pending: antenna, slack (shift-mode hold), clocks (clock
slew at tt, scan_clk port skew in shift) and electrical (slew and SRAM
load), and in the lane table the clk_core insertion and skew at ss. The
four-state and scan shift simulations pass, and the sustained workload
gives one primitive a cycle with 24 cycles of latency on RTL and on the
routed netlist.

Since signoff_tenth each class of miss has been traced to its cause
(doc/design_review.rst, rows D6 to D12):

* The scan clock reached lane 0's mux over one 0.735 pF wire routed 6 mm
  round the SRAM rows, which set the scan_clk port skew and the shift-mode
  hold misses. A buffered spine along the east strip and the south edge now
  feeds every mux test input (runs/cts_fourth.rst).
* The clock slew at tt came from lane 0's reset synchronizer, placed far
  from the registers it releases, and from three core leaves over 550 um
  wide. Synchronizers now sit at their registers' centroid and wide leaves
  are split.
* The clk_core trunk now runs west so that every arm is about 700 um, and
  it is driven in two stretches from its middle, so its root net is no
  longer over the slew limit.
* The slew, load, antenna and shift-mode hold misses on the routes are
  repaired by an ECO on the routed database that edits locally and routes
  only the changed nets (runs/eco_incremental.rst). It is part of
  `make signoff` since commit 01907c7. On route_tenth it left 4 antenna
  nets, 232 slew misses at ss (the worst on the scan clock branches, which
  the new trees replace) and one SRAM pin at 28.56 fF.
* A wire-length bound and capture flops beside the SRAM read pins at
  placement made the global route worse and were not kept
  (runs/place_sixth.rst). That study also found the placement estimate's
  wire resistance a quarter of the extracted one at ss.

None of these fixes has yet been through a whole sign-off. route_eleventh,
`make signoff` of commit 51c91a7 from an empty build folder, was in detailed
routing when this was written. Its synthesis, floorplan and placement equal
route_tenth's byte for byte. Its global route had an overflow of 233 and
setup of -0.726 ns at ss before detailed routing. Its ECO stage and sign-off
are still to run, and commit 01907c7 adds the ECO to the stages that it
reuses.

The RTL is ready to freeze. With the repeatable synthesis its cells take
485,841 um2 (65,462 cells), which with the ten SRAMs (1,907,126 um2) at 48%
utilization in a 2:1 rectangle gives a core of 3,157.90 by 1,580.32 um and a
die of 3,168.94 by 1,591.20 um (5,042,417 um2). That die area is the outline
goal from here on. Any later RTL change needs a reason from a report, a
review or a failing test.

The layout above comes from run route_tenth (commit 068d7f5) after routing
and antenna repair, drawn by `make pictures` without fill, taps and diodes.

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
written by `make views` on route_tenth's database, one corner per session,
and the models agree with the block's own timing at ss and ff within
0.01 ps (runs/model_compare_tenth.rst). `make pictures` draws the layout,
the clock tree and the congestion map of the routed block.
