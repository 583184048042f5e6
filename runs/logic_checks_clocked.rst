Logic checks on the clocked database
====================================

The sign-off command's logic and gate-level checks were run on the database
of place_fifth after the clock tree and the shift-mode hold repair
(``5_hold.odb``), through a scratch copy of signoff/maule_trg.toml whose
``files.odb`` points at that database::

   signoff run <copy> -j 4 --only gatesim,rtl,equiv,structure,crossings,size

The first attempt, on the database of commit 60f3f93, stopped in gatesim::

   error final/build: yosys exited with 1: .../layout/final.v:248529: ERROR: Cannot add cell `\clock_core_branch0' because a signal with the same name was already created

Every buffer of the scripted clock tree and the net that it drives had one
name, which a Verilog netlist cannot hold. Commit 4088f8d gives the nets a
``_net`` suffix, and the tree was built again from the same placed database
(setup and hold figures unchanged). On that database every check passes:

.. table:: Results, commit 4088f8d

   ==========  ======  ================================================
   check       result  tool's line
   ==========  ======  ================================================
   size        pass    2 of 2 items passed (64,019 cells)
   structure   pass    7 of 7 items passed
   equiv       pass    6 of 6 items passed
   crossings   pass    10 of 10 items passed
   gatesim     pass    24 of 24 items passed
   rtl         pass    7 of 7 items passed
   ==========  ======  ================================================

This covers the RTL with the AHB read-data register (commit b8fa780) and the
slave moved into the east strip. The database is neither routed nor final,
so the same checks must run again on 7_final.odb.
