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

## Status

The design is **not signed off**.

Found this time (runs/detour_guides.rst): under congestion the global
router sends some nets far round, and the detailed router follows their
guides. That one cause lies behind the clk_core skew (an arm of 711 um routed
round SRAM row A, 800 registers 1.0 ns late), the shift-mode hold misses in
the prefilters, the worst setup path (a net that drove 1.01 pF) and the worst
capacitance miss. Since commit 99a455e the flow routes every clock net and
each long signal net again alone after the global route
(flow/detour_guides.tcl), and a net whose guide is much longer than that
takes the new one before detailed routing. On route_ninth's global route
this gave 632 nets a shorter guide; the detailed router still ended clean,
and on the extracted routes setup at ss went from -3.584 ns to -0.090 ns,
the slew and capacitance misses from 735 to 361 (worst 5.75 ns to 1.46 ns),
and the clk_core registers lay between 3.03 and 4.05 ns instead of 3.12 and
4.90 ns.

The same commit gives the clk_core leaves 20 flops instead of 26 (clock pins
up to 0.193 ns at tt, 0.15 allowed), brings the main route's two antenna
rounds back, and builds the block from the main route: the ECO stage
(`make eco`, or `ECO=1` for the finished block) does not yet end on a clean
route (below), so `make signoff` no longer runs it. A slew margin for the
global route's repair was tried and not taken: repair_design with it had not
ended after 50 minutes (commit 068d7f5).

The newest whole run is **route_tenth** with **signoff_tenth**
(runs/route_tenth.rst, runs/signoff_tenth.rst): `make signoff` with the flow
of commit 068d7f5 through the route, then the same sign-off steps by hand
with `--record`. Routing is clean (no marker, no open or short, nothing above
met4), DRC and LVS pass, setup is met at every corner (+0.258 ns at ss),
function-mode hold is met at every corner, and every port skew of function
mode is met, clk_core included (0.454 ns at ss). The verdict was SIGNOFF
FAIL only because the pending rows for routing, DRC, LVS and record, left
from signoff_eco, no longer had a miss under them; those rows are now gone.
Open: 66 antenna nets, 1,245 slew misses at ss (worst 2.308 ns, on antenna
diodes) and 23 SRAM read-data pins over their load limit, shift-mode hold
on lane 0's capture flops (-0.198 ns at tt), scan_clk port skew in shift at
ss (1.873 ns, 1.5 allowed) and 72 clock pins over 150 ps at tt, the worst
on the lane 0 reset synchronizers' tree. The lane table meets every lane
item and misses the clk_core tree's targets at ss (insertion 3.972 ns, skew
0.992 ns, against 3.5 and 0.6; runs/lane_table_tenth.rst). The four-state
simulation and the scan shift simulation (16 chains) pass.

A second sign-off run on the same database with the renewed pending list
ended in **SIGNOFF OPEN**, 25 passed (routing, DRC, LVS and record among
them), open: antenna, slack, clocks and electrical. Every figure above is
from that database; the design is not signed off.

The last whole sign-off runs before this flow:

* signoff_eco (runs/signoff_eco.rst), the first run of `make signoff` from
  an empty build folder to its end, with the flow of commit 3b38fd3 (main
  route without antenna rounds, then the ECO stage): **SIGNOFF FAIL**, 21
  passed; routing, DRC, LVS and record failed, from the ECO's unfinished
  route (2,134 markers), and antenna, slack, clocks and electrical were
  open.
* signoff_antenna (runs/signoff_antenna.rst), on route_eighth with two
  antenna rounds and no ECO (commit 5d0c14a): **SIGNOFF OPEN**, 25 passed,
  with setup -0.305 ns, shift-mode hold -0.046 ns, 70 antenna nets, 1,395
  slew misses and the clk_core port skew open.

Closed in signoff_tenth: placement, macros, the power grid, parasitics,
corners, the constraint checks, IR drop, power, routing, DRC, LVS and every
logic check (size, structure, equivalence, gate-level simulation, crossings,
RTL), with the testbench, coverage and mutants. signoff/pending lists its
misses with their figures.

The ECO stage (`make eco`) extracts parasitics at ss, tt and ff with the
kit's OpenRCX rules, lists the shift-mode hold endpoints and the clock leaf
buffers over the clock slew limit at tt (each analysis in a session of its
own), pads those endpoints with delay cells, splits those leaves, moves port
registers that come more than 0.40 ns after their clock's mean onto a buffer
of their own, and repairs slew, capacitance, long wires, setup and hold on
the extracted parasitics, with unchanged cells locked while new ones are
legalised. It then removes every wire and routes the whole block again on
its guides. On route_ninth that route ended at its bound of 20 iterations
with 202 markers (runs/eco_full_route.rst), so its antenna repair was left
out. It is not part of the default flow until it ends clean.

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

Each figure below names the run and the commit that produced it. The newest
whole run is signoff_tenth, on route_tenth (commit 068d7f5).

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
| setup and hold, routed, every mode and corner | 0 | setup +0.258 ns at ss, function-mode hold met; shift-mode hold -0.198 ns at tt on lane 0's capture flops (missed) | runs/signoff_tenth.rst, 068d7f5 |
| lane clocks at ss and ff, routed | insertion 3.0 ns, capture skew 0.5 ns, pin setup and hold met | met on every lane; lane 0 2.811 ns, skew 0.209 ns, hold +0.253 ns at ss | runs/lane_table_tenth.rst, 068d7f5 |
| clk_core tree at ss, routed | insertion 3.5 ns, skew 0.6 ns | 3.972 ns, skew 0.992 ns (missed); port skew 0.454 ns (0.5, met) | runs/lane_table_tenth.rst, runs/signoff_tenth.rst, 068d7f5 |
| global-route overflow | 0 | 291, cleared by the detailed router (missed) | runs/route_tenth.rst, 068d7f5 |
| detailed-route markers, DRC, LVS | clean | clean | runs/signoff_tenth.rst, 068d7f5 |
| antenna | clean | 66 nets after two repair rounds (missed) | runs/signoff_tenth.rst, 068d7f5 |
| slew and load, every corner | the Liberty and SDC limits | 1,245 slew misses at ss (worst 2.308 ns, on antenna diodes), 23 SRAM read-data pins over their load limit (missed) | runs/signoff_tenth.rst, 068d7f5 |
| clock slew at tt, scan_clk port skew in shift | 150 ps, 1.5 ns | 298.4 ps on 72 pins; 1.873 ns at ss (missed) | runs/signoff_tenth.rst, 068d7f5 |
| static IR drop | 3% | 0.36% (6.43 mV) | runs/signoff_tenth.rst, 068d7f5 |
| power | reported | 152.95 mW | runs/signoff_tenth.rst, 068d7f5 |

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
corner and mode, the netlist, SPEF and the SDC of each mode. The last build (route_tenth, flow of commit 068d7f5, 8
threads) started at the clock trees in a build folder whose earlier stages
matched, took its global route from a side run of the same flow, and ran
from the clock trees to the GDS from 23:17 to 03:23 by the logs' times,
3 hours 7 minutes of it in the route stage with its two antenna rounds; its sign-off
steps were then run by hand with `--record` (runs/route_tenth.rst,
runs/signoff_tenth.rst). `make signoff` has not yet run from an empty build
folder with this flow. The LEF and Liberty views under views/ were
written by `make views` on route_tenth's database, one corner per session,
and the models agree with the block's own timing at ss and ff within
0.01 ps (runs/model_compare_tenth.rst). A clean rebuild of commit f9ecb2b
gave the same synthesized netlist and the same databases through global
placement, byte for byte, as route_tenth.
