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
finished.** Every layout figure below is of signoff_fifteenth, built from
the RTL before that change.

The first build of the current RTL, route_sixteenth, reached a clean
detailed route (44 iterations, 2 h 58 min, on a global route with 673
overflow) and the ECO's first pass, and was stopped in that pass's route
because its die, derived again from the new netlist, was over the outline
goal (design review D23, runs/route_sixteenth.rst). Since commit 12dcb26
the floorplan takes the frozen die, and the global route keeps one more
met3 track and has the SRAM edges clear of the read pins' GCell row, which
took the overflow from 747 to 207 in trial routes on route_sixteenth's
database (D24, runs/overflow_sixteenth.rst). route_seventeenth, the build of
12dcb26, ended its global route at 276 overflow against 673, but its
detailed route was still at 1,037 markers after 139 minutes, with its later
iterations waiting on a few slow regions at about one busy core, and the
session's end stopped it unsaved (runs/route_seventeenth.rst).

Since commit 0002b9d the main route stops after six iterations, because the
ECO's first pass routes the whole block again after its edits and uses the
main route only for extraction (design review D25). route_eighteenth, that
flow on route_seventeenth's saved global route, ended its main route at
6,343 markers in 46 minutes. A third of them lay in one met1 patch of the
moment fit's gates in the centre band (D26). On the extracted routes setup
was -0.087 ns at ss. The ECO's route of the whole block then ended at 5
markers after 41 iterations (3 h 36 min), all in that patch. A second
`detailed_route` call on a saved route clears little: on the saved main
route its markers stayed at about 6,350 over three iterations, and the route's retry, which
routes only the nets named in the markers again, went from 5 markers to 216
and ended at 7 after 48 minutes (runs/route_eighteenth.rst). Since commit 3f3bdd7 the ECO's antenna stage
first clears each marker's area, every net whose guide comes within 10 um
of it being routed again, and then within 25 and 50 um. On
route_eighteenth's 7 markers that took 292 nets, whose route among the kept
wires began at 3,778 markers and stood at 2,045 after two more iterations
when the session's end stopped it. The next `make views` in the build's
folder starts that stage again from the saved 6_eco_wires.odb. A route that a session's end stops is lost, so each route must end
within its session.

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
  route_seventeenth by a session's end, and route_eighteenth has saved
  the ECO's first-pass route (6_eco_wires.odb, 7 markers) and stopped in
  the stage after it. So neither of the RTL's two fixes has
  been through crossings on the routed netlist or the sign-off. On the placed
  netlist the sign-off's crossings check passed with the new reason of the
  `rst_n` waiver. The bench, coverage and mutant checks pass on the current
  RTL.
* **Global-route stop.** Ten rip-up rounds in place of fifty let the stage
  end, at 673 overflow against 276, and the detailed route then took 2 h 58
  min against 57 min for signoff_fifteenth's 195. Whether GRT-0228 is tied
  to the number of rounds or only to this placement was not settled.
* **Slew and SRAM read load.** The misses lie on nets that the ECO's second
  pass touched and whose incremental global routes took detours, on a
  flip-flop that still drives the wire to its far buffer, on a buffer beside
  a buf_16 that drives a 1,350 um wire, on nets that the pass's own route
  moved, and on an SRAM read net that the ECO read just under its limit
  (design review D19). The flow of commit f1fd9e7 repairs each of these and
  passed every electrical item in trials (runs/eco_detours.rst); a whole
  build of it has not ended.
* **Global-route overflow**, 195 in signoff_fifteenth and 673 in
  route_sixteenth, cleared by the detailed router. In route_sixteenth it
  has three causes: east-west traffic of the moment fit across one cut of
  the centre band, the SRAMs' obstruction reaching 0.18 um into the GCell
  row of row A's read pins, and the lane training check's nets from the
  south band to the east strip through gap 3-4. In trial global routes a
  met3 reserve of 0.10 and the SRAMs 0.2 um lower took the overflow from
  747 to 207 (runs/overflow_sixteenth.rst). Both are in the flow since commit
  12dcb26 and have not been through a whole build.
* **Run time.** A whole `make signoff` takes more than one working session.
  route_sixteenth took 33 min to the clock tree, about 30 min of global
  route and 3 h of detailed route, and the ECO's first pass then routed the
  whole block again. Builds are resumed from their saved stages, but a
  detailed route that a session's end stops is lost. Since commit 0002b9d
  the main route stops after six iterations (46 minutes in
  route_eighteenth), which leaves one whole-block route in each build, that
  of the ECO's first pass (design review D17, D25). In route_eighteenth
  that route took 3 h 36 min to 5 markers and its retry 48 min more, so
  with the main route, the ECO's antenna stage, two later passes, the
  views and the sign-off a build still does not fit one session. The
  route's last iterations wait on the met1 patch of D26.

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
