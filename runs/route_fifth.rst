Fifth global route: the slave in the east strip overflows
=========================================================

This is the global route of place_fifth (commit 60f3f93, the AHB slave held
in the east strip and 25 um keep-outs at every SRAM read edge), through
flow/global_route.tcl with the reserve of 0.45, 0.35, 0.15 and 0.15 and the
router's 50 iterations. A second copy of the run from the same placed
database, with the clock nets renamed (commit 4088f8d), followed it about
twenty minutes behind. It ended far worse than route_fourth::

   met1            491450        324819           66.09%            62 /  5 / 18529
   met2            512409        329329           64.27%             4 / 62 / 26003
   met3            487926        245171           50.25%            24 /  2 / 7251
   met4            317946         77636           24.42%             2 / 15 / 3425
   Total          1809731        976955           53.98%            92 / 84 / 55208

.. table:: Overflow by part of the core, 50 iterations (congestion report)

   ==================  ================  ================
   part                route_fourth      this run
   ==================  ================  ================
   south band          0                 3,550
   row A (over SRAMs)  15 (5)            29,864 (25,439)
   centre band         2                 21,075
   row B (over SRAMs)  0                 455 (452)
   ==================  ================  ================

The overflow gathers over S2 to S4 and in the east end of the centre band
round the slave. The slave's 334 capture registers sample the core's status
snapshot, whose registers sit in the south and centre bands, and the
configuration shadow feeds the core back. Placed in the east strip, those
nets and the 2,842 buffers that legalization's repair put on them all ran
through the east ends of row A and the centre band. The repair at global
route then read -82.691 ns on 1,535 endpoints, and both runs were stopped
before detailed routing.

Holding the slave beside its pins is therefore the wrong fix for the AHB read
path. Commit c31ac05 takes the move out of flow/maule_trg/place_setup.tcl and
keeps the read-edge keep-outs, whose effect alone has not been measured. The
read path has to become shallower in the RTL, so that the address can travel
to the slave wherever the placer puts it (route_fourth: -0.010 ns after the
tree with the slave spread, before the shift-mode hold repair).
