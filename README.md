# Maule-TRG

Maule-TRG is the time-gradient trigger block of a Cherenkov camera module
ASIC, in sky130hd at 75 MHz. Every core cycle it takes one sample pair of each
of the 19 pixels that its module sees over four source-synchronous lanes,
fits the image axis of the patch, tries the time-gradient hypotheses along it
and sends a 16-bit trigger primitive. Ten 256x32 SRAMs hold the ring buffer
that waits for the fit. The block is one flat level, `maule_trg`, with
`N_HYP = 2` hypotheses.

![Layout of run signoff_fifteenth without fill: SRAM rows A (south) and B (north) in grey, logic in light blue, flip-flops in blue, the clk_core trunk in red and its branches in orange, and the lanes with their clock trees along the south edge](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review table in [doc/design_review.rst](doc/design_review.rst) and the notes
for the top level in [doc/integration.rst](doc/integration.rst). Runs are
recorded in [runs/](runs/README.rst).

**The block is not signed off.** Release 1.0 is commit 394a104 with the
layout of route_eleventh, whose release run ended in SIGNOFF FAIL
(runs/release_1_0.rst). The newest whole run, signoff_fifteenth, is `make
signoff` from an empty build folder with the flow of commit f8c805e: the
stages up to the ECO's edits (6_eco.odb) were built at 92e5508, whose inputs
for them are the same, and the ECO's route stage and all after it at
f8c805e, resumed from the saved stages after two stops. Its sign-off, run again at commit 6b85018 once
views/ held its views, ended in SIGNOFF OPEN: 29 checks passed, and
electrical (slew and one SRAM read load) is pending
(runs/signoff_fifteenth.rst). The release run was not run on it, since
an open item fails the release bars.

Commit 0f259bb changed the RTL of the `hclk` side (design review D20 and
D21): a core reset after `hresetn` alone now brings the reissue of the
applied configuration, and `rst_n` resets only the first stage of the
`hclk` side's synchronizers of core signals. The bench case `reset_core`
now sends APPLY, `hresetn` alone and then `rst_n`, and fails on the RTL
before it and passes after it. **No layout of the current RTL has been
signed off.** Every layout figure in Results is of signoff_fifteenth, built from
the RTL before that change.

The builds of the current RTL so far: route_sixteenth was stopped for its
die (design review D23, runs/route_sixteenth.rst), route_seventeenth's
detailed route by a session's end (runs/route_seventeenth.rst), and
route_eighteenth saved the ECO's first-pass route with 7 markers, all in one
met1 patch of the centre band (D26, runs/route_eighteenth.rst). Since commit
0002b9d the main route stops after six iterations, because the ECO's first
pass routes the whole block again after its edits (D25). A route that a
session's end stops is lost, so each route must end within its session.

The patch's cause is the band's east-west traffic: at x 1,250 um about
1,040 routes cross the band on met1 and met3, which fills both, and spreading
the patch's cells did not lower its markers. Since commit 649dcc6 the flow
places in routability mode and repairs on the global routes without the
incremental global route, whose GRT-0229 had stopped the first trial of that
placement. route_nineteenth, the build of that flow, ended its global route
at 122 overflow against route_eighteenth's 276, without the column at x
1,250 um, and its main route at 377 markers in 29 minutes against 6,343 in 46
(runs/route_nineteenth.rst). On its extracted routes setup was -0.204 ns at
ss before the ECO's repair, and the ECO's route of the whole block was clean
after 16 iterations in 40 minutes (3 h 36 min to 5 markers in
route_eighteenth).

The ECO's antenna round and second pass then stalled: after the detailed
router stopped on DRT-1231 (a kept wire's pin without an access point), its
next calls in the same session stood at 1,083 and 402 markers with
iterations of no time. With that net's wires taken off before the call, the
same round was clean in six iterations. Since commit 1732064 such a stop puts
the net on the stage's access list and starts the stage again in a new
session (design review D28). route_nineteenth was restarted with it from the
ECO's first-pass edits at 17:20 and reached 7_final.odb and its GDS at 18:48,
through three ECO passes with clean routes and no net over an antenna ratio
(setup at ss -0.149 ns on the third pass's extracted routes before its
repair). A sign-off run on it at landing, with views/ still holding
signoff_fifteenth's views and not recorded, failed on those views, on one
setup endpoint by 11 ps at ss and on three ring-buffer clock pins 3.8 ps
over the 150 ps slew at tt, and listed 17 pins up to 3 ps over the slew
limit at ss under the electrical pending row; LVS, antenna, routing,
crossings on the routed netlist and every other group that had ended
passed, and DRC had not ended (runs/route_nineteenth.rst).

The flow of signoff_fifteenth repairs antennas on the global routes, routes
once in detail, and finishes from the ECO's second pass. That pass left 22
slew pins at ss, 6 at tt and one SRAM read-data pin over its load limit.
Their causes were traced, and since commit f1fd9e7 the flow routes the
ECO's detoured nets alone for shorter guides (flow/eco_detours.tcl),
buffers SRAM read data within 12% of its limit and weak drivers far from
their far buffers, and finishes from a third pass (`ECO ?= 3`). In trials
on route_compressed's database every electrical item then passed, with
slack met (runs/eco_detours.rst, trial E). No whole build of that flow has
ended yet.

## Results

The figures come from signoff_fifteenth, on the RTL before commit 0f259bb:
`make signoff SIGNOFF_FLAGS=--record` from an empty build folder with the flow of commit f8c805e, finished from the
ECO's second pass, and its sign-off run again at commit 6b85018 with its
views committed (runs/signoff_fifteenth.rst). The project's own checks ran
in the make run.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, sustained run | 100% | 100% on RTL and on the routed netlist | runs/sustained_fifteenth.rst, f8c805e |
| latency, lane pin to primitive | at most 48 cycles | 24 cycles on RTL and on the routed netlist | runs/sustained_fifteenth.rst, f8c805e |
| bench runs | all pass | 20 of 20 bench check items | runs/signoff_fifteenth.rst, 6b85018 |
| line and branch coverage | 90% each | 99.1% and 99.0% | runs/signoff_fifteenth.rst, 6b85018 |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | runs/signoff_fifteenth.rst, 6b85018 |
| synthesized cells | 38,000 planned, 114,000 at most | 65,462 at N_HYP = 2 (63,449 without buffers and ties) | runs/signoff_fifteenth.rst, 6b85018 |
| SRAM area | at least 1,907,000 um2 | 1,907,125 um2 | runs/signoff_fifteenth.rst, 6b85018 |
| outline | die area at most 5,042,500 um2 | 3,168.94 by 1,591.20 um, 5,042,417 um2; 54.1% utilization when routed | runs/signoff_fifteenth.rst, 6b85018 |
| setup, every mode and corner | 0 | +0.218 ns at ss, +3.584 at tt, +3.765 at ff | runs/signoff_fifteenth.rst, 6b85018 |
| hold, function mode | 0 | +0.032 ns at ss, +0.165 at tt, +0.079 at ff | runs/signoff_fifteenth.rst, 6b85018 |
| hold, shift mode | 0 | +0.263 ns at ss, +0.111 at tt, +0.050 at ff | runs/signoff_fifteenth.rst, 6b85018 |
| lane clocks at ss and ff | insertion 3.0 ns, capture skew 0.5 ns, pin setup and hold met | met on every lane; at most 2.842 ns, skew 0.074 ns, hold +0.032 ns at ss (lane 1) | runs/lane_table_fifteenth.rst, f8c805e |
| clk_core tree at ss | insertion 3.5 ns, skew 0.6 ns, SRAM pins not late | 2.808 to 3.355 ns, skew 0.548 ns, SRAM lead -0.025 ns | runs/lane_table_fifteenth.rst, f8c805e |
| clock pin slew at tt, port skew | 150 ps; port registers within 3% of the period or 500 ps of the mean, scan_clk 1.5 ns | 121.7 ps; every clock item met, scan_clk 1.142 ns | runs/signoff_fifteenth.rst, 6b85018 |
| global-route overflow | 0 | 195, cleared by the detailed router (missed) | runs/signoff_fifteenth.rst, 92e5508 |
| detailed-route markers, DRC, LVS | clean | clean | runs/signoff_fifteenth.rst, 6b85018 |
| antenna | clean | 0 nets | runs/signoff_fifteenth.rst, 6b85018 |
| slew and load, every corner | the Liberty and SDC limits | 22 slew misses at ss (worst 1.31 ns) and 6 at tt (0.762 ns); 1 SRAM read-data pin over its load limit at ss, 28.11 fF (missed) | runs/signoff_fifteenth.rst, 6b85018 |
| static IR drop | 3% | 0.36% (6.46 mV) | runs/signoff_fifteenth.rst, 6b85018 |
| power | reported | 153.9 mW | runs/signoff_fifteenth.rst, 6b85018 |
| hand-off timing models against the block, ss and ff | a few ps | within 0.01 ps | runs/model_compare_fifteenth.rst, f8c805e |

## Status

The design is **not signed off**. signoff_fifteenth's sign-off, on the RTL
before commit 0f259bb, passed every check but one: placement, macros, the power grid, parasitics, corners, slack
in both modes at every corner, every clock item, the constraint checks, IR
drop, power, routing, antenna, DRC, LVS, the rebuilt views and every logic
check (size, structure, equivalence, gate-level simulation, crossings, RTL),
with the testbench, coverage and mutants. Open and listed in signoff/pending:
electrical (slew at ss and tt, one SRAM read load). The project's own checks
all passed: the four-state and scan shift simulations, the lane table (120
items) with the clk_core targets, the sustained workload and the model
comparison.

Closed since signoff_fourteenth:

* **Antenna**, 0 nets, by repair on the global routes and the ECO's antenna
  rounds, which insert their buffers before their diodes since commit
  daa622e (design review D18).
* **Shift-mode hold**, +0.050 ns at ff, and function-mode hold at every
  corner, repaired by the ECO on extracted routes.
* **Lane hold margin** at ss, now +0.032 ns at the least (lane 1; +0.006 ns
  in signoff_fourteenth).

Open, each with its cause:

* **Layout and sign-off of the current RTL.** No build of the RTL of
  0f259bb has ended: route_sixteenth was stopped for its die,
  route_seventeenth by a session's end, route_eighteenth stayed in a met1
  patch of the centre band (D26), and route_nineteenth, with the
  routability placement, reached 7_final.odb, but its sign-off run missed
  setup at ss by 11 ps on one endpoint and the clock pin slew at tt by 3.8
  ps on three pins, and had 17 slew pins at ss up to 3 ps over, with views/
  not yet holding its views (runs/route_nineteenth.rst). Its crossings
  check on the routed netlist passed with the new reason of the `rst_n`
  waiver. The bench,
  coverage and mutant checks pass on the current RTL.
* **Global-route repair without the incremental route.** The incremental
  global route under the repair stopped with GRT-0228 (route_sixteenth,
  fifty rip-up rounds) and GRT-0229 (the routability placement), edge usage
  counts gone below zero. Since commit 649dcc6 the repair runs without it,
  so the nets that the repair changes are timed on placement estimates
  until the whole block is routed again after the repair.
* **Slew and SRAM read load.** The misses lie on nets that the ECO's second
  pass touched and whose incremental global routes took detours, on a
  flip-flop that still drives the wire to its far buffer, on a buffer beside
  a buf_16 that drives a 1,350 um wire, on nets that the pass's own route
  moved, and on an SRAM read net that the ECO read just under its limit
  (design review D19). The flow of commit f1fd9e7 repairs each of these and
  passed every electrical item in trials (runs/eco_detours.rst); a whole
  build of it has not ended.
* **Global-route overflow**, 122 in route_nineteenth (276 in
  route_eighteenth, 195 in signoff_fifteenth), cleared by the detailed
  router so far. route_eighteenth's overflow lay in a line across the
  centre band at x 1,250 um, where about 1,040 east-west routes filled met1
  and met3; the routability placement of commit 649dcc6 removed that line
  (runs/route_nineteenth.rst). Of the repaired route's 19 overflowing
  GCells, 12 lie at the corners of banks 4 and 9 beside the east strip, 3 in
  the east strip and 4 at x 1,276 um in the centre band.
* **Run time.** A whole `make signoff` has taken more than one working
  session. Builds are resumed from their saved stages, but a detailed route
  that a session's end stops is lost. Since commit 0002b9d the main route
  stops after six iterations, which leaves one whole-block route in each
  build, that of the ECO's first pass (design review D17, D25). In
  route_nineteenth the main route took 29 minutes and the ECO's whole-block
  route 40 minutes (46 minutes and 3 h 36 min in route_eighteenth); its
  antenna stage, two later passes, the views and the sign-off have not yet
  run to their end.

The die of 3,168.94 by 1,591.20 um (5,042,417 um2) is the outline that the
specification fixed at RTL freeze, derived from the cells of the RTL before
0f259bb (485,841 um2, 65,462 cells) with the ten SRAMs at 48% utilization in
a 2:1 rectangle. The floorplan derived it again from each synthesis until
commit 12dcb26, so route_sixteenth's die, from the current RTL's
487,319 um2 of cells, was 3,169.86 by 1,591.20 um (5,043,881 um2), over the
outline goal (design review D23). The floorplan now takes the frozen die,
which the current netlist fills at 48.0% starting utilization.

The layout above is signoff_fifteenth's routed database after the ECO's
second pass, drawn by the commands of `make pictures` without fill, taps
and diodes.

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
written by `make views` on signoff_fifteenth's database, one corner per
session, and the models agree with the block's own timing at ss and ff
within 0.01 ps (runs/model_compare_fifteenth.rst). `make pictures` draws the layout,
the clock tree and the congestion map of the routed block.
