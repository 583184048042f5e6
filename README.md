# Maule-TRG

Maule-TRG is the time-gradient trigger block of a Cherenkov camera module
ASIC, in sky130hd at 75 MHz. Every core cycle it takes one sample pair of each
of the 19 pixels that its module sees over four source-synchronous lanes,
fits the image axis of the patch, tries the time-gradient hypotheses along it
and sends a 16-bit trigger primitive. Ten 256x32 SRAMs hold the ring buffer
that waits for the fit. The block is one flat level, `maule_trg`, with
`N_HYP = 2` hypotheses.

![Layout of run route_sixth after routing and fill: SRAM rows A (south) and B (north) with 110 um gaps, the centre band between them, the south and north bands, and the east strip](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review table in [doc/design_review.rst](doc/design_review.rst) and the notes
for the top level in [doc/integration.rst](doc/integration.rst). Runs are
recorded in [runs/](runs/README.rst).

## Status

The design is **not signed off**. The block has been taken once from RTL to
a routed database and GDS (run route_sixth), and the whole sign-off ran on
it in both modes at every corner (runs/signoff_routed.rst). It ends in
SIGNOFF OPEN: 25 checks pass, and antenna, slack, clocks and electrical
fail and are listed in [signoff/pending](signoff/pending).

Closed on the routed database: DRC, LVS, static IR drop, power, routing (no
marker from the router's checker), placement, macros, the power grid,
parasitics, corners, the constraint checks and every logic check (size,
structure, equivalence, gate-level simulation, crossings, RTL), with the
testbench, coverage and mutants. The scan shift simulation passes on all 16
chains of the final netlist, and `make views` has written the hand-off
views from it.

Open on that run: antenna (1,115 nets, since antenna repair was left out of
it), slew and capacitance (1,982 and 120 pins at ss), slack (setup -11.327 ns
at ss on the AHB read path, hold -3.61 ns), clock port skew (hclk 2.85 ns,
lanes 0.60 to 0.73 ns, scan_clk 5.57 ns in shift) and the lane table's
clk_core tree (4.211 ns insertion, 1.139 ns skew at ss). Nearly all of it
came from one cause: the AHB slave was spread round the SRAM rows, which
block met1 to met4, and the flow repaired it on estimates that draw those
nets straight across.

Run route_eighth (runs/route_eighth.rst, commits d37179b, d4c900a and
5d0c14a) takes the repeatable netlist through a new placement and clock
trees, and has reached detailed routing; no sign-off has run on it yet.

* The slave's registers are seeded beside the AHB pins for global
  placement, and its whole read cone then stays in the east strip. On global
  routes no AHB path is among the worst any more: repair took the slack
  from -2.539 to -0.439 ns, against -11.677 to -6.925 ns in route_seventh.
* Each clock mux stands at its pin and drives its tree through a
  clkbuf_16, every mux's gates hang on one feed, and registers that lead
  their domain's mean by more than 0.3 ns get one buffer more. At ss on
  placement parasitics the AHB port registers now sit 0.28 ns before the
  hclk mean (2.85 ns in route_sixth's sign-off), lane 0's capture flops
  0.27 ns before theirs (0.73), and rx_clk0 reaches them at 2.38 to 2.57 ns
  (3.0 to 3.17 routed in route_sixth).
* Still open there: the global route overflows 253 times in 93 GCells, 40
  of them at SRAM corners with no free track, and the flow now carries it
  on to detailed routing, which ended without a marker. After the
  incremental route the stage report reads -2.759 ns at ss, from one net in
  u_moment_fit that the incremental route made 1.01 pF long, and hold
  -0.178 ns. The clk_core tree spreads 0.80 ns at ss before routing
  (target 0.6). Antenna repair on the detailed routes (2,217 violations,
  8,128 diodes) makes the detailed router start again from the beginning,
  so a round costs about 40 minutes.

A timing ECO on the routed database is scripted (`make eco ECO=timing`) and
was tried once, on route_sixth (runs/eco_timing.rst).

Synthesis of unchanged RTL was not repeatable (two runs gave 63,750 and
63,823 cells), so the netlist of route_sixth cannot be rebuilt exactly.
Commit e53bc74 makes it repeatable at 2.6% more cells
(runs/synth_repeatable.rst). A shallower AHB read decode in the RTL gained
0.4 to 1 ns in four syntheses, within the old spread, and was not taken.

The RTL is ready to freeze. With the repeatable synthesis its cells take
485,841 um2 (65,462 cells), which with the ten SRAMs (1,907,126 um2) at 48%
utilization in a 2:1 rectangle gives a core of 3,157.90 by 1,580.32 um and a
die of 3,168.94 by 1,591.20 um (5,042,417 um2). That die area is the outline
goal from here on. Any later RTL change needs a reason from a report, a
review or a failing test.

Each figure below names the run and the commit that produced it. The status
above describes the flow as of commit 5d0c14a; the figures of the last whole
sign-off run still come from route_sixth.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, sustained run | 100% | 100% | runs/signoff_routed.rst, 3f25e3d |
| latency, lane pin to primitive | at most 48 cycles | 24 cycles | runs/signoff_routed.rst, 3f25e3d |
| bench runs | all pass | 12 of 12 | runs/signoff_routed.rst, 3f25e3d |
| line and branch coverage | 90% each | 99.1% and 99.0% | `make mutants`, f4e7f7c |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | `make mutants`, f4e7f7c |
| synthesized cells | 38,000 planned, 114,000 at most | 64,019 at N_HYP = 2 (route_sixth's netlist); 65,462 repeatable | runs/route_fourth.rst, 24dfc5f; runs/synth_repeatable.rst, e53bc74 |
| SRAM area | at least 1,907,000 um2 | 1,907,125 um2 | runs/place_third.rst, 8b84243 |
| starting utilization, outline | 48%, 2:1 | 48.0%, core 3155 x 1578 um, die 5,029,414 um2 (route_sixth); 47.95%, core 3158 x 1580 um, die 5,042,417 um2 at freeze | runs/signoff_routed.rst, 3f25e3d; runs/synth_repeatable.rst, e53bc74 |
| setup at ss after the tree | 0 | +0.036 ns (placement parasitics); +0.255 ns in route_eighth | runs/route_sixth.rst, 0eddf2e; runs/route_eighth.rst, d4c900a |
| setup and hold, routed, every mode and corner | 0 | setup -11.327 ns at ss, hold -3.61 ns (missed) | runs/signoff_routed.rst, 3f25e3d |
| lane clocks at ss and ff, routed | insertion 3.0 ns, capture skew 0.5 ns, pin setup and hold met | lanes 1 to 3 met; lane 0 3.168 ns and hold -0.139 ns at ss (missed) | runs/lane_table_routed.rst, 3f25e3d |
| clk_core tree at ss, routed | insertion 3.5 ns, skew 0.6 ns | 4.211 ns, skew 1.139 ns (missed) | runs/lane_table_routed.rst, 3f25e3d |
| global-route overflow | 0 | 209, cleared by the detailed router (missed); 253 in route_eighth, cleared by the detailed router (missed) | runs/route_sixth.rst, 3f25e3d; runs/route_eighth.rst, 5d0c14a |
| detailed-route markers, DRC, LVS | clean | clean | runs/signoff_routed.rst, 3f25e3d |
| antenna | clean | 1,115 nets (missed) | runs/signoff_routed.rst, 3f25e3d |
| static IR drop | 3% | 0.36% (6.5 mV) | runs/signoff_routed.rst, 3f25e3d |
| power | reported | 147.1 mW | runs/signoff_routed.rst, 3f25e3d |

The layout above comes from run route_sixth (commit 3f25e3d) after routing
and fill.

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
hand-off views. Both stages ran on the database of route_sixth, by their
commands rather than from a clean checkout: that run carried its placed
database over from earlier stages, and its global route left antenna and
timing repair out. Since commit 5d0c14a the defaults carry an overflowing
global route on to detailed routing and repair antennas there; route_eighth
ran those stages with the same settings, each from the database of the stage
before, but
`make signoff` has not yet run from a clean checkout to its end.