signoff_fourteenth: the whole flow from an empty build folder on one commit
===========================================================================

The machine had been replaced, so no stage of route_thirteenth was left. ``make signoff
SIGNOFF_FLAGS=--record`` ran at commit 1fb5a2c in the project checkout, with ``build`` linked to an empty
folder, at 8 threads and ECO=0: synthesis, floorplan, grid, placement, clock trees, shift-mode hold, global
route, detour guides, detailed route with its two antenna rounds, finish, GDS, the hand-off views, the whole
sign-off and the project's own checks, in one run that nothing interrupted. 1fb5a2c changes no input of any
stage from route_thirteenth's commits (it changes the ECO's second pass, which ECO=0 does not run). A second
build, route_compressed, shared the machine from the global route on.

The route repeats route_thirteenth
----------------------------------

route_thirteenth's global route database had come from another build (runs/route_thirteenth.rst). This
build ran that stage from its inputs, and every figure that route_thirteenth's record gives came out the same:

.. table:: signoff_fourteenth's route against route_thirteenth

   ==========================================  =======================  =======================
   figure                                      route_thirteenth         signoff_fourteenth
   ==========================================  =======================  =======================
   global-route overflow                       195                      195
   repair on the global routes                 528 slew violations,     528 slew violations,
                                               595 buffers              595 buffers
   6_global setup at ss                        -0.438 ns                -0.438 ns
   first detailed route, by iteration          59,293, 36,029, 34,207,  59,293, 36,029, 34,207,
                                               12,542 ... 6, 6, 0       12,542 ... 6, 6, 0
   antenna rounds                              2,071 then 396           2,071 then 396
                                               violations, 7,829 then   violations, 7,829 then
                                               1,841 diodes             1,841 diodes
   antenna nets after the rounds               49                       49
   ==========================================  =======================  =======================

Stage times: synthesis to 5_hold.odb 29 minutes (06:48 to 07:17), global route with its repair 36 minutes,
detour guides 2, the first detailed route 55 and the two antenna rounds 2 h (07:55 to 10:52).

Sign-off
--------

The verdict line::

   SIGNOFF OPEN maule_trg (not signed off): 27 passed; open: antenna, slack, electrical; not applicable: frozen, levels, faults, record

Every check passed but the three pending rows, among them rebuilt (the committed views equal the ones this
build wrote), DRC, LVS and equivalence. ``--record`` wrote runs/signoff.csv again, and it came out equal to
signoff_thirteenth's, so every figure of runs/route_thirteenth.rst's sign-off table stands for this build:
setup +0.173 ns at ss, function-mode hold +0.006 ns at ss, shift-mode hold -0.004 ns at ff, 49 antenna nets,
928 slew pins at ss, 18 SRAM read pins over their load at ss, clk_core 2.806 to 3.372 ns at ss. The project's
checks all passed: four-state (368 checks), scan shift (16 chains, 1,464 shift cycles), lane table (120 items,
equal to runs/lane_table_thirteenth.rst line for line), sustained workload and model comparison (28 groups
within 3.0 ps).

This is the run that the closure plan asks for in the form it allows while classes stay open: one commit, an
empty build folder, SIGNOFF OPEN with only the antenna, electrical and slack rows pending. It is not signed
off. The release run (``--release``) was not run on it.
