Timing models against the block, route_tenth
============================================

``make views`` wrote the hand-off views from the final database of
route_tenth (flow of commit 068d7f5, runs/route_tenth.rst), and
``make model-compare`` (scripts/model_compare.tcl) then timed the
function-mode models at ss and ff against the block. For every lane,
trigger and AHB port it takes the worst slack of each edge, setup and hold,
once in OpenROAD on the block with its SPEF and once in OpenSTA on a wrapper
around the model. Both sides get the same budgets, counted from the clock
pins, and propagated clocks. The script fails on a difference above 3 ps.
Every session had one corner loaded and ran on 2 threads.

The SPEF files of the views step equal the parasitics of signoff_tenth at
all three corners apart from the date line, so the block side is timed on
the sign-off's own parasitics.

What the first runs showed
--------------------------

The first comparison timed the wrapper with ideal clocks and failed on every
port by up to 3.3 ns::

   model_compare: slow hready fall hold: model 1.9658, block -0.6532 ns
   MODEL COMPARE FAIL: 3168 items, see build/checks/model_compare.rst

With ideal clocks the reader takes the model's internal registers as the
clock's sinks and moves the clock pin earlier by the model's clock tree
path::

   12.9330 ^ u_block/rx_clk0 (maule_trg)
   -2.4357   10.4973   macro clock tree delay

A top level with its trees built propagates its clocks, and that term then
goes away, so the script propagates the wrapper's clocks too. Timed that
way, the models as ``write_timing_model`` writes them still missed by 67 to
476 ps (the columns "as written" in the table below). That is two faults of the command.

* It leaves out the timing derates. A model written after
  ``unset_timing_derate`` differed from the normal one only in the order of
  the ``rst_n`` arcs. At ``lane0_data[14]`` (fall, ss) the model gave
  4.2908 ns of setup slack and 0.5154 ns of hold slack, which is the block
  without derates, while the block with them has 4.0774 and 0.3019 ns.
* It gives each output one arc, which the timer uses for the late and the
  early arrival. At ``trig_out[14]`` (fall, ss) the block's arrivals are
  6.669 ns late and 6.034 ns early, and the model gave 6.352 ns for both.

Both faults make the model optimistic, by up to 0.31 ns at the lane inputs,
0.32 ns at ``trig_out`` and 0.48 ns at the AHB outputs at ss. The top level would have seen lane 1's
hold margin as 0.361 ns where the block has 0.191 ns.

Fix
---

flow/views.tcl now times each port twice after writing the model, with and
without the derates, and moves every setup and hold value by the change in
slack. Each output gets a second arc, and the two are fitted to the block's
derated late and early arrival at the constraints' load of 20 fF.

The next comparison agreed at the inputs and still failed at the outputs, by
5 to 18 ps for setup and 237 to 690 ps for hold::

   model_compare: slow hreadyout fall hold: model 4.1714, block 3.6426 ns
   model_compare: slow hreadyout fall setup: model 6.1786, block 6.1663 ns

OpenSTA keeps only one of two arcs that have the same pins, type and
condition, so hold again used the late arc. The early arc now carries the
mode's ``test_mode`` value as its condition (``!test_mode`` in function
mode). The setup error came from ``write_timing_model`` too, which leaves
each net's reduced model at its last trial load, so the fit had read its
arrivals at a wrong load. The views step now reads the SPEF again before it
takes them.

Result
------

``make views`` ran twice with the routed stages marked as up to date
(``make -o``), from 06:06 to 06:38 and from 06:55 to 07:25 by the logs'
times, on a machine busy with other runs. The second run used the committed
flow/views.tcl, whose comments had changed since the first, and it wrote a
LEF, Liberty files and SDC files equal byte for byte to the first run's.
``make model-compare`` passed on both, in 3.4 and 4.4 minutes::

   MODEL COMPARE PASS: 28 groups within 3.0 ps, see build/checks/model_compare.rst

.. table:: Largest difference between model and block slack, ps

   ========  =====  ==================  ==================  ==========  ==========
   group     check  as written, ss      as written, ff      fixed, ss   fixed, ff
   ========  =====  ==================  ==================  ==========  ==========
   lane 0    setup  306.2               110.1               0.01        0.01
   lane 0    hold   306.3               110.1               0.01        0.01
   lane 1    setup  230.0               83.2                0.01        0.01
   lane 1    hold   230.1               83.2                0.01        0.01
   lane 2    setup  199.3               72.1                0.01        0.01
   lane 2    hold   199.4               72.1                0.01        0.01
   lane 3    setup  186.4               67.5                0.01        0.01
   lane 3    hold   186.5               67.5                0.01        0.01
   trig_out  setup  317.7               111.8               0.01        0.01
   trig_out  hold   317.5               111.3               0.01        0.01
   AHB in    setup  393.9               130.8               0.01        0.01
   AHB in    hold   216.2               71.1                0.01        0.01
   AHB out   setup  230.0               75.9                0.01        0.01
   AHB out   hold   476.4               167.8               0.01        0.01
   ========  =====  ==================  ==================  ==========  ==========

The 0.01 ps that is left is the rounding of the Liberty values to 10 fs.
The worst slacks themselves are in doc/integration.rst.

With ``COMPARE_VIEWS`` naming a folder that holds a copy of the ss model
with one arc moved by 10 ps (``lane1_data[8]`` setup, rise), the script
failed on that arc alone::

   model_compare: slow lane1_data[8] rise setup: model 4.4082, block 4.4182 ns
   MODEL COMPARE FAIL: 1 items, see bad_checks/model_compare.rst

A session of its own on the same database and constraints found no timed
path from a data input to an SRAM and none from an SRAM to an output, so no
arc of the models rests on the SRAM's typical-only view.

``signoff run signoff/maule_trg.toml --only rebuilt``, with two
``[[rebuilt]]`` entries for ``views/*.lef`` and ``views/*.lib`` added to a
work copy of the configuration, passed 7 of 7 items against each build.

Not checked
-----------

The shift-mode and typical-corner models, and the ``rst_n`` and scan-port
arcs of the function-mode models, were corrected the same way but not
compared. The output arcs agree at 20 fF, and at other loads they keep the
slope that ``write_timing_model`` gave them. The setup and hold values hold
for an ideal edge at the pin, since the models have no input-slew index. The
abstract was read back by OpenROAD (a block of 3,168.94 by 1,591.2 um, 458
pins, the six clock pins marked as clocks), but not placed in a top level.
