First whole sign-off run
========================

``signoff run signoff/maule_trg.toml -j 4`` was run once on the working tree
of commit fb7725a with the pending list of signoff/pending. No routed
database exists, so every check that reads build/maule_trg/7_final.odb or
its GDS stops on the missing file, and each of those is an open row::

   error run: files.odb: there is no file build/maule_trg/7_final.odb
   [open: no routed database (runs/route_second.rst)]
   SIGNOFF OPEN maule_trg (not signed off): 6 passed; open: gatesim, equiv, rtl, structure,
   crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
   parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals, record;
   not applicable: frozen, rebuilt, levels, faults

.. table:: Checks that ran

   ========  ======  ==========================================================
   check     result  figures
   ========  ======  ==========================================================
   lock      pass    the limits equal the locked copy
   design    pass    14 of 14 items
   bench     pass    12 runs, throughput 100%, latency 24 cycles
   coverage  pass    lines and branches above 90%
   mutants   pass    control survivor: u_lane_align.active_q never reset
   size      pass    63,682 cells in files.synth
   gatesim   open    the synthesized netlist passes all runs, the final one is missing
   goals     open    throughput and latency pass, macro_area_um2 needs the final database
   ========  ======  ==========================================================

The synthesized netlist that this run read (files.synth) was an older build
in the work tree, from before the flip-flop renaming (63,682 cells), so the
size and gatesim figures belong to that netlist. The logic checks on a
placed database are in runs/logic_checks_placed.rst. No row was written to
runs/signoff.csv, because a run with missing files records nothing worth
keeping.

The mutant in the control draw that survives (active_q of the alignment
without its reset) is taken as unobservable: while rst_n is low the
alignment is idle and the flip-flop loads 0 on the first clock edge, and the
warm-up of 64 pairs hides any single pair after it. That is an argument,
not a proof.
