Third global route: where the overflow sits
===========================================

Two global routes on netlist 8b84243 decided the floorplan change of commit
24dfc5f. Both used the layer adjustments of flow/global_route.tcl (0.45,
0.35, 0.15 and 0.15 on met1 to met4) and ``-allow_congestion`` so that they
would finish and report.

The first took the cts_trunk database (placement density 0.60) with the
router's default 50 congestion iterations. It did not converge. After 46
minutes the overflow had grown from the 10,107 of route_second's three
iterations to 26,556, because the router spread detours over the whole
middle of the die::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            488664        278346           56.96%             9 /  2 / 7270
   met2            510901        262411           51.36%             2 / 21 / 7875
   met3            485724        201372           41.46%            15 /  1 / 8302
   met4            316889         76824           24.24%             2 /  8 / 3109
   Total          1802178        818953           45.44%            28 / 32 / 26556

Its congestion report, mapped by GCell, puts 10,503 of the overflow in GCells
over SRAMs (no capacity) and 13,921 in the south band, most of it between
x = 780 and 1,900 um. The logic of the south band had gathered under S1 to
S3, and its nets to the centre band were taken straight across those SRAMs,
since the 60 um gaps beside them were full.

The second placed the same netlist again at density 0.42 and built the tree
with the same script (setup at ss +0.009 ns after the tree). With three
congestion iterations, as in route_second, the overflow fell to 7,009::

   Total          1801587        603769           33.51%            10 /  7 / 7009

.. table:: Overflow by part of the core, three congestion iterations

   =====================  ================  ===============
   part                   density 0.60      density 0.42
   =====================  ================  ===============
   south band             597               861
   row A (over SRAMs)     4,234 (3,916)     3,516 (3,333)
   centre band            3,570             1,648
   row B (over SRAMs)     1,389 (1,341)     716 (713)
   =====================  ================  ===============

The density 0.60 column is route_second's. The other comes from this run's
congestion report, whose entries add up to 6,741 of the 7,009, sorted by the
lower edge of each GCell.

What is left lies over the middle SRAMs of both rows, S2 and S7 above all,
and in the centre band above S2. Nets between the bands still gather at the
middle of the die, where the gaps are only 60 um, while the west channel was
270 um wide and far from that traffic.

Commit 24dfc5f therefore gives the gaps 110 um, taken from the west channel,
and places at density 0.40. No detailed routing was started on either
database.
