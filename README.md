# Maule-TRG

Maule-TRG is the time-gradient trigger block of a Cherenkov camera module
ASIC, in sky130hd at 75 MHz. Every core cycle it takes one sample pair of each
of the 19 pixels that its module sees over four source-synchronous lanes,
fits the image axis of the patch, tries the time-gradient hypotheses along it
and sends a 16-bit trigger primitive. Ten 256x32 SRAMs hold the ring buffer
that waits for the fit. The block is one flat level, `maule_trg`, with
`N_HYP = 2` hypotheses.

![Placed layout of run place_second: SRAM rows A (south) and B, the centre band with the fit and sums, the south band with the lanes and pre-filters](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review table in [doc/design_review.rst](doc/design_review.rst) and the notes
for the top level in [doc/integration.rst](doc/integration.rst). Runs are
recorded in [runs/](runs/README.rst).

## Status

The design is **not signed off**: no routed database exists yet, so the
whole `signoff` run has not been made. What is closed: the specification,
the reference model, the full-size RTL, the testbench with its coverage and
mutant figures, the constraints of both modes, and the flow through legal
placement, which meets the placement timing rule at the slow corner. What is
open: the clock trees (the first tree missed its insertion and skew targets
and, in shift mode, the lane clocks), global routing (it overflowed), and
everything after it (detailed routing, GDS, the hand-off views, DRC, LVS, IR
drop, the per-lane table on a routed database).

| target | specification | measured | from |
|---|---|---|---|
| throughput, sustained run | 100% | 100% | bench `+test=workload`, commit CI_COMMIT |
| latency, lane pin to primitive | at most 48 cycles | 24 cycles | bench `+test=workload`, commit CI_COMMIT |
| bench runs | all pass | 12 of 12 | `signoff --only design,bench`, commit CI_COMMIT |
| line and branch coverage | 90% each | 98.8% and 98.6% | `signoff --only coverage,mutants`, commit 54c373d |
| mutants caught | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | `signoff --only coverage,mutants`, commit 54c373d |
| synthesized cells | 38,000 planned, 114,000 at most | 66,644 | runs/place_second.rst, commit 54c373d |
| SRAM area | at least 1,907,000 um2 | 1,907,126 um2 | runs/place_second.rst |
| starting utilization, outline | 48%, 2:1 | 48.0%, 1.999 | runs/place_second.rst |
| setup at ss after placement | no worse than -0.67 ns | +0.267 ns | runs/place_second.rst |
| clock insertion and skew | clk_core 3.5 / 0.6 ns, rx 3.0 / 0.5 ns | clk_core 4.6 to 6.6 ns, rx_clk0 2.4 to 3.4 ns (missed) | runs/cts_first.rst |
| global-route overflow | 0 | 19,177 (missed) | runs/route_first.rst |
| hold at ff, IR drop, DRC, LVS, lane table on routed data | clean, 3% | not run | |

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
runs `signoff run signoff/maule_trg.toml --only lock,design,bench,mutants`,
the four-state reset simulation, the flow through global placement with the
early sign-off, and the floorplan and scan target check, each bad-input check
included. It ends with a line `N passed, N failed`.

`make signoff` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off with the project's own checks (the four-state simulation, the
scan shift simulation and the per-lane table). `make views` writes the
hand-off views. Neither has completed yet, because routing has not.
