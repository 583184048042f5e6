Band fences in global placement
===============================

After route_first we tried to keep every unit in its band with placement
fences. The floorplan script made four exclusive regions (south band, centre
band, north band and east strip, each clear of the SRAM halos) and filled them
by query. Flat synthesis keeps RTL names only on registers, so the registers
were matched by name (``u_lane_rx*``, ``ring_words*``, ``g_pixel*`` and the
rest of the lane side to the south, ``u_moment_fit*`` and ``u_delay_sum*`` to
the centre, ``trig_out*`` to the north, ``u_ahb_regs*`` and ``u_core_ctrl*``
to the east), and every other cell joined the band that most of its
neighbours were in. The drivers of the SRAM address and select pins were left
free so that they could sit at the gap walls. The script printed::

   band fences: centre 44623 south 19946 east 1678 north 189, 162 SRAM address drivers free, after 7 rounds

The fences held 22% (south), 26% (centre) and 5% (east) of their area in
cells, so there was room in each.

Global placement did not converge. With all four fences it stopped at once::

   [INFO GPL-0014] Region name: south.
   [INFO GPL-0015] Region area:                792156.979 um^2
   [INFO GPL-0017] Fixed instances area:       2193264.765 um^2
   [INFO GPL-0019] Utilization:                   -15.381 %
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan. Re-run with a smaller init_density_penalty value.

Every region is charged with the fixed area of the whole core (the ten SRAMs,
their halos and the taps), so the fences that hold no SRAM get a negative
free area. A smaller ``-init_density_penalty`` (1e-5) diverged the same way.
Without the small north fence the run went on, but the density overflow of
the south and centre fences stayed at 1.548 and 1.992 for 1,200 iterations
while the penalty grew to 1e12, and we stopped it. The fence code was not
kept.

We then counted how far the unfenced placement of commit 7c06b0a (with the hard SRAM
halos that place_first lacked) strays from the bands, with the same
membership:

.. table:: Cells outside their band after unfenced global placement

   ======  =======  =======
   band    cells    outside
   ======  =======  =======
   south   14,196   6
   centre  39,002   886
   north   30       17
   east    1,007    989
   ======  =======  =======

So the halos alone keep the lane side and the fit in their bands, and only
the AHB slave leaves the east strip. In an earlier placement of the same
netlist without the halos its registers sat in the south band (median y of
141 um) beside the status snapshot registers that they capture, which is
also why the hclk tree takes 4.1 ns below its mux at the east pin
(cts_trunk_).

As a test we moved the 989 stray east cells into the strip (y 640 to
1,300 um) after that global placement and ran flow/place.tcl on the result::

   max displacement          462.8 u
   4_place slow setup_wns -26.354 setup_tns -1026.323 hold_wns -0.199

The worst paths start at ``hresetn`` and end on AHB registers, through long
chains of the repair's buffers, because their other ends stayed where global
placement had put them. So the AHB slave has to be kept in the strip during
global placement, for example by fixing its registers there before it. That
has not been tried, and no tree or route was run on this test.

.. _cts_trunk: cts_trunk.rst
