ECO stage on the rebuilt route_eighth
=====================================

``make signoff`` ran the new ECO stage on the build of runs/route_rebuild.rst
(the working tree of this commit), at 8 threads. The stage has not yet run
to its end: the detailed routing of the changed nets was still running when
the session had to land, so no figure here comes from a routed ECO database
or from the sign-off command.

Parasitics and analyses
-----------------------

flow/extract.tcl wrote a SPEF at ss, tt and ff from the detailed routes with
the kit's OpenRCX rules. On them OpenSTA gave figures close to signoff_antenna's
on the same routes (setup -0.305 ns at ss, shift hold -0.033 ns at tt and
-0.046 ns at ff)::

   eco_before slow setup_wns -0.299 setup_tns -0.299 hold_wns 0.174
   eco_analysis: shift typical hold -0.036 ns
   eco_analysis: shift fast hold -0.049 ns
   eco_analysis: 62 shift-mode endpoints under 0.05 ns of hold slack
   eco_analysis: 969 clock pins over 0.135 ns at typical, on 40 drivers

Repair (flow/maule_trg/eco.tcl)
-------------------------------

::

   eco: 475 registers on port paths
   eco: 62 shift-mode endpoints padded with sky130_fd_sc_hd__dlygate4sd1_1
   eco: 40 leaf buffers split
   eco: clk_core port register u_delay_sum.tap[597]$_DFF_P_/CLK at 4.194 ns, mean 3.471
   eco: 1 port register groups moved up their clock trees
   [INFO RSZ-0034] Found 1201 slew violations.
   [INFO RSZ-0036] Found 97 capacitance violations.
   [INFO RSZ-0037] Found 588 long wires.
   [INFO RSZ-0039] Resized 993 instances.
   [INFO RSZ-0038] Inserted 797 buffers in 989 nets.
   [INFO RSZ-0032] Inserted 13 hold buffers.
   eco: 86856 unchanged cells locked in legalisation
   eco: 4413 nets touched, 3500 wires removed for routing again
   eco slow setup_wns -6.566 setup_tns -344.782 hold_wns 0.166
   eco typical setup_wns 2.304 setup_tns 0.000 hold_wns 0.009
   eco fast setup_wns 3.003 setup_tns 0.000 hold_wns -0.021

The first run of the stage stopped at its placement check: three conb_1 tie
cells, locked in legalisation, lost their padding to new cells beside them
(DPL-0011). Tie cells are now left free; the run above is the second.
Locking the unchanged cells cut the touched nets from 7,532 in an earlier
trial of the stage (build wt15, lost with its machine) to 4,413.

The closing figures are on global-route parasitics of an incremental route
that detours round the full GCells at the SRAM read edges, and flow/eco_route.tcl
replaces the guides of such nets (371 here) by their boxes before detailed
routing; they are not a prediction of routed slack. Weaknesses seen in the
log: setup and hold repair time the new buffers' nets with wire-load models
(EST-0027), since those nets have no extracted parasitics, and hold repair
met 13 new misses at SRAM din0 pins that slew repair had caused.

Open: the detailed routing of the changed nets, its antenna rounds, and the
sign-off run on the result.
