# Maule-TRG

Maule-TRG is the time-gradient trigger block of a Cherenkov camera module
ASIC, in sky130hd at 75 MHz. Every core cycle it takes one sample pair of each
of the 19 pixels that its module sees over four source-synchronous lanes,
fits the image axis of the patch, tries the time-gradient hypotheses along it
and sends a 16-bit trigger primitive. Ten 256x32 SRAMs hold the ring buffer
that waits for the fit. The block is one flat level, `maule_trg`, with
`N_HYP = 2` hypotheses.

![Layout of run signoff_twentieth without fill: SRAM rows A (south) and B (north) in grey, logic in light blue, flip-flops in blue, the clk_core trunk in red and its branches in orange, and the lanes with their clock trees along the south edge](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review table in [doc/design_review.rst](doc/design_review.rst) and the notes
for the top level in [doc/integration.rst](doc/integration.rst). Runs are
recorded in [runs/](runs/README.rst).

**The block is not signed off.** The last finished layout is
signoff_twentieth, of the RTL of commit 0f259bb and the flow of commit
4e5b39f: `make views` from an empty build folder, finished from the ECO's
fourth pass, then `signoff run signoff/maule_trg.toml --record` with its
views in views/ (commit 26aff18). It ended in SIGNOFF FAIL on slack (setup
in function mode at ss, -0.230 ns on 3 endpoints of the delay summation) and
electrical (3 slew pins at ss on the same path), both now listed in
signoff/pending. The other 28 checks passed, DRC and LVS among them (frozen,
levels, faults and record were not applicable). Of the project's own checks
the lane table failed on the clk_core tree's skew at ss (0.776 ns against
0.6) and on one SRAM clock pin's lead (runs/signoff_twentieth.rst,
runs/lane_table_twentieth.rst). Release 1.0 is commit 394a104 with the
layout of route_eleventh, of the RTL before commit 0f259bb, whose release
run ended in SIGNOFF FAIL (runs/release_1_0.rst).

The current RTL and flow are not those of that layout. Commit 8731e29 mends
STATUS_HOLD (design review D30): a snapshot already in flight when it is set
is no longer captured, and the bench case `status_hold` fails on the RTL
before it and passes after it. Commits 908c56e and fb541d1 mend the causes of
signoff_twentieth's misses in the flow (design review D29,
runs/closing_mends.rst): the tree stage balances the clk_core taps, the SRAM
clock lead is counted as the lane table counts it, every ECO pass judges its
timing repair with the placement estimates of the nets it edited and lists
the slew violators again after it, and the global routes plan all of met3's
tracks. A build of this RTL and flow from an empty build folder
(twenty_first) had finished the edits of the closing (fourth) ECO pass and
was in that pass's route at this commit (runs/twenty_first.rst). On the
third pass's route, as the closing pass extracted it, setup and hold met at
every corner in function mode (setup +0.131 ns and hold +0.054 ns at ss,
hold +0.075 ns at ff), and so did hold in shift mode. The closing pass
repaired 189 pins to 2% under the slew limit and needed no clock pin repair,
no capture delay and no timing repair. Each ECO pass's route so far ended
with 0 markers and 0 antenna nets. On the machine that runs it the build
folder keeps the finished stages, so `make views` on the same inputs goes on
from there. No
finished layout, views or sign-off of it exist yet, so views/ still holds
signoff_twentieth's views, the layout figures below are signoff_twentieth's,
and a whole sign-off of this tree would fail the rebuilt check, which is
listed in signoff/pending. The function checks of the current RTL ran on
their own (the rows that name commit 8731e29).

## Results

