# Maule-TRG

Maule-TRG is the time-gradient trigger block of a Cherenkov camera module
ASIC, in sky130hd at 75 MHz. Every core cycle it takes one sample pair of each
of the 19 pixels that its module sees over four source-synchronous lanes,
fits the image axis of the patch, tries the time-gradient hypotheses along it
and sends a 16-bit trigger primitive. Ten 256x32 SRAMs hold the ring buffer
that waits for the fit. The block is one flat level, `maule_trg`, with
`N_HYP = 2` hypotheses.

![Layout of run route_eighth after routing and fill: SRAM rows A (south) and B (north) with 110 um gaps, the centre band between them, the south and north bands, and the east strip](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review table in [doc/design_review.rst](doc/design_review.rst) and the notes
for the top level in [doc/integration.rst](doc/integration.rst). Runs are
recorded in [runs/](runs/README.rst).

## Status

The design is **not signed off**. Two whole sign-off runs matter now:

* The last one (runs/signoff_eco.rst) is the first run of `make signoff`
  from an empty build folder to its end, with the flow of commit 3b38fd3:
  the main route without antenna rounds, then the ECO stage, which routes
  the whole block again and stops its detailed routing after 20 iterations.
  It ends in **SIGNOFF FAIL**: 21 checks pass; routing, DRC, LVS and record
  fail, and antenna, slack, clocks and electrical are open. Its misses are
  in [signoff/pending](signoff/pending). The ECO's route ended with 2,134
  markers, most of them ECO wires over SRAMs, where the stage's box guides
  let the router go, so this database is worse than the one below in every
  check.
* The best so far is signoff_antenna (runs/signoff_antenna.rst), on
  route_eighth with two antenna rounds in the main route and no ECO (commit
  5d0c14a): SIGNOFF OPEN, 25 passed, with setup -0.305 ns, shift-mode hold
  -0.046 ns, 70 antenna nets, 1,395 slew misses and the clk_core port skew
  open. The present defaults do not rebuild it: they leave the main route's
  antenna rounds to the ECO stage, which does not yet end clean.

Found this time (runs/route_ninth.rst, runs/cts_gaps.rst): the clk_core
tree's late groups come from the global router's detours on its long nets.
One arm of 711 um was routed over 2,982 um round SRAM row A, which made 800
registers 1.0 ns late and caused the shift-mode hold misses in the
prefilters. A tree whose south and north arms pass through the SRAM gaps
removed that detour, but the router then sent the longer trunk and another
arm round, and every register came later, so it was not taken; box guides
for the clock nets (runs/route_boxes.rst) stopped the detailed router. The
fix has to come at global route.

Closed in signoff_eco as in signoff_antenna: placement, macros, the power
grid, parasitics, corners, the constraint checks, IR drop, power and every
logic check (size, structure, equivalence, gate-level simulation, crossings,
RTL), with the testbench, coverage and mutants. The scan shift simulation
passes on all 16 chains and the four-state simulation passes. Every lane
item of the lane table is met at ss and ff (runs/lane_table_ninth_eco.rst).

Open in signoff_eco:

* routing, DRC, LVS: 2,213 rule violations and 141 shorts, spacing misses
  in DRC, and 6,842 wires touching SRAM met1 in LVS, all from the ECO's
  unfinished route.
* antenna: 1,330 nets, since antenna repair runs only on a clean route.
* slack: setup -6.711 ns at ss on 188 endpoints; shift-mode hold -0.702 ns
  at ss on 69.
* electrical: 1,443 slew and 313 capacitance misses at ss.
* clocks: clk_core port skew 0.940 ns at ss; 15 clock pins over 150 ps at
  tt (300 in signoff_antenna). The lane table gives clk_core 4.972 ns
  insertion and 1.853 ns skew at ss, against 3.5 and 0.6.
* record: the figures differ from runs/signoff.csv, which keeps
  signoff_antenna's.
* global route: 253 overflows, cleared by the detailed router.

The ECO stage (`make eco`, part of `make signoff`) extracts parasitics at
ss, tt and ff with the kit's OpenRCX rules, lists the shift-mode hold
endpoints and the clock leaf buffers over the clock slew limit at tt (each
analysis in a session of its own), and then pads those endpoints with delay
cells, splits those leaves, moves port registers that come more than
0.40 ns after their clock's mean onto a buffer of their own, and repairs
slew, capacitance, long wires, setup and hold on the extracted parasitics,
with unchanged cells locked while new ones are legalised. It then removes
every wire and routes the whole block again on its guides: routing only the
changed nets had not converged (runs/eco_stage.rst), and the full route
stalled at about 2,000 markers (runs/eco_full_route.rst), most of them
wires over SRAMs that the stage's box guides allowed. Since commit e5bb1af a
net whose box would cover an SRAM keeps its global guides; on the same ECO
database the route then ended at its bound with 202 markers (2,134 before),
so antenna repair was still left out; no sign-off ran on it.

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
above describes the flow as of commit 3b38fd3 (and e5bb1af for the ECO's
guides over SRAMs); the last whole sign-off run is
signoff_eco, on route_ninth after the ECO stage, and the best is
signoff_antenna, on route_eighth.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, sustained run | 100% | 100% | runs/signoff_antenna.rst, 5d0c14a |
| latency, lane pin to primitive | at most 48 cycles | 24 cycles | runs/signoff_antenna.rst, 5d0c14a |
| bench runs | all pass | 12 of 12 | runs/signoff_routed.rst, 3f25e3d; bench check passed again in signoff_eighth |
| line and branch coverage | 90% each | 99.1% and 99.0% | `make mutants`, f4e7f7c |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | `make mutants`, f4e7f7c |
| synthesized cells | 38,000 planned, 114,000 at most | 65,462 at N_HYP = 2 | runs/signoff_antenna.rst, 5d0c14a |
| SRAM area | at least 1,907,000 um2 | 1,907,125 um2 | runs/place_third.rst, 8b84243 |
| starting utilization, outline | 48%, 2:1 | 47.95%, core 3158 x 1580 um, die 5,042,417 um2 | runs/synth_repeatable.rst, e53bc74; runs/signoff_antenna.rst, 5d0c14a |
| setup at ss after the tree | 0 | +0.036 ns (placement parasitics); +0.255 ns in route_eighth | runs/route_sixth.rst, 0eddf2e; runs/route_eighth.rst, d4c900a |
| setup and hold, routed, every mode and corner | 0 | setup -6.711 ns at ss, hold -0.702 ns in shift at ss (missed); best: setup -0.305 ns, hold -0.046 ns | runs/signoff_eco.rst, 3b38fd3; runs/signoff_antenna.rst, 5d0c14a |
| lane clocks at ss and ff, routed | insertion 3.0 ns, capture skew 0.5 ns, pin setup and hold met | met on every lane; lane 0 2.889 ns, skew 0.421 ns, hold +0.273 ns at ss | runs/lane_table_ninth_eco.rst, 3b38fd3 |
| clk_core tree at ss, routed | insertion 3.5 ns, skew 0.6 ns | 4.972 ns, skew 1.853 ns (missed); 4.344 ns, 1.348 ns in signoff_antenna | runs/lane_table_ninth_eco.rst, 3b38fd3; runs/lane_table_eighth_antenna.rst, 5d0c14a |
| global-route overflow | 0 | 209, cleared by the detailed router (missed); 253 in route_eighth, cleared by the detailed router (missed) | runs/route_sixth.rst, 3f25e3d; runs/route_eighth.rst, 5d0c14a |
| detailed-route markers, DRC, LVS | clean | 2,134 markers after the ECO, DRC and LVS failed (missed); clean in signoff_antenna | runs/signoff_eco.rst, 3b38fd3; runs/signoff_antenna.rst, 5d0c14a |
| antenna | clean | 1,330 nets, no repair after the ECO (missed); 70 in signoff_antenna | runs/signoff_eco.rst, 3b38fd3; runs/signoff_antenna.rst, 5d0c14a |
| static IR drop | 3% | 0.35% (6.39 mV) | runs/signoff_antenna.rst, 5d0c14a |
| power | reported | 152.76 mW; 151.6 mW in signoff_antenna | runs/signoff_eco.rst, 3b38fd3; runs/signoff_antenna.rst, 5d0c14a |

The layout above comes from run route_eighth (commit 5d0c14a) after routing
and fill, from its build without antenna repair.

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
hand-off views. `make signoff` ran from an empty build folder to its end
with the flow of commit 3b38fd3, at 8 threads, in 4 hours 52 minutes
(runs/signoff_eco.rst; the build was started by `make route` on commit
7b448c3, and `make signoff` was restarted twice on the fixes of commits
e94a0e7 and 3b38fd3, each time from the stage that changed). It returns a
failure, since the sign-off and the lane table fail. `make views` last ran
on the database of route_sixth, by its command, not on this build.