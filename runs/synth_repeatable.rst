Repeatable synthesis
====================

Two syntheses of the same commit gave different netlists: 64,437 and 64,099
cells in one pair of runs, 63,750 and 63,823 in another, with the worst
``haddr`` path at 12.567 and 13.643 ns on the bare netlist. Dumps of the
design after each step of two runs matched up to the first ``splitnets``.
That pass numbers its new nets in the order of their memory addresses, and
``maccmap`` later orders the operands of its adder trees by that number, so
the trees and everything that ABC made of them changed from run to run. A
``sort`` alone did not help, because it leaves the numbers as they are.

Commit e53bc74 splits synthesis in two Yosys processes: the first stops after
``splitnets``, sorts the design and writes it out, and the second reads it,
so that every name is numbered from the file. Three runs in three different
folders then gave the same ``1_synth.v`` (sha256 6dcd7e48...3a46c2f62).

.. table:: Synthesis before and after (synth_area.txt)

   ==================  ==========  ===========  ================
   run                 cells       logic cells  cell area (um2)
   ==================  ==========  ===========  ================
   before, run 1       63,750      61,762       482,028.6
   before, run 2       63,823      61,866       481,335.4
   after, every run    65,462      63,449       485,841.0
   ==================  ==========  ===========  ================

The repeatable netlist has 2.6% more cells and 0.8% more area. A restarted
run without the sort landed at the same count, so the cost comes from the
order in which ABC gets the cells, not from the sort. Sorting in one process
was repeatable too, but gave 66,452 cells. Timing of the new netlist has not
been compared with the old one, and route_sixth and its sign-off used the
netlist of route_fourth (64,019 cells), which a rebuild does not give again.

At 485,841 um2 the floorplan sizes the core to 3,157.90 by 1,580.32 um
(4.990 mm2, 47.95% of it cells and SRAMs after rounding to whole rows and
sites) and the die to 3,168.94 by 1,591.20 um::

   floorplan: cells 485841 um2, SRAMs 1907125 um2, core 3157.90 x 1580.32 um (4.990 mm2), die 3168.94 x 1591.20 um

Sign-off's ``size`` and ``equiv`` checks pass on the floorplan database of the
repeatable netlist, so its registers still pair with the RTL's by name::

   PASS  equiv        6 of 6 items passed, 17 s

``structure`` was not judged there, because the scan ports are not yet
stitched at that stage, and nothing later in the flow has run on this netlist.
