First placement of the full RTL
===============================

This run took the RTL at ``N_HYP = 2`` (63,682 cells, 478,491 um2 of cells)
through ``make place``. The floorplan script printed::

   floorplan: cells 478491 um2, SRAMs 1907125 um2, core 3152.84 x 1577.60 um (4.974 mm2), die 3163.88 x 1588.48 um
   bands: south 281.0, row A at y 286.40, centre 396.0, row B at y 1079.90, north 105.6 um; west channel 268.6, east strip 245.3 um

Both SRAM rows have their top edge 0.8 um above a multiple of 6.9 um (663.2 and
1477.4 um), and the 32 gap blockages leave the wall pins clear.

Scan
----

The first run left 472 flops out of the chains. The rule then took every flop
whose D comes straight from another domain for a synchronizer, and that also
caught the AHB side's 334 capture registers and the core's configuration
copies, which take qualified data through a clock gate. A first stage is now a
flop that takes a foreign (or tied, reset) D and drives the next flop alone.
The second run left 51 flops out: the Gray pointer and handshake
synchronizers, the reset synchronizers' first stages, and 26 configuration
copies that each feed one pipeline register. 10,316 flops were swapped and
stitched into 16 chains (517 and 517 in lane 0, 602 in each other lane, 486 in
hclk and 699 in each core chain).

Early sign-off
--------------

The first ``signoff run --early`` on 4_gplace.odb failed on the scan ports in
the functional mode::

   FAIL  exceptions   2 of 3 items passed
           fail paths: 2 of 14 exceptions match no path in any mode: set_false_path at constraints/func.sdc:81, set_false_path at constraints/func.sdc:83
   FAIL  constrained  17 of 19 items passed
           fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], scan_in[10], ...

With scan_en held low, the scan data pins have no timing check, so a false
path from scan_in matches nothing, and a false path to scan_out has no output
delay to cut. Each chain's ports are now timed against its own domain's clock
in func.sdc, with budgets of [0, 4] ns that signoff/maule_trg.toml states as a
[[timing.port]] entry. The next run gave ``SIGNOFF PARTIAL`` with lock, sdc,
constrained, exceptions and the tap rule passing.

Timing after legal placement
----------------------------

.. table:: Placed timing, ideal clocks (report 4_place)

   ============  ==========  ==========  ==========
   corner        setup WNS   setup TNS   hold WNS
   ============  ==========  ==========  ==========
   ss_100C_1v60  -0.674      -21.065     -0.225
   ff_n40C_1v95  3.669       0.000       -0.073
   ============  ==========  ==========  ==========

The worst paths all run in the moment fit, from
``u_moment_fit.bp_magnitude_q[1]`` to ``u_moment_fit.finalist_value_q[0][*]``:
about 45 gates of nand and nor (13.13 ns of arrival against 12.46 ns
required). That is a comparison chain over a wide product in one stage, far
beyond the six adder levels that the plan allows a stage, so the fix belongs
in the RTL's pipeline rather than in repair. Hold is repaired after the clock
tree.

The report also showed 5.08 ns of slew on the test_mode net, which the flow
had held at 0 by case analysis while it buffered ports and repaired slew, so
neither step touched it. The flow now frees test_mode and scan_en for its
repair steps (``free_test_controls`` in flow/open.tcl). That change has not
been through a placement yet.

Run time
--------

``make ci-place`` (synthesis, floorplan, grid, global placement, both mode
checks and the early sign-off) took 25 minutes on 8 threads, most of them in
global placement, whose two timing-driven passes each run repair_design over
about 76,000 nets.
