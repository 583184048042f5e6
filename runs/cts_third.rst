Core clock tree in bands, fed from trunk taps
=============================================

These runs took the current placed database (``build/maule_trg/4_place.odb``)
through flow/maule_trg/clock.tcl on 4 threads. Figures come from
scripts/lane_table.tcl on ``5_cts.odb`` with placement parasitics, and from
the stage's own report ``5_cts.slack``. The starting point is run 2 of
cts_trunk_, whose script had not changed since.

Cause
-----

In cts_trunk run 2 the core tree read 2.86 to 4.09 ns at ss. We rebuilt that
tree alone on this placement, without the repair steps, and traced the
latest and earliest pins::

   clock_core_centre2/X    (1501,706)  1.874
   clock_core_half5/X      (2390,456)  2.563
   clock_core_branch23/X   (2334,717)  3.253
   clock_core_leaf189/X    (2503,728)  3.881
   u_ring_buffer.g_bank[0].u_sram.write_address[7]/CLK  (2413,409)  3.896

   clock_core_branch15/X   (1170,1068) 2.856
   u_ring_buffer.g_bank[6].u_sram.u_macro/clk1          2.857

Three things set the spread. The median splits let leaves and branches reach
across an SRAM row. On the path above, leaf189 stands in the centre band but
also clocks pointer registers down in a gap of row A, and the half, branch and
leaf buffers each took 0.63 to 0.69 ns. Both clock gates hung on one quadrant
net, so their wires slowed that whole quadrant, and the stock tree below the
snapshot gate took another 1.33 ns from the gate's output. The SRAM clock pins
sat on branch nets, a full level ahead of the flops round them, and made the
minimum.

Changes
-------

* Sinks are sorted into the bands between the SRAM rows. Leaves of 26 flops,
  branches of up to eight leaves and halves of up to four branches are formed
  inside one band, so no leaf or branch net crosses a row.
* The north band holds about 200 flops along the whole core. A single branch
  there took 0.88 ns in run 1, so a branch is kept to about 600 um and a half
  to about 1,200 um.
* Every half has a buffer of its own on the trunk from the root to the sinks'
  centroid. In run 2 these buffers all stood at the centroid, and their arms
  ran from 0.2 to 1.3 mm, so the half level spread over 0.42 ns. Each tap is
  now moved east along the trunk until its arm is 700 um, which adds hardly any
  wire to the root net. Arms that are longer keep the nearest tap.
* Each clock gate on clk_core is fed from a tap of its own and drives one
  clkbuf_16 beside it, which drives the gate's leaves. The sdlclkp_2 output
  slows quickly with load (about 1.3 ns at 0.2 pF at ss), so it never drives a
  long wire. The stock builder now only builds the trees below the lane and
  hclk gates and the clock muxes.
* Each SRAM clock pin gets a clkbuf_8 beside it, on the branch net that clocks
  most of the 32 flops nearest to the pin. In run 1 it hung on the branch above
  the nearest leaf buffer instead, and the pin of bank 5 came out 0.059 ns
  after its neighbours.

Results
-------

.. table:: clk_core at the flops and SRAM clock pins (lane table)

   ================  ======  ============  =====  =====  =========
   run               corner  insertion     mean   skew   SRAM lead
   ================  ======  ============  =====  =====  =========
   cts_trunk run 2   ss      2.86 to 4.09  3.40   1.23   -0.40
   cts_trunk run 2   ff      1.09 to 1.54  1.28   0.45   -0.14
   run 1             ss      3.00 to 3.95  3.32   0.95   0.059
   run 1             ff      1.11 to 1.48  1.26   0.37   0.010
   run 2             ss      2.86 to 3.56  3.20   0.71   -0.066
   run 2             ff      1.07 to 1.35  1.22   0.27   -0.040
   run 3             ss      2.98 to 3.48  3.18   0.50   -0.057
   run 3             ff      1.12 to 1.32  1.21   0.21   -0.024
   ================  ======  ============  =====  =====  =========

