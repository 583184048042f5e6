Trial cts_gaps: clk_core arms through the SRAM gaps (not taken)
===============================================================

A trial of the clock step, in a build of its own from route_ninth's placed
database (commit 7b448c3 with the change below in the working tree, 8
threads), through global and detailed routing. It decided that the change
is not taken, and where the clk_core detours come from.

The change
----------

route_ninth's arm from the trunk to the south half 1 was routed round SRAM
row A (runs/route_ninth.rst). In the trial, each half in the south or north
band took its trunk tap straight above or below the middle of the SRAM gap
nearest to it, so that its arm could run through that gap. The two south
and two north halves got taps at x = 1,203 and 2,383 um; the trunk, which
ended at the sinks' centroid (x = 1,663 um), then reached west to 1,203 um.

Results
-------

Global route overflowed less (213 against 253), and setup on global-route
parasitics was better::

   Total          1811818        717797           39.62%             4 /  3 / 213
   6_global slow setup_wns -1.136 setup_tns -9.213 hold_wns 0.240
   6_route slow setup_wns -1.132 setup_tns -9.249 hold_wns 0.238

Detailed routing ended without a marker. On the parasitics that
flow/extract.tcl wrote at ss, scripts/clock_core_wires.py and
scripts/clock_core_probe.tcl read::

   wire: clock_core_centre3           pins   2 hpwl   866.0 routed  2477.9 ratio 2.86
   wire: root        1 nets hpwl      2021 routed      4181
   tap: clock_core_root          at  3142.7   802.4  A 0.345 X 1.476
   probe: clock_core_centre3 depth 5         806 sinks  min 4.938 mean 5.038 max 5.138
   probe: clock_core_centre7 depth 5         780 sinks  min 3.754 mean 3.881 max 3.984

The arms through the gaps were routed straight, but the longer trunk was
routed over twice its half-perimeter, so the root buffer took 1.13 ns, and
another arm in the centre band (centre 3 to half 3) was routed round. Every
register came later: 3.57 to 5.14 ns, against 3.12 to 4.90 ns in
route_ninth. The change is not taken.

Where the detours come from
---------------------------

The guides that the global router wrote are already long; the detailed
router stays inside them (lengths in um, from the databases)::

   cts_gaps     clock_core_root        hpwl  2021.0 guide  5713.2 routed  4181.3
   cts_gaps     clock_core_centre3     hpwl   866.0 guide  3450.0 routed  2477.9
   route_ninth  clock_core_centre1     hpwl   711.2 guide  4236.6 routed  2982.4
   route_ninth  clock_core_root        hpwl  1547.6 guide  2856.6 routed  1963.0

So the global router sends the tree's long nets round the crowded GCells of
the centre band, and which nets it sends round changes with small changes
to the tree. A tree of fixed shape cannot fix that. The next step is at
global route: the long clk_core nets routed first, with capacity kept for
them on met3 and met4, or routed by the project before the signal nets,
and judged by these two scripts on the extracted detailed routes.
