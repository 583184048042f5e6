# Detailed routing on met1 to met4, for the ECO's first pass to extract
source flow/open.tcl
read_stage 6_global.odb
set clock_tree_built 1
read_constraints func
free_test_controls
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# Nets that the global route sent the long way round take the guides of flow/detour_guides.tcl.
source flow/detour_guides_apply.tcl
apply_detour_guides $build/detour_guides.txt

# The ECO's first pass extracts these wires, makes its edits and then routes the whole block again from its
# guides (eco_route_all in flow/maule_trg/eco_setup.tcl), so the main route only has to give each net its
# wires' length and layers, and stops after route_iterations iterations with the markers it has left. On
# route_seventeenth the first five iterations took 46 minutes and left 9,138 markers, and the next seven took
# 94 more and left 1,037, on about one busy core; a whole route of the block did not fit in a session next to
# the ECO's own (runs/route_seventeenth.rst). The router writes a marker report after each iteration
# (6_route_drc.rpt-N.rpt), which shows where the markers stay.
set route_iterations 5
detailed_route -output_drc $build/reports/6_route_drc.rpt -verbose 1 -droute_end_iter $route_iterations \
    -drc_report_iter_step 1

estimate_parasitics -global_routing
report_corners 6_route
write_db $build/6_route.odb