Run 1 had the bands and the new gate and SRAM branches. Its latest flops were
the north band (3.95 ns) behind one branch buffer of eight leaves and five SRAM
buffers. Run 2 narrowed the branches and gave every half its own buffer. The
north band fell to 3.56 ns, but the near halves now arrived early (2.94 ns at
the flops, 2.86 ns at the SRAM pins beside them). Run 3 added the trunk taps
and is the script as it stands. Every clk_core item is within target at both
corners, with 0.021 ns to spare on insertion. The latest flops are the read
capture of bank 0 at the west end of the centre band, on the longest arm::

   clock_core_centre3/X    (1490,703)  1.882
   clock_core_half3/X      (724,937)   2.387
   clock_core_branch11/X   (602,874)   2.941
   clock_core_leaf84/X     (527,872)   3.473
   u_ring_buffer.g_bank[0].u_sram.read_data[12]/CLK  (492,760)  3.479

The snapshot registers now arrive by 3.38 ns, against 4.09 ns before, and the
registers behind the config gate at about 3.03 ns.

.. table:: Lane capture flops, run 3 (5_cts)

   ====  ======  ===============  =====  ===========  ==========
   lane  corner  insertion        skew   setup slack  hold slack
   ====  ======  ===============  =====  ===========  ==========
   0     ss      2.526 to 2.667   0.141  2.762        0.121
   0     ff      0.898 to 0.960   0.061  3.781        0.622
   1     ss      1.813 to 1.842   0.029  3.173        0.604
   1     ff      0.652 to 0.665   0.013  3.885        0.799
   2     ss      1.941 to 1.967   0.026  3.284        0.508
   2     ff      0.695 to 0.706   0.012  3.919        0.764
   3     ss      2.502 to 2.556   0.054  2.829        0.121
   3     ff      0.878 to 0.901   0.023  3.793        0.643
   ====  ======  ===============  =====  ===========  ==========

The lane trees come from the stock builder as before and read the same in all
three runs. The lane table passes all 120 items on run 3, and reads the same
again on ``5_hold.odb`` after the shift-mode hold repair.

Timing
------

.. table:: Stage report 5_cts.slack and repair counts

   ======================  ===============  =======  =======  =======
   item                    cts_trunk run 2  run 1    run 2    run 3
   ======================  ===============  =======  =======  =======
   setup WNS, ss           0.055            0.023    0.012    0.023
   hold WNS, ss            0.115            0.121    0.121    0.121
   setup WNS, ff           3.740            3.781    3.781    3.781
   hold WNS, ff            0.098            0.100    0.100    0.100
   functional hold bufs    1,192            909      1,035    953
   ======================  ===============  =======  =======  =======

The worst setup path at ss in run 3 is in the fit
(``u_moment_fit.bp_magnitude_q[1]`` to ``finalist_value_q[0][25]``).

We also ran flow/shift_hold.tcl on run 3. Before repair the shift-mode hold
WNS at ss was -1.199 ns, on rst_n and scan_en paths into registers whose clock
comes late against the tester's reference. The repair found 347 endpoints and
inserted 675 buffers (cts_trunk run 2: 363 and 487), and left hold WNS at
0.141 ns (ss) and 0.051 ns (ff).

In shift mode at ss the mean over every register is 3.44 ns. The lane capture
flops arrive at 3.09 (lane 2) to 3.47 ns (lane 0), and the AHB registers at
4.70 ns. So the lanes are within 0.35 ns of that mean and within 0.3 ns of the
core tree's functional mean (3.18 ns), but hclk is now 1.5 ns after the core
mean, against 1.3 ns before, because the core tree got 0.2 ns faster.

Not done
--------

These runs used the placement with 60 um SRAM gaps and a density of 0.60. The
placement with 110 um gaps and a density of 0.40 came later, and the tree has
not been built on it. Its logic is spread wider, so leaves and branches will
carry more wire, and run 3's margins should be checked there first.

Nothing here is from a routed database. The arms from the trunk to the south
halves, the feeds of both clock gates and the net below the config gate cross
SRAM row A, and their routes through the gaps will be longer than the
placement estimate. The 0.021 ns left on insertion may not survive that. A
wider trunk rule (create_ndr) was not tried, because the placement estimate
does not see it and the trunk's delay is mostly its load.

hclk is still late in shift mode, and more so than before. That is the AHB
slave's placement outside the east strip (place_fences_), not the core tree.

cts_trunk run 2 was not rerun in full on this placement. The tree-only rebuild
above read 2.86 to 3.90 ns before the repair steps. None of these runs has
been through sign-off.

.. _cts_trunk: cts_trunk.rst
.. _place_fences: place_fences.rst
