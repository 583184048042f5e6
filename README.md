# Maule-TRG

Maule-TRG is the time-gradient trigger block of a Cherenkov camera module
ASIC, in sky130hd at 75 MHz. Every core cycle it takes one sample pair of each
of the 19 pixels that its module sees over four source-synchronous lanes,
fits the image axis of the patch, tries the time-gradient hypotheses along it
and sends a 16-bit trigger primitive. Ten 256x32 SRAMs hold the ring buffer
that waits for the fit. The block is one flat level, `maule_trg`, with
`N_HYP = 2` hypotheses.

![Layout of run place_fifth after the clock tree: SRAM rows A (south) and B (north) with 110 um gaps, the centre band with the fit and sums between them, the south band with the lanes and pre-filters, and the AHB slave in the east strip](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review table in [doc/design_review.rst](doc/design_review.rst) and the notes
for the top level in [doc/integration.rst](doc/integration.rst). Runs are
recorded in [runs/](runs/README.rst).

## Status

The design is **not signed off**. The one whole `signoff` run so far
(runs/signoff_open.rst) ends in SIGNOFF OPEN, because no routed database
exists and every layout, deck and timing check is open in
[signoff/pending](signoff/pending).

Closed: the specification, the reference model, the full-size RTL, the
testbench with its coverage and mutant figures, the constraints of both
modes, the flow through legal placement, the lane clock trees, the clk_core
tree's insertion at both corners on placement parasitics, and the sign-off
command's six logic checks on the clocked database
(runs/logic_checks_clocked.rst). Open: setup on the AHB read path (the
address decode and read mux miss by 1.07 ns after the tree and by 2.09 ns
after the shift-mode hold repair, runs/place_fifth.rst), the clk_core skew at
ss (0.640 ns against 0.6), global routing (202 overflow along the read edge
of S2 with the slave where the placer puts it, and 55,208 with the slave held
in the east strip, which the flow no longer does), and everything after it
(detailed routing, GDS, hand-off views, DRC, LVS, IR drop, power, the lane
table on routed data and the whole sign-off run on a routed database). The
RTL is not frozen.

Each figure below names the run and the commit that produced it. The status
above describes the flow as of commit c95f77c.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, sustained run | 100% | 100% | runs/signoff_open.rst, fb7725a |
| latency, lane pin to primitive | at most 48 cycles | 24 cycles | runs/signoff_open.rst, fb7725a |
| bench runs | all pass | 12 of 12 | `make bench`, f4e7f7c |
| line and branch coverage | 90% each | 99.1% and 99.0% | `make mutants`, f4e7f7c |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | `make mutants`, f4e7f7c |
| synthesized cells | 38,000 planned, 114,000 at most | 64,019 at N_HYP = 2 | runs/route_fourth.rst, 24dfc5f |
| SRAM area | at least 1,907,000 um2 | 1,907,125 um2 | runs/place_third.rst, 8b84243 |
| starting utilization, outline | 48%, 2:1 | 48.0%, 3155 x 1578 um | runs/route_fourth.rst, 24dfc5f |
| setup at ss after placement | -0.67 ns (13.333 ns clocks), -1.0 ns (hclk) | -0.470 ns (route_fourth); -1.452 ns on the AHB read path with the slave in the east strip (place_fifth) | runs/route_fourth.rst, 24dfc5f; runs/place_fifth.rst, 60f3f93 |
| setup at ss after the tree | 0 | -1.067 ns, then -2.086 ns after the shift-mode hold repair, both on the AHB read path (missed) | runs/place_fifth.rst, 60f3f93 |
| lane clocks at ss and ff | insertion 3.0 ns, capture skew 0.5 ns, pin setup and hold met | 2.85 ns, 0.14 ns, setup 2.72 ns, hold 0.105 ns (placement parasitics) | runs/place_fifth.rst, 60f3f93 |
| clk_core tree at ss | insertion 3.5 ns, skew 0.6 ns | 2.84 to 3.48 ns, skew 0.640 ns (missed; placement parasitics) | runs/place_fifth.rst, 60f3f93 |
| global-route overflow | 0 | 202 (route_fourth, 24dfc5f); 55,208 with the slave in the east strip (route_fifth, 60f3f93) (missed) | runs/route_fourth.rst, runs/route_fifth.rst |
| hold at ff, IR drop, DRC, LVS, routed lane table | clean, 3% | not run | |

The layout above comes from run place_fifth (commit 60f3f93), after the
clock tree and the shift-mode hold repair.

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

`make signoff` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off with the project's own checks (the four-state simulation, the
scan shift simulation and the per-lane table). `make views` writes the
hand-off views. Neither has completed yet, because routing has not.