The figures come from signoff_twentieth, of the RTL of commit 0f259bb: `make views`
from an empty build folder with the flow of commit 4e5b39f, finished from
the ECO's fourth pass, then `signoff run signoff/maule_trg.toml --record`
with its views in views/ (commit 26aff18), which ended in SIGNOFF FAIL
(runs/signoff_twentieth.rst). The project's own checks ran beside it on the
same build; the lane table ended in LANE TABLE FAIL on the clk_core tree
(runs/lane_table_twentieth.rst).

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, sustained run | 100% | 100% on RTL and on the routed netlist; current RTL 100% on RTL | runs/sustained_twentieth.rst, 4e5b39f; `scripts/sustained.sh rtl`, 8731e29 (not recorded) |
| latency, lane pin to primitive | at most 48 cycles | 24 cycles on RTL and on the routed netlist; current RTL 24 cycles on RTL | runs/sustained_twentieth.rst, 4e5b39f; `scripts/sustained.sh rtl`, 8731e29 (not recorded) |
| bench runs | all pass | 20 of 20 bench check items | runs/signoff_twentieth.rst, 26aff18 |
| bench runs, current RTL | all pass | 20 of 20 bench check items, 12 runs, `status_hold` in the run `apply,status_hold` | `signoff run --only design,bench`, 8731e29 (not recorded) |
| line and branch coverage | 90% each | 99.1% and 99.0%; current RTL 99.108% and 99.048% | runs/signoff_twentieth.rst, 26aff18; `signoff run --only coverage,mutants`, 8731e29 (not recorded) |
| mutants caught | 85% of 30, 70% of 20 | 100% and 100%; current RTL 30 of 30 and 20 of 20 | runs/signoff_twentieth.rst, 26aff18; `signoff run --only coverage,mutants`, 8731e29 (not recorded) |
| synthesized cells | 38,000 planned, 114,000 at most | 65,985 at N_HYP = 2 (63,994 logic cells) | runs/signoff_twentieth.rst, 26aff18 |
| SRAM area | at least 1,907,000 um2 | 1,907,125 um2 | runs/signoff_twentieth.rst, 26aff18 |
| outline | die area at most 5,042,500 um2 | 3,168.94 by 1,591.20 um, 5,042,417 um2; 54.8% utilization when routed | runs/signoff_twentieth.rst, 26aff18 |
| setup, every mode and corner | 0 | **-0.230 ns at ss** in function mode (3 endpoints, missed), +3.460 at tt, +3.711 at ff; shift mode +5.235 at ss | runs/signoff_twentieth.rst, 26aff18 |
| hold, function mode | 0 | +0.158 ns at ss, +0.104 at tt, +0.049 at ff | runs/signoff_twentieth.rst, 26aff18 |
| hold, shift mode | 0 | +0.250 ns at ss, +0.104 at tt, +0.049 at ff | runs/signoff_twentieth.rst, 26aff18 |
| lane clocks at ss and ff | insertion 3.0 ns, capture skew 0.5 ns, pin setup and hold met | met on every lane; at most 2.705 ns, skew 0.118 ns, hold +0.158 ns at ss (lane 1) | runs/lane_table_twentieth.rst, 4e5b39f |
| clk_core tree at ss | insertion 3.5 ns, skew 0.6 ns, SRAM pins not late | 2.613 to 3.389 ns, **skew 0.776 ns**, **SRAM lead +0.081 ns** (bank 5; +0.021 ns at ff) (missed) | runs/lane_table_twentieth.rst, 4e5b39f |
| clock pin slew at tt, port skew | 150 ps; port registers within 3% of the period or 500 ps of the mean, scan_clk 1.5 ns | 147.2 ps; every clock item met | runs/signoff_twentieth.rst, 26aff18 |
| global-route overflow | 0 | 122, cleared by the detailed router (missed) | runs/route_nineteenth.rst, runs/signoff_twentieth.rst, 4e5b39f |
| detailed-route markers, DRC, LVS | clean | clean | runs/signoff_twentieth.rst, 26aff18 |
| antenna | clean | 0 nets | runs/signoff_twentieth.rst, 26aff18 |
| slew and load, every corner | the Liberty and SDC limits | 3 slew pins at ss, 0.849 ns (missed, pending); load and every other corner met | runs/signoff_twentieth.rst, 26aff18 |
| static IR drop | 3% | 0.35% (6.24 mV) | runs/signoff_twentieth.rst, 26aff18 |
| power | reported | 155.0 mW | runs/signoff_twentieth.rst, 26aff18 |
| hand-off timing models against the block, ss and ff | a few ps | within 0.01 ps | runs/model_compare_twentieth.rst, 4e5b39f |

## Status

The design is **not signed off**. signoff_twentieth, the last finished
layout, of the RTL of commit 0f259bb, failed two checks, both listed in
signoff/pending:

* **Setup at ss, function mode** (slack): -0.230 ns on 3 endpoints, the
  worst from `u_delay_sum.column_sum_q[190]` to
  `u_delay_sum.phase_sum_q[0][23]`. That path launches on a clk_core leaf
  0.75 ns later than it captures, and crosses the delay summation on a
  1,525 um net with two repeaters. The ECO's timing repair read it on
  figures that left out the edited nets' wires: the third pass's pin swaps
  read +0.020 ns and left -0.162 ns on the next extraction, and the fourth
  pass's repair read +0.037 ns.
* **Slew at ss** (electrical): 3 pins at 0.849 ns against 0.75 ns in each
  mode, the loads of a nor2_1 on the same path. The fourth pass's timing
  repair made one of them an a21oi_4, and no slew repair followed it.

Open, each with its cause and its state:

* **clk_core tree** (lane table, a project check): on signoff_twentieth,
  skew 0.776 ns at ss against 0.6, and bank 5's SRAM clock pin 0.081 ns
  after its nearest flops at ss (0.021 at ff). The setup miss above sits on
  that spread. The tap means spread from 2.66 to 3.30 ns, and the tree stage
  had counted SRAM leads over the tap trees' flops alone. The flow of
  commit 908c56e balances the taps and counts every clk_core flop; in
  twenty_first's tree stage the placement estimate put clk_core at 2.566 to
  3.005 ns with the latest SRAM lead at -0.061 ns (runs/closing_mends.rst).
  Not yet routed or signed off.
