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

The design is **not signed off**. The last whole sign-off run
(runs/signoff_antenna.rst) ran in both modes at every corner on run
route_eighth, built with the defaults of commit 5d0c14a, which repair
antennas in two rounds on the detailed routes. It ends in SIGNOFF OPEN: 25
checks pass, and antenna, slack, clocks and electrical fail and are listed
in [signoff/pending](signoff/pending). A run just before it, on a build of
the same global route without antenna repair, is recorded in
runs/signoff_eighth.rst.

Since then (runs/route_rebuild.rst, runs/eco_stage.rst): the flow's stages
rebuilt route_eighth's database from an empty build folder with every
figure equal, through detailed routing; and an ECO stage on the routed
database, part of `make signoff`, ran its extraction, analyses and repair on
that build, but its detailed routing had not ended when the work landed, so
none of the open items below has a new sign-off figure. The figures and the
pending list still come from signoff_antenna.

Closed on that database: DRC, LVS, static IR drop, power, routing (no
marker from the router's checker), placement, macros, the power grid,
parasitics, corners, the constraint checks and every logic check (size,
structure, equivalence, gate-level simulation, crossings, RTL), with the
testbench, coverage and mutants. Recovery, AHB output hold, hold in the
function mode, and the port skew of hclk, the four lanes and scan_clk pass
as well. The scan shift simulation passes on all 16 chains of the final
netlist, and the lane table meets every lane item at ss and ff
(runs/lane_table_eighth_antenna.rst).

Open there:

* antenna: 70 nets, after two rounds of repair that began at 2,217.
* slack: setup -0.305 ns at ss on one endpoint (a fit_delay register);
  hold -0.046 ns in shift at ff on 19 endpoints.
* electrical: 1,395 slew misses at ss (worst 3.0 ns) and 27 capacitance
  misses, the SRAMs' dout1 pins among them.
* clocks: clk_core port skew 0.580 ns at ss (0.5 allowed), and clock slew
  296.0 ps at tt on 300 pins (150 allowed). The lane table gives clk_core
  4.344 ns insertion and 1.348 ns skew at ss, against 3.5 and 0.6.
* global route: 253 overflows in 93 GCells, cleared by the detailed router.

What changed since route_sixth (runs/route_eighth.rst): the AHB slave's
registers are seeded beside the AHB pins for global placement, which keeps
its read cone in the east strip (commit d37179b), and the clock muxes stand
at their pins with buffered drives, gate feeds and delay levels from
measured leads (commit d4c900a). Setup at ss went from -11.327 ns on 521
endpoints to -0.305 ns on 1 (-3.606 ns on 8 in the build without antenna
repair).
Antenna repair moved to the detailed routes (commit 5d0c14a), since a round
on the overflowing global route had not ended in an hour; on the detailed
routes each round restarts the detailed router, about 40 minutes.

An ECO stage on the routed database (`make eco`, part of `make signoff`)
extracts parasitics at ss, tt and ff with the kit's OpenRCX rules, lists the
shift-mode hold endpoints and the clock leaf buffers over the clock slew
limit at tt (each analysis in a session of its own), and then pads those
endpoints with delay cells, splits those leaves, moves port registers that
come more than 0.40 ns after their clock's mean onto a buffer of their own,
and repairs slew, capacitance, long wires, setup and hold on the extracted
parasitics. Unchanged cells are locked while the new ones are legalised, the
changed nets are routed again, globally and then in detail, and antennas get
two more rounds of repair. An earlier, manual timing ECO was tried once, on
route_sixth (runs/eco_timing.rst).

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
above describes the flow as of commit 5d0c14a, and the last whole sign-off
run is signoff_antenna, on route_eighth.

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
| setup and hold, routed, every mode and corner | 0 | setup -0.305 ns at ss, hold -0.046 ns in shift (missed) | runs/signoff_antenna.rst, 5d0c14a |
| lane clocks at ss and ff, routed | insertion 3.0 ns, capture skew 0.5 ns, pin setup and hold met | met on every lane; lane 0 2.707 ns, skew 0.215 ns, hold +0.336 ns at ss | runs/lane_table_eighth_antenna.rst, 5d0c14a |
| clk_core tree at ss, routed | insertion 3.5 ns, skew 0.6 ns | 4.344 ns, skew 1.348 ns (missed) | runs/lane_table_eighth_antenna.rst, 5d0c14a |
| global-route overflow | 0 | 209, cleared by the detailed router (missed); 253 in route_eighth, cleared by the detailed router (missed) | runs/route_sixth.rst, 3f25e3d; runs/route_eighth.rst, 5d0c14a |
| detailed-route markers, DRC, LVS | clean | clean | runs/signoff_antenna.rst, 5d0c14a |
| antenna | clean | 70 nets (missed) | runs/signoff_antenna.rst, 5d0c14a |
| static IR drop | 3% | 0.35% (6.39 mV) | runs/signoff_antenna.rst, 5d0c14a |
| power | reported | 151.6 mW | runs/signoff_antenna.rst, 5d0c14a |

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
hand-off views. Both stages ran on the database of route_sixth, by their
commands rather than from a clean checkout: that run carried its placed
database over from earlier stages, and its global route left antenna and
timing repair out. Since commit 5d0c14a the defaults carry an overflowing
global route on to detailed routing and repair antennas there; route_eighth
ran those stages with the same settings, each from the database of the stage
before. From an empty build folder, `make route` rebuilt that database
exactly (runs/route_rebuild.rst), and `make signoff` then ran into the ECO
stage's detailed routing, but `make signoff` has not yet run from a clean
checkout to its end.