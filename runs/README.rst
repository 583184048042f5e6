Runs
====

Each row is one run of the flow on the full RTL. Slack is in ns, setup at
ss_100C_1v60 with maximum RC and hold at ff_n40C_1v95 with minimum RC, both with
5% derates and the specification's uncertainties. Before the clock tree the
clocks are ideal. Overflow is the global router's, and DRC counts the detailed
router's markers. Area is the placed standard-cell area reported by OpenROAD,
SRAMs included, and its share of the core. A record beside this file explains
each run that decided something. runs/signoff.csv holds the main figures of
the last whole sign-off run and is written by ``signoff run --record``.

.. table:: Flow runs

   ====================  ===============  =========  =========  =========  =========  ========  =======  ==============
   run                   stage reached    setup      setup      hold WNS   hold WNS   overflow  DRC      area
                                          WNS (ss)   TNS (ss)   (ss)       (ff)
   ====================  ===============  =========  =========  =========  =========  ========  =======  ==============
   place_first_          4_place (legal)  -0.674     -21.065    -0.225     -0.073     not run   not run  2.60 mm2, 52%
   cts_first_            5_cts            -0.019     -0.044     0.118      0.096      not run   not run  2.66 mm2, 53%
   route_first_          global route     not run    not run    not run    not run    19,177    not run  not measured
   place_second_         4_place (legal)  0.267      0.000      -0.199     -0.062     not run   not run  2.61 mm2, 52%
   place_fences_         global place     not run    not run    not run    not run    not run   not run  not measured
   cts_trunk_            5_hold           0.055      0.000      0.115      0.098      not run   not run  2.65 mm2, 53%
   route_second_         global route     not run    not run    not run    not run    10,107    not run  not measured
   place_third_          4_place (legal)  -1.278     -3.283     -0.220     -0.071     not run   not run  2.60 mm2, 52%
   route_third_          global route     not run    not run    not run    not run    26,556    not run  not measured
   cts_third_            5_cts            0.023      not read   0.121      0.100      not run   not run  not measured
   route_fourth_         global route     -1.207     -27.825    0.105      0.100      202       not run  2.66 mm2, 54%
   place_fifth_          5_hold           -2.086     -29.208    0.105      0.098      not run   not run  2.71 mm2, 54%
   route_fifth_          global route     -82.691    -2474.7    not run    not run    55,208    not run  not measured
   route_sixth_          GDS              -11.677    -1951.6    -2.585     -0.943     209       0        2.66 mm2, 53%
   signoff_routed_       whole sign-off   -11.327    -2505      -3.605     -1.314     209       0        2.61 mm2, 52%
   eco_timing_           ECO, routed      -13.872    -502.7     -3.536     -1.285     not run   0        not measured
   route_seventh_        global repair    -6.925     -735.2     not run    not run    209       not run  not measured
   route_eighth_         GDS              -2.766     -13.055    -0.178     -0.097     253       0        2.66 mm2, 53%
   signoff_eighth_       whole sign-off   -3.606     -12.13     -0.927     -0.418     253       0        2.66 mm2, 53%
   signoff_antenna_      whole sign-off   -0.305     -0.305     met        -0.046     253       0        2.66 mm2, 53%
   route_rebuild_        6_route          -0.433     -1.089     0.079      -0.062     253       0        not measured
   eco_stage_            ECO, global      -6.566     -344.8     0.166      -0.021     not read  not run  not measured
   route_ninth_          6_route          -2.766     -13.055    -0.178     -0.097     253       0        not measured
   cts_gaps_             6_route          -1.132     -9.249     0.238      0.052      213       0        not measured
   route_boxes_          detailed route   not run    not run    not run    not run    253       96       not measured
   eco_full_route_       ECO, global      -15.370    -654.6     0.170      -0.017     not read  2,318    not measured
   signoff_eco_          whole sign-off   -6.711     -203.5     -0.702     -0.344     253       2,134    2.63 mm2, 53%
   detour_guides_        6_route          -0.458     -4.113     0.320      0.103      253       0        not measured
   route_tenth_          GDS              -0.196     -0.296     0.151      -0.028     291       0        not measured
   signoff_tenth_        whole sign-off   0.258      0.000      -0.109     -0.078     291       0        not measured
   place_sixth_          global route     -0.632     -6.034     not read   0.042      360       not run  not measured
   cts_fourth_           global, unrep.   not read   not read   not read   not read   236       not run  not measured
   eco_incremental_      ECO, routed      0.249      0.000      not read   0.047      not read  0        not measured
   eco_incremental_3_    ECO, antennas    0.241      0.000      not read   0.047      not read  0        not measured
   route_eleventh_       global route     -0.726     -5.303     0.294      0.092      233       not run  not measured
   antenna_global_       6_route          -0.731     -5.569     0.320      0.094      233       0        not measured
   eco_incremental_5_    ECO, route       not read   not read   not read   not read   not read  2,491    not measured
   signoff_eleventh_     whole sign-off   0.272      0.000      0.288      0.085      233       0        2.65 mm2, 53%
   release_1_0_          release run      0.272      0.000      0.288      0.085      233       0        2.65 mm2, 53%
   cts_fifth_            global, unrep.   not read   not read   not read   not read   205       not run  not measured
   rebuild_twelfth_      6_route, ECO     -0.328     -1.229     0.224      0.030      233       0        not measured
   eco_incremental_6_    ECO, sign-off    0.307      0.000      0.285      0.089      not read  0        not measured
   route_thirteenth_     6_route          -0.116     -0.218     0.053      0.036      195       0        not measured
   signoff_thirteenth_   whole sign-off   0.173      0.000      0.006      0.078      195       0        2.65 mm2, 53%
   signoff_fourteenth_   whole sign-off   0.173      0.000      0.006      0.078      195       0        2.65 mm2, 53%
   route_compressed_     ECO, sign-off    0.401      0.000      not read   0.032      195       0        not measured
   signoff_fifteenth_    whole sign-off   0.218      0.000      0.032      0.079      195       0        2.66 mm2, 54%
   eco_detours_          ECO, sign-off    0.405      0.000      0.032      0.078      195       0        2.66 mm2, 54%
   route_sixteenth_      6_route, extr.   0.043      0.000      -0.053     0.085      673       0        not measured
   overflow_sixteenth_   global route     not run    not run    not run    not run    207       not run  not measured
   route_seventeenth_    global route     -1.435     -14.469    0.053      0.067      276       not run  not measured
   route_eighteenth_     6_route, extr.   -0.087     -0.210     -0.032     0.057      276       6343     not measured
   route_nineteenth_     7_final, sign.   -0.011     -0.011     not read   not read   122       0        not measured
   signoff_twentieth_    whole sign-off   -0.230     -0.445     0.158      0.049      122       0        2.69 mm2, 55%
   twenty_first_         whole sign-off   0.121      0.000      0.053      0.073      53        0        2.67 mm2, 54%
   twenty_second_        whole sign-off   0.121      0.000      0.053      0.073      53        0        2.67 mm2, 54%
   ====================  ===============  =========  =========  =========  =========  ========  =======  ==============

