Clock trees built by the script
===============================

These runs took the placed database of commit 7c06b0a (``make place``: the
netlist of place_second with the hard SRAM halos) through
flow/maule_trg/clock.tcl, flow/shift_hold.tcl and a global route, on 8
threads. Figures come from
scripts/lane_table.tcl (placement parasitics) and from the flow's reports.

What changed
------------

In cts_first the clk_core port carried the root buffer and the test inputs
(A1) of the five clock muxes spread over the die, 0.31 pF, so the pin alone
took 1.7 ns, and the stock builder then put 14 levels of clkbuf_16 between
the east pin and the west end. clock.tcl now does the following.

* The mux test inputs and the 20 SRAM clock pins come off the port net before
  any tree is built.
* The core tree is built by the script. A root buffer at the east pin drives
  four buffers at the sinks' centroid, one for each quadrant, then a buffer
  for each half quadrant, four branch buffers each and eight leaf buffers of
  about 26 flops each (256 leaves). Groups come from splitting the sinks at
  the median of the longer side, eight times. That is five buffers from the
  pin to every flop, and none drives more than about 0.36 pF.
* The stock builder still makes the trees below the clock gates and the
  clock muxes, named with ``-clk_nets`` so that it leaves the core tree alone.
* Each SRAM clock pin hangs on the branch net above its nearest leaf buffer,
  so that it is one buffer earlier than the flops round it.
* Each mux test input gets its own clkbuf_16 at the pin.

The first attempt kept the stock builder below a trunk from the pin to the
centroid (run 1 below). Its tree was balanced but nine to ten buffers deep,
and at ss each clkbuf_16 takes 0.35 to 0.5 ns. A trial of it with a
repeater halfway along the trunk shows the levels to the latest flop::

   6    0.195    0.308    0.459    0.546 ^ clock_core_root/X (sky130_fd_sc_hd__clkbuf_16)
   1    0.167    0.272    0.526    1.072 ^ clock_core_trunk/X (sky130_fd_sc_hd__clkbuf_16)
   ...
  12    0.060    0.124    0.486    4.880 ^ clkbuf_leaf_474_clock_core_centre_regs/X (sky130_fd_sc_hd__clkbuf_16)

Run 1 fed each mux test input from the core tree buffer whose arrival suited
that domain. With the faster tree every such target came out earlier than the
root buffer itself, so each test input now has its own buffer at the pin.
Repeaters every 500 um on those branches were slower than one unrepeated
wire (lane 0 at 3.23 ns against 1.37 ns).

Results
-------

.. table:: clk_core at the flops and SRAM clock pins (lane table)

   ============  ======  ============  =========  =========  =========
   run           corner  insertion     mean       skew       SRAM lead
   ============  ======  ============  =========  =========  =========
   cts_first     ss      4.57 to 6.55  n/a        1.98       late
   run 1         ss      3.04 to 4.50  4.28       1.46       -0.37
   run 1         ff      1.13 to 1.70  1.63       0.57       -0.14
   run 2         ss      2.86 to 4.09  3.40       1.23       -0.40
   run 2         ff      1.09 to 1.54  1.28       0.45       -0.14
   run 3         ss      2.66 to 4.22  3.58       1.56       -0.27
   run 3         ff      0.98 to 1.58  1.34       0.60       -0.09
   ============  ======  ============  =========  =========  =========

Run 2 is the script as it stands, and a rerun of it gave the same figures.
At ff the core tree meets both targets. At ss it misses. The latest flops
are the 334 status snapshot registers behind ``u_core_ctrl.u_snapshot_gate``
(up to 4.09 ns), and about 450 registers of the fit and the ring buffer reach
3.7 ns or more. The earliest pins are SRAM clocks (2.86 ns), which count in
the skew.

.. table:: Lane capture flops, run 2 after shift-mode hold repair

   ====  ======  ===============  =======  ===========  ==========
   lane  corner  insertion        skew     setup slack  hold slack
   ====  ======  ===============  =======  ===========  ==========
   0     ss      2.709 to 2.866   0.157    2.767        0.137
   0     ff      0.954 to 1.023   0.069    3.740        0.623
   1     ss      2.010 to 2.037   0.027    3.376        0.407
   1     ff      0.718 to 0.731   0.013    3.948        0.729
   2     ss      1.832 to 1.854   0.022    3.381        0.598
   2     ff      0.658 to 0.667   0.009    3.948        0.795
   3     ss      2.337 to 2.372   0.036    2.901        0.115
   3     ff      0.827 to 0.844   0.017    3.810        0.633
   ====  ======  ===============  =======  ===========  ==========

Every lane item is within target. In cts_first the shift-mode repair put
delay cells on the lane inputs and their functional setup slack went
negative, and here it is 2.77 ns or more after that repair.

In shift mode (scan_clk at ss) the mean arrival over every register is
3.60 ns. The lane capture flops arrive at 2.90 (lane 3), 3.03, 3.33 and
3.64 ns (lane 0), and the AHB registers at 4.67 ns. At ff the mean is 1.34 ns,
the lanes 1.07 to 1.32 ns and the AHB registers 1.68 ns. So the lanes are
within 0.7 ns of the mean, but hclk is 1.1 ns late, because its tree takes
4.1 ns below the mux. Most of the AHB slave is placed outside the east
strip, far from its mux at the east pin (place_fences_).

.. table:: Repair after the tree (run 1 against run 2)

   ==============================  ========  ========
   step                            run 1     run 2
   ==============================  ========  ========
   functional hold buffers         1,156     1,192
   shift-mode hold endpoints       349       363
   shift-mode hold buffers         683       487
   shift hold WNS before, ss       -1.490    -0.819
   ==============================  ========  ========

cts_first needed 2,643 endpoints and 5,929 buffers in shift mode.

Timing
------

.. table:: Run 2, placement parasitics

   ==================  ======  ==========  ==========  ==========
   step                corner  setup WNS   setup TNS   hold WNS
   ==================  ======  ==========  ==========  ==========
   func after tree     ss      0.055       0.000       0.115
   func after tree     ff      3.740       0.000       0.098
   shift after repair  ss      9.231       0.000       0.182
   shift after repair  ff      21.793      0.000       0.049
   func before route   ss      0.055       0.000       0.115
   func before route   ff      3.740       0.000       0.098
   ==================  ======  ==========  ==========  ==========

The functional mode is timed again at the start of flow/route.tcl, because
shift-mode hold repair cannot see functional setup. The shift-mode repair
left it unchanged.

Not done
--------

clk_core insertion (3.5 ns) and skew (0.6 ns) at ss are still missed, and
hclk is 1.1 ns late in shift mode. Run 3 hung the two clock gates on the trunk,
which loaded the root and moved the core mean from 3.40 to 3.58 ns, so it was
not kept. The next steps are to pad the early SRAM branch nets, to build the
tree bands first (so that no branch straddles an SRAM row), and to keep the
AHB slave in the east strip. None of this has been through sign-off.

.. _place_fences: place_fences.rst
