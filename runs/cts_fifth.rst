Clock trees: an inverter trunk and lighter taps (clk_core insertion at ss)
==========================================================================

These trials took the placed database of the rebuild at commit b2dc983
(``4_place.odb``, from an empty build folder at 8 threads, whose stages up to
placement have the same inputs as route_eleventh's) through
flow/maule_trg/clock.tcl and flow/shift_hold.tcl at 8 threads, each with one
change to the clock script. They are cts_fifth_A (the script as committed
at b2dc983), cts_fifth_B to cts_fifth_D, and cts_fifth_G to cts_fifth_J
further down. Figures come from
scripts/lane_table.tcl and scripts/clock_core_probe.tcl on ``5_hold.odb``
with the placement estimate at ss, and from an OpenSTA session of our own in
shift mode on the same estimate (the latest clock pin of each lane's capture
flops, and the arrivals at the test inputs that flow/maule_trg/clock.tcl
prints). Trials I and M went on to a global route. No detailed route,
extraction or sign-off was run on any of them. The flow now builds trial M
(see the end).

The question
------------

On route_eleventh clk_core reached its registers at 3.115 to 3.681 ns at ss
against the 3.5 ns insertion target, through five clkbuf_16 levels (root,
trunk, tap, branch, leaf) of 0.43 to 0.80 ns each (runs/route_eleventh.rst).
At ss a clkbuf_16 costs 0.22 to 0.34 ns unloaded and about 2.3 ns per pF
(the cell's delay table in the ss_n40C_1v44 Liberty, input slews of 0.01 to
0.22 ns), while a clkinv_16 costs 0.06 to 0.19 ns unloaded and about 1.45
ns per pF. Its input is 35.6 fF against 6.9 fF, so an inverter only pays
where it has few loads.

Trials
------

.. table:: clk_core and shift-mode arrivals on the placement estimate, ss

   ===  ====================================  ===========  =====  =====  ========  ===========  ===========
   run  change                                clk_core     mean   skew   SRAM      lane 0 test  lane 0 late
                                              min to max                 lead      input        on the
                                                                                                core mean
   ===  ====================================  ===========  =====  =====  ========  ===========  ===========
   A    none                                  2.814-3.193  2.968  0.379  -0.043    1.63         1.23
   B    root and both trunk buffers           2.586-2.956  2.740  0.370  -0.042    1.92         1.75
        clkinv_16
   C    three branches a tap (19 taps)        2.711-3.176  2.929  0.465  +0.003    1.63         1.27
   D    as C, six leaves a branch (24 taps,   2.609-3.139  2.887  0.530  -0.001    1.63         1.31
        68 branches)
   ===  ====================================  ===========  =====  =====  ========  ===========  ===========

Lane 0 late on the core mean is its test input's arrival plus the 2.57 ns
that its own tree takes below the mux, less the core mean. It is the figure
behind the scan_clk port skew (1.063 ns on route_eleventh's extracted routes,
1.5 ns allowed).

**B, inverter trunk.** Every tap sees two inversions from the port, so the
clock keeps its polarity, and the clock gates, which hang on the trunk
stretches, see the clock as before. All of clk_core came 0.237 ns earlier at
ss (0.067 ns at ff), skew and SRAM lead held, and every lane table item
passed. The root's 35.6 fF on the port net, which the SDC drives from a
buf_2, made the root's input 0.18 ns later (0.341 against 0.160 ns). The
scan spine hangs on the same port net, and its root's output came 0.29 ns
later (1.088 against 0.800 ns). In shift mode the lanes' test inputs then
came 0.29 ns later while the core came 0.23 ns earlier, so lane 0's
registers stood 1.75 ns after the core mean, over the 1.5 ns that the
scan_clk port skew allows.

**C and D, lighter taps.** Smaller halves give more taps on the trunk. The
latest registers came only 0.017 and 0.054 ns earlier, and skew rose to
0.465 and 0.530 ns, because the added taps load the trunk stretches. C also
left one SRAM clock pin 0.003 ns after its flops, which the lane table
fails.

Lane trees in shift mode
------------------------

B fails only on the lanes' lateness in shift mode, which is set by the
spine and by the lanes' own trees. Lane 0's latest capture flop at ss on
cts_fifth_A's estimate is reached so (arrival at each buffer's output, ns)::

   u_rx_clock0_mux.u_cell                 mux2_2     at  367.5    5.4             0.351
   clock_drive_u_rx_clock0_mux_u_cell     clkbuf_16  at  369.8    8.2  fanout 1   0.793
   clock_feed_u_rx_clock0_mux_u_cell      clkbuf_16  at 1248.4  103.4  fanout 9   1.188
   clkbuf_regs_1_                         clkbuf_16  at 1251.2   51.7  fanout 1   1.429
   clkbuf_0_g_lane_reset[0]...clk_regs    clkbuf_16  at 1250.3   57.1  fanout 4   1.776
   clkbuf_2_0_0_g_lane_reset[0]...        clkbuf_16  at 1013.8   43.5  fanout 4   2.147
   clkbuf_4_2__f_g_lane_reset[0]...       clkbuf_16  at 1114.1   19.0  fanout 11  2.472

The tree builder's root buffer (``clkbuf_regs_*``) drives only the tree's
first buffer 6 um away and costs 0.24 ns in lane 0 (0.24 to 0.35 ns in the
other lanes). Lane 0's mux sits at its pin, 880 um west of its registers.
The capture flops hang on the gate feed so that they come near the
domain's mean, which the port budgets follow (flow/maule_trg/clock.tcl,
ungated registers below a mux). So a faster lane tree in shift mode has to
move the gated registers with the capture flops. That is the next step for
the inverter trunk, and it changes the lanes' function-mode trees too.