route_sixteenth's and route_eighteenth's slack is that of the detailed route on the parasitics that the
ECO's first pass extracted, in function mode, before the ECO's edits. twenty_first's is its recorded sign-off run (SIGNOFF PASS),
whose lane table missed the clk_core skew at ss; twenty_second is twenty_first with the closing pass run again with the
skew trim, and both its sign-off and its lane table passed. route_nineteenth's is the sign-off's
on its final database (not recorded, DRC not ended at landing); signoff_twentieth's is its recorded sign-off run; its main route left 377 markers for the ECO's
whole-block route, which was clean. route_eighteenth's main route stops
after six iterations, so its markers are those left for the ECO's route of the whole block. overflow_sixteenth's overflow is its best trial global route
(met3 reserve 0.10, SRAMs 0.2 um down) on route_sixteenth's 6_global.odb, against 747 for the same route as
built.

.. _place_first: place_first.rst
.. _cts_first: cts_first.rst
.. _route_first: route_first.rst
.. _place_second: place_second.rst
.. _place_fences: place_fences.rst
.. _cts_trunk: cts_trunk.rst
.. _route_second: route_second.rst
.. _place_third: place_third.rst
.. _route_third: route_third.rst
.. _cts_third: cts_third.rst
.. _route_fourth: route_fourth.rst
.. _place_fifth: place_fifth.rst
.. _route_fifth: route_fifth.rst
.. _route_sixth: route_sixth.rst
.. _signoff_routed: signoff_routed.rst
.. _eco_timing: eco_timing.rst
.. _route_seventh: route_seventh.rst
.. _route_eighth: route_eighth.rst
.. _signoff_eighth: signoff_eighth.rst
.. _signoff_antenna: signoff_antenna.rst
.. _route_rebuild: route_rebuild.rst
.. _eco_stage: eco_stage.rst
.. _route_ninth: route_ninth.rst
.. _eco_full_route: eco_full_route.rst
.. _cts_gaps: cts_gaps.rst
.. _route_boxes: route_boxes.rst
.. _signoff_eco: signoff_eco.rst
.. _detour_guides: detour_guides.rst
.. _route_tenth: route_tenth.rst
.. _signoff_tenth: signoff_tenth.rst
.. _place_sixth: place_sixth.rst
.. _cts_fourth: cts_fourth.rst
.. _eco_incremental: eco_incremental.rst
.. _eco_incremental_3: eco_incremental.rst
.. _route_eleventh: route_eleventh.rst
.. _antenna_global: antenna_global.rst
.. _eco_incremental_5: eco_incremental.rst
.. _signoff_eleventh: signoff_eleventh.rst
.. _release_1_0: release_1_0.rst
.. _cts_fifth: cts_fifth.rst
.. _rebuild_twelfth: rebuild_twelfth.rst
.. _eco_incremental_6: eco_incremental.rst
.. _route_thirteenth: route_thirteenth.rst
.. _signoff_thirteenth: route_thirteenth.rst
.. _signoff_fourteenth: signoff_fourteenth.rst
.. _route_compressed: route_compressed.rst
.. _signoff_fifteenth: signoff_fifteenth.rst
.. _eco_detours: eco_detours.rst
.. _route_sixteenth: route_sixteenth.rst
.. _overflow_sixteenth: overflow_sixteenth.rst
.. _route_seventeenth: route_seventeenth.rst
.. _route_eighteenth: route_eighteenth.rst
.. _route_nineteenth: route_nineteenth.rst
.. _signoff_twentieth: signoff_twentieth.rst
.. _twenty_first: twenty_first.rst
.. _twenty_second: twenty_second.rst

closing_mends.rst records probes of single stages of the flow of commits 908c56e and fb541d1 (the tap
balance, the ECO's repairs with the edited nets' wires, the global route with all met3 tracks) on the
databases of a rebuild of signoff_twentieth; they are not runs of the table.

The project's own checks on a run have records of their own:
lane_table_tenth.rst and lane_table_eleventh.rst (the lane tables of
route_tenth and route_eleventh), sustained_tenth.rst and sustained_eleventh.rst
(the sustained workload on RTL and on the routed netlist, written by ``make
sustained``), and model_compare_tenth.rst and model_compare_eleventh.rst (the
hand-off models against the block); signoff_twentieth's are
lane_table_twentieth.rst, sustained_twentieth.rst and
model_compare_twentieth.rst.
