# Maule-TRG

Maule-TRG is the time-gradient trigger block of a Cherenkov camera module
ASIC, in sky130hd at 75 MHz. Every core cycle it takes one sample pair of each
of the 19 pixels that its module sees over four source-synchronous lanes,
fits the image axis of the patch, tries the time-gradient hypotheses along it
and sends a 16-bit trigger primitive. Ten 256x32 SRAMs hold the ring buffer
that waits for the fit. The block is one flat level, `maule_trg`, with
`N_HYP = 2` hypotheses.

![Placed layout](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review table in [doc/design_review.rst](doc/design_review.rst) and the notes
for the top level in [doc/integration.rst](doc/integration.rst). Runs are
recorded in [runs/](runs/README.rst).

## Status

The design is **not signed off**. The RTL, the testbench, the reference model
and the flow through global placement are in place and run in CI. The clock
tree, routing and the full sign-off run are not done yet; the table below
says which figures exist and where they come from.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| throughput, sustained run | 100% | 100% | bench `+test=workload` | see below |
| latency, lane pin to primitive | at most 48 cycles | 24 cycles | bench `+test=workload` | see below |
| bench runs | all pass | 12 of 12 | `signoff --only design,bench` | see below |
| line and branch coverage | 90% | 98.8% and 98.6% | `signoff --only coverage,mutants` | 54c373d |
| mutants caught | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | `signoff --only coverage,mutants` | 54c373d |
| synthesized cells | 38,000 planned, 114,000 at most | 66,062 | runs/synth_n_hyp.rst | see below |
| SRAM area | at least 1,907,000 um2 | 1,907,126 um2 | floorplan | see below |
| starting utilization, outline | 48%, 2:1 | 48.0%, 1.999 | runs/place_first.rst | see below |
| setup at ss, placed | within 5% of the period | -0.674 ns (old netlist) | runs/place_first.rst | see below |
| clock trees, lane table | rx 3.0 ns / 0.5 ns, core 3.5 ns / 0.6 ns | not yet measured on a routed database | | |
| hold at ff, IR drop, DRC, LVS | clean, 3% | not run | | |

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges the design; only its SIGNOFF PASS signs off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.11 with
pytest. The SRAM and cell views come from the sky130A PDK in `$PDK_ROOT`.

## Test command

```
make ci
```

It runs the model's tests, checks that the committed cases match the model,
runs `signoff run signoff/maule_trg.toml --only lock,design,bench,mutants`,
the four-state reset simulation, the flow through global placement, the
early sign-off on the placed database and the floorplan and scan target
check, each bad-input check included. It ends with a line
`N passed, N failed`.

`make signoff` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off with the project's own scripts.
