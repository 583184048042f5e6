# Detailed routing on met1 to met4
source flow/open.tcl
read_stage 6_global.odb
set clock_tree_built 1
read_constraints func
free_test_controls
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route -output_drc $build/reports/6_route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/6_antenna.rpt

estimate_parasitics -global_routing
report_corners 6_route
write_db $build/6_route.odb
