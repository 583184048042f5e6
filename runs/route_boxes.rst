Trial route_boxes: clock nets routed in their pins' box (not taken)
===================================================================

A trial of the detailed routing stage, in a build of its own from
route_ninth's global route (commit 637a0c5, 8 threads), with one change in
flow/route.tcl ahead of detailed routing: every clock net whose guides were
longer than 1.5 times its pins' half-perimeter plus 100 um had its guides
replaced by its pins' box, grown by a GCell, on li1 to met4, as
flow/eco_route.tcl does for detoured ECO nets. The aim was to keep the
clk_core arms and trunk off the global router's detours (runs/cts_gaps.rst).

The test summed the guides of every layer, so it counted each wire more than
once, and it replaced the guides of 757 of the 966 clock nets, most of them
leaf nets that were not detoured::

   route: clock net clock_core_centre1_net guides 4237 um for a span of 711 um, replaced by its box
   route: guides of 757 clock nets replaced

The detailed router did not converge and then stopped::

   53396, 28250, 26609, 8423, 2398, 852, 456, 392, 338, 272, 245, 192,
   188, 185, 185, 184, 183, 275, 236, 211, 154, 144, 135, 125, 114, 258,
   155, 121, 105, 96
   /usr/include/c++/14/bits/stl_vector.h:1130: ... Assertion '__n < this->size()' failed.
   Signal 6 received

The assertion is in drt::FlexGridGraph::initEdges, in the 30th iteration.
So the boxes leave too little room to the signal nets around them, and the
trial gives no routed clock figure. It is not taken. A narrower form, with
the test on one layer's guides and only the tree's trunk and arm nets, was
not tried.
