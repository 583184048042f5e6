# Maule-TRG

Maule-TRG is the time-gradient trigger block of a Cherenkov camera module
ASIC, in sky130hd at 75 MHz. Every core cycle it takes one sample pair of each
of the 19 pixels that its module sees over four source-synchronous lanes,
fits the image axis of the patch, tries the time-gradient hypotheses along it
and sends a 16-bit trigger primitive. Ten 256x32 SRAMs hold the ring buffer
that waits for the fit. The block is one flat level, `maule_trg`, with
`N_HYP = 2` hypotheses.

![Layout of run twenty_second without fill: SRAM rows A (south) and B (north) in grey, logic in light blue, flip-flops in blue, the clk_core trunk in red and its branches in orange, and the lanes with their clock trees along the south edge](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review table in [doc/design_review.rst](doc/design_review.rst) and the notes
for the top level in [doc/integration.rst](doc/integration.rst). Runs are
recorded in [runs/](runs/README.rst).

**Signed off.** The last finished layout is twenty_second, of the RTL of
commit 8731e29 (the STATUS_HOLD mend, design review D30) and the flow of
commit 98cae91: the flow of commits 908c56e and fb541d1 (design review D29)
with a clk_core skew trim in the ECO's closing pass (design review D31). It
is `make views` at 12 threads on the build folder of twenty_first, which was
built from an empty folder; make kept every stage up to the third ECO
pass's route, whose inputs had not changed, and ran the closing pass and
everything after it again. With its views in views/ (commit 0a02c85) and
signoff/pending empty, `signoff run signoff/maule_trg.toml --record` ended in
**SIGNOFF PASS** (30 checks passed; frozen, levels, faults and record not
applicable): setup +0.121 ns and hold +0.053 ns at ss in function mode,
hold +0.050 ns at ff in shift mode, 0 slew pins, DRC and LVS clean
(runs/twenty_second.rst).

Of the project's own checks on the same build, the four-state simulation,
the scan shift simulation, the sustained run on RTL and on the routed
netlist (100% throughput, 24 cycles), the comparison of the timing models
and the lane table passed. The lane table reads clk_core at 2.830 to 3.428 ns at ss, a
skew of 0.598 ns against the specification's 0.6 ns, so that item is met by
2 ps (runs/lane_table_twenty_second.rst). twenty_first, the same layout
before the trim, also passed the sign-off but missed that skew at 0.626 ns
(runs/twenty_first.rst).

Release 1.0 is commit 394a104 with the layout of route_eleventh, of the RTL
before commit 0f259bb, whose release run ended in SIGNOFF FAIL
(runs/release_1_0.rst).

## Results

The figures come from twenty_second: the RTL of commit 8731e29 and the flow
of commit 98cae91, then `signoff run signoff/maule_trg.toml --record` with
its views in views/ (commit 0a02c85), which ended in SIGNOFF PASS
(runs/twenty_second.rst). The project's own checks ran beside it on the
same build.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, sustained run | 100% | 100% on RTL and on the routed netlist | runs/twenty_second.rst, 0a02c85 |
| latency, lane pin to primitive | at most 48 cycles | 24 cycles on RTL and on the routed netlist | runs/twenty_second.rst, 0a02c85 |
| bench runs | all pass | 20 of 20 bench check items, 12 runs, `status_hold` in the run `apply,status_hold` | runs/twenty_second.rst, 0a02c85 |
| line and branch coverage | 90% each | 99.108% and 99.048% | runs/twenty_second.rst, 0a02c85 |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30 and 20 of 20 | runs/twenty_second.rst, 0a02c85 |
| synthesized cells | 38,000 planned, 114,000 at most | 65,900 at N_HYP = 2 (63,913 logic cells) | runs/twenty_second.rst, 0a02c85 |
| SRAM area | at least 1,907,000 um2 | 1,907,125 um2 | runs/twenty_second.rst, 0a02c85 |
| outline | die area at most 5,042,500 um2 | 3,168.94 by 1,591.20 um, 5,042,417 um2; 54.5% utilization when routed | runs/twenty_second.rst, 0a02c85 |
| setup, every mode and corner | 0 | +0.121 ns at ss in function mode, +3.607 at tt, +3.799 at ff; shift mode +6.521 at ss | runs/twenty_second.rst, 0a02c85 |
| hold, function mode | 0 | +0.053 ns at ss, +0.157 at tt, +0.073 at ff | runs/twenty_second.rst, 0a02c85 |
| hold, shift mode | 0 | +0.344 ns at ss, +0.131 at tt, +0.050 at ff | runs/twenty_second.rst, 0a02c85 |
| lane clocks at ss and ff | insertion 3.0 ns, capture skew 0.5 ns, pin setup and hold met | met on every lane; at most 2.899 ns, skew 0.159 ns, hold +0.053 ns at ss (lanes 0 and 1) | runs/lane_table_twenty_second.rst, 98cae91 |
| clk_core tree at ss | insertion 3.5 ns, skew 0.6 ns, SRAM pins not late | 2.830 to 3.428 ns, skew 0.598 ns (0.225 ns at ff), latest SRAM lead -0.045 ns | runs/lane_table_twenty_second.rst, 98cae91 |
| clock pin slew at tt, port skew | 150 ps; port registers within 3% of the period or 500 ps of the mean, scan_clk 1.5 ns | 136.2 ps; every clock item met | runs/twenty_second.rst, 0a02c85 |
| global-route overflow | 0 | 53, cleared by the detailed router (missed) | runs/twenty_second.rst, 0a02c85 |
| detailed-route markers, DRC, LVS | clean | clean | runs/twenty_second.rst, 0a02c85 |
| antenna | clean | 0 nets | runs/twenty_second.rst, 0a02c85 |
| slew and load, every corner | the Liberty and SDC limits | met | runs/twenty_second.rst, 0a02c85 |
| static IR drop | 3% | 0.35% (6.31 mV) | runs/twenty_second.rst, 0a02c85 |
| power | reported | 155.1 mW | runs/twenty_second.rst, 0a02c85 |
| hand-off timing models against the block, ss and ff | a few ps | within 0.01 ps | runs/model_compare_twenty_second.rst, 98cae91 |

## Status

twenty_second passes the sign-off command (SIGNOFF PASS) and every
project check, and signoff/pending has no rows.

Open, each with its cause and its state:

* **clk_core skew margin.** The closing pass trims the routed tree to
  0.575 ns on its own figures, which leave out the new nets' wires; on
  twenty_second it read 0.574 ns and the sign-off's parasitics 0.598 ns,
  the earliest pin 15 ps earlier than the pass had read. The skew is met by
  2 ps, so a layout with other edits in the closing pass could miss it. The
  early end of the tree is two branches of one centre buffer and two SRAM
  feeds, which the tree stage's balance on placement estimates does not
  see; the trim mends the symptom on the routed tree, not that cause.
* **Closing pass script.** In flow/maule_trg/eco_close.tcl the trim's
  `remove_after_driver` repeats the shape of `remove_capture_delay`; they
  are to become one helper at the next change of that file, which was left
  as it built twenty_second.
* **Hold at ss on the lane inputs.** The first ECO pass routes the whole
  block again, and the lane input holds swung by up to 0.22 ns with that
  route (`u_lane_rx0.capture_q[110]`: +0.107 ns on the main route,
  -0.114 ns on the first pass's, the same cells). The later passes route
  only their own nets; twenty_second ended at +0.053 ns at ss on lanes 0
  and 1, which the hold repair's 0.05 ns margin does not cover with room to
  spare, and a margin of 0.15 ns would take in 495 endpoints at ff.
* **SRAM read-data load after a timing repair.** The slew check after each
  pass's timing repair grows a net's driver, which an SRAM cannot do. In
  twenty_first's first pass it left
  `u_ring_buffer.g_bank[1].u_sram.macro_read[23]` over its load limit; the
  next pass buffers such nets, but in the closing pass one would stay.
  twenty_second's closing pass needed no timing repair, and the sign-off
  found no load over a limit.
* **Global-route repair without the incremental route.** The incremental
  global route under the repair stopped with GRT-0228 and GRT-0229, edge
  usage counts gone below zero, so since commit 649dcc6 the repair runs
  without it, and the nets that the repair changes are timed on placement
  estimates until the whole block is routed again.
* **Global-route overflow** (cleared by the detailed router): 53 on
  twenty_first and twenty_second with all ten met3 tracks planned (commit fb541d1), against
  134 with met3's reserve at 0.10 (runs/closing_mends.rst).
* **Clock nets in the antenna rounds.** The flow gives a clock net no
  antenna buffer, so a clock leaf over a ratio is left with its diode; the
  sign-off found 0 antenna nets on twenty_second.
* **Run time.** twenty_first's build from an empty folder to the views took
  about 6 h 20 min at 12 threads on this machine (global placement 30
  minutes, the main route 58) and its sign-off 56 minutes; the closing
  pass and the stages after it took an hour more for twenty_second. A build
  and its sign-off take longer than one working session, and a build goes
  on from its saved stages.

The die of 3,168.94 by 1,591.20 um (5,042,417 um2) is the outline that the
specification fixed at RTL freeze, derived from the cells of the RTL before
0f259bb (485,841 um2, 65,462 cells) with the ten SRAMs at 48% utilization in
a 2:1 rectangle. The floorplan derived it again from each synthesis until
commit 12dcb26, so route_sixteenth's die, from the 487,319 um2 of cells of
the RTL of 0f259bb, was 3,169.86 by 1,591.20 um (5,043,881 um2), over the
outline goal (design review D23). The floorplan now takes the frozen die,
which the current netlist (twenty_first: 65,900 cells, 486,900 um2) fills at
48.0% starting utilization.

The layout above is twenty_second's routed database after the ECO's
closing pass (6_eco4_route.odb), drawn by the commands of `make pictures`
without fill, taps and diodes; runs/twenty_second_congestion.png and
runs/twenty_second_clock.png are its congestion map and clock tree.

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
fails. On twenty_second's layout the sign-off and every project check
passed; those steps ran one by one, not as one `make signoff`.
`make views` writes the hand-off views
alone: GDS, the LEF abstract with antenna areas, a Liberty model for each
corner and mode, the netlist, SPEF and the SDC of each mode. The LEF and
Liberty views under views/ were written by `make views` on twenty_second's
database, one corner and mode per session, and the models agree with the
block's own timing at ss and ff within 0.01 ps
(runs/model_compare_twenty_second.rst).
`make pictures` draws the layout,
the clock tree and the congestion map of the routed block.