* **Setup and slew above.** The flow of commit 908c56e judges each ECO
  pass's timing repair with the placement estimates of the nets that the
  pass edited, lists the slew violators again after that repair, and lets
  the closing pass delay the clock of a capture register under 0.10 ns of
  setup without widening the tree's skew. On a probe of the closing pass the
  same edits read -0.030 ns at ss with their wires against +0.106 ns
  without, and the repair took them to +0.127 ns. Not yet in a finished
  layout.
* **Hold at ss on the lane inputs** (twenty_first, not finished): each
  ECO pass routes the whole block again, and the lane input holds swung by
  up to 0.22 ns with each route (`u_lane_rx0.capture_q[110]`: +0.107 ns on
  the main route, -0.114 ns on the first pass's, the same cells). The
  later routes met hold (+0.054 ns at ss), but the hold repair's
  0.05 ns margin does not cover such a swing after the closing pass's route,
  and a margin of 0.15 ns would take in 495 endpoints at ff. A miss left
  there is for a scripted ECO stage on the routed database.
* **SRAM read-data load after a timing repair.** The slew check after each
  pass's timing repair grows a net's driver, which an SRAM cannot do. In
  twenty_first's first pass it left
  `u_ring_buffer.g_bank[1].u_sram.macro_read[23]` over its load limit; the
  next pass buffers such nets, but in the closing pass one would stay
  (runs/twenty_first.rst).
* **Rebuilt views** (listed in signoff/pending): views/ holds
  signoff_twentieth's views, of the RTL and flow before the commits above.
* **Global-route repair without the incremental route.** The incremental
  global route under the repair stopped with GRT-0228 and GRT-0229, edge
  usage counts gone below zero, so since commit 649dcc6 the repair runs
  without it, and the nets that the repair changes are timed on placement
  estimates until the whole block is routed again.
* **Global-route overflow** (cleared by the detailed router): 122 on
  signoff_twentieth. twenty_first's repaired global route overflowed by 134
  with met3's reserve at 0.10, 17 of its 20 GCells one track short in the
  centre band's cut at x 1,250 um, and by 53 with all ten met3 tracks
  planned (commit fb541d1, runs/closing_mends.rst).
* **Clock nets in the antenna rounds.** The flow gives a clock net no
  antenna buffer, so the lane 0 reset clock leaf stays over its met1
  side-area ratio with one diode after the ECO's first pass; the second
  pass's antenna stage left no net over a ratio, and the sign-off found 0
  antenna nets.
* **Run time.** signoff_twentieth's build from an empty folder to the views
  took 4 h 20 min at 12 threads, and its sign-off about 45 minutes more. On
  the machine of twenty_first the same steps are slower (global placement
  30 minutes, the main route 58), so a build and its sign-off take longer
  than one working session, and a build goes on from its saved stages.

The die of 3,168.94 by 1,591.20 um (5,042,417 um2) is the outline that the
specification fixed at RTL freeze, derived from the cells of the RTL before
0f259bb (485,841 um2, 65,462 cells) with the ten SRAMs at 48% utilization in
a 2:1 rectangle. The floorplan derived it again from each synthesis until
commit 12dcb26, so route_sixteenth's die, from the 487,319 um2 of cells of
the RTL of 0f259bb, was 3,169.86 by 1,591.20 um (5,043,881 um2), over the
outline goal (design review D23). The floorplan now takes the frozen die,
which the current netlist (twenty_first: 65,900 cells, 486,900 um2) fills at
48.0% starting utilization.

The layout above is signoff_twentieth's routed database after the ECO's
fourth pass, drawn by the commands of `make pictures` without fill, taps
and diodes; runs/signoff_twentieth_congestion.png and
runs/signoff_twentieth_clock.png are its congestion map and clock tree.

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
of the timing models with the block). It ends with status 1 if any of them
fails. On signoff_twentieth's layout the lane table failed on the clk_core
tree (runs/lane_table_twentieth.rst), so `make signoff` ended with status 1
there although every item that its sign-off failed is on signoff/pending. On
this tree it builds twenty_first's layout, which has not yet finished.
`make views` writes the hand-off views
alone: GDS, the LEF abstract with antenna areas, a Liberty model for each
corner and mode, the netlist, SPEF and the SDC of each mode. The LEF and Liberty views under views/ were
written by `make views` on signoff_twentieth's database, one corner per
session, and the models agree with the block's own timing at ss and ff
within 0.01 ps (runs/model_compare_twentieth.rst). `make pictures` draws the layout,
the clock tree and the congestion map of the routed block.
