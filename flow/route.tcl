# Detailed routing on met1 to met4
source flow/open.tcl
read_stage 6_global.odb
set clock_tree_built 1
read_constraints func
free_test_controls
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# Nets that the global route sent the long way round take the guides of flow/detour_guides.tcl.
source flow/detour_guides_apply.tcl
apply_detour_guides $build/detour_guides.txt

detailed_route -output_drc $build/reports/6_route_drc.rpt -verbose 1

# Antenna repair on the detailed routes, then detailed routing again. Each round routes the whole block again
# (about 40 minutes), and two rounds left 70 nets in signoff_antenna against 1,394 without
# (runs/signoff_antenna.rst). The antennas are now repaired on the global routes (flow/global_route.tcl) and in
# the ECO's antenna rounds, so ROUTE_DRT_ANTENNA_ITERATIONS sets these rounds to 0 by default.
set antenna_rounds [expr {[info exists ::env(ROUTE_DRT_ANTENNA_ITERATIONS)] ? $::env(ROUTE_DRT_ANTENNA_ITERATIONS) : 0}]
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    if {![repair_antennas -ratio_margin 30]} break
    detailed_route -output_drc $build/reports/6_route_drc.rpt -verbose 1
    puts "route: antenna round $round done"
}
check_antennas -report_file $build/reports/6_antenna.rpt

estimate_parasitics -global_routing
report_corners 6_route
write_db $build/6_route.odb