Lane trees: root buffers and the mux place
------------------------------------------

Four more trials from the same placed database take that step. The script
of each is flow/maule_trg/clock.tcl of this commit: the setting
``fast_trees`` (0 in the flow) switches on trial I.

.. table:: Trials G to J on the placement estimate, ss

   ===  ==========================================  ===========  =====  ===========  ============  ===========
   run  change from A                               clk_core     skew   lane 0 test  lane 0 tree   lane 0 late
                                                    min to max          input        below the     on the
                                                                                     mux           core mean
   ===  ==========================================  ===========  =====  ===========  ============  ===========
   G    B, and the root buffers of one load below   2.586-2.956  0.370  1.92         2.54          1.72
        each mux removed
   H    the root buffers removed only               2.814-3.193  0.379  1.63         2.54          1.20
   I    G, and each mux moved from its pin to its   2.586-2.956  0.370  1.69         2.16          1.11
        loads, with its pin buffer on the port
   J    H, and the muxes moved as in I              2.814-3.193  0.379  1.40         2.16          0.59
   ===  ==========================================  ===========  =====  ===========  ============  ===========

Removing the root buffer alone gains little (G, H), because the capture
flops then lead their domain's mean by more (0.53 to 0.81 ns against 0.15
to 0.62 ns) and the step that moves them on to the gate feed still does so.
Moving the mux is what counts. The buffer that drove the wire from the mux
to its loads now stands at the pin on the functional clock port, and the
mux sits among its loads, so the function path keeps two cells and the
test input on the spine reaches the mux without the buffer. Every lane
table item passed on I and J, with setup +0.225 ns at ss after the tree
(+0.224 on A). The lane clocks' function-mode insertion at ss went to
1.914 to 2.480 ns (1.985 to 2.473 on A), and the hold slack at the pins of
lane 1 fell from +0.397 to +0.100 ns at ss. The SDC found each mux as the
port net's load, which is the pin buffer in I and J, so constraints/func.sdc
now names the five muxes.

**I on the global route.** flow/global_route.tcl on trial I routed with an
overflow of 205 (233 on route_eleventh's), and then stopped in the timing
repair on the incremental router::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (309, 152) usage=65535 limit=2200

Edge (309, 152) is the vertical edge between the GCells at x = 2,132 to
2,139 um and y = 1,049 to 1,063 um, in the centre band. On the global route
without repair, below, 24 nets have guides there, none of them a net that
the trial changed; the nets that the repair had changed by then were not
read. The same stage with ``fast_trees 0`` does not stop there on the same placement. With
``fast_trees 0`` the script writes the same 5_cts.odb, byte for byte, as at b2dc983. A
second run with ``ROUTE_REPAIR=0`` gave a global route without the data
repair, on which clock nets are as the repair leaves them. On the global
route's estimate at ss, against A's global route (route_eleventh's, with
repair):

.. table:: Trial I against A on the global route, ss

   ===================================================  ===========  ===========
   figure                                               A            I
   ===================================================  ===========  ===========
   clk_core registers, min to max (ns)                  3.108-3.561  2.871-3.367
   shift mode, all clock pins, mean (ns)                3.532        3.309
   shift mode, latest capture flop of lanes 0 to 3      4.415,       3.781,
   (ns)                                                 4.112,       3.972,
                                                        3.976,       3.560,
                                                        3.079        2.846
   global-route overflow                                233          205
   ===================================================  ===========  ===========

On route_eleventh clk_core came 0.120 ns later on the extracted routes than
on the global route (3.681 against 3.561 ns), so I would land near 3.49 ns,
just inside the 3.5 ns target. In shift mode the latest lane capture flop
stands 0.66 ns after the mean of all clock pins on I, against 0.88 ns on A.
The clocks check of the sign-off was not run on I.

**M, trial I without the root-buffer bypass.** The same global-route
stage, with its repair, ended on trial M, which is trial I with the lane and
hclk root buffers left in place. So the bypass, which removes cells and
nets with odb after the tree builder, is the likely trigger of GRT-0229;
how it does so was not found. On M's global route at ss:

.. table:: Trial M against A on the global route with repair, ss

   ===================================================  ===========  ===========
   figure                                               A            M
   ===================================================  ===========  ===========
   setup WNS, TNS after repair (ns)                     -0.726,      -0.438,
                                                        -5.303       -2.102
   clk_core registers, min to max (ns)                  3.108-3.561  2.907-3.332
   shift mode, all clock pins, mean (ns)                3.532        3.338
   latest lane capture flop in shift mode (ns)          4.415        4.056
                                                        (lane 0)     (lane 1)
   global-route overflow                                233          195
   ===================================================  ===========  ===========

The flow now builds trial M (``fast_trees 1``, ``bypass_root_buffers 0``
in flow/maule_trg/clock.tcl), and the script as committed writes M's
5_cts.odb byte for byte. With the 0.120 ns that route_eleventh's
extraction added to its global route, clk_core would come to about 3.45 ns.

What is open
------------

* clk_core insertion at ss stays open until a routed and extracted run
  shows it under 3.5 ns. Trial M, which the flow now builds, reached 3.332
  ns on its global route and kept the lanes inside the scan_clk port skew
  there. It has not been detailed-routed, extracted or signed off: the
  sign-off's equivalence check (which follows each register's clock) and
  its clocks check (port registers near their domain's mean, scan_clk port
  skew) have not seen it.
* The root-buffer bypass (trial I) stops the repair after global routing on
  GRT-0229, cause unknown, and stays off.
