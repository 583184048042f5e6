# Global routing, repair on its parasitics, and antenna repair
source flow/open.tcl
read_stage 5_hold.odb
set clock_tree_built 1
read_constraints func
free_test_controls
set_dont_use $dont_use

# Shift-mode hold repair cannot see functional setup, so the functional mode is timed here before routing.
estimate_parasitics -placement
report_corners 6_global_start

source flow/global_route_setup.tcl
# The route overflows in about 90 GCells, 40 of them at SRAM corners and read edges where a GCell has no
# free track on the layer, and the detailed router has cleared such overflow before (runs/route_sixth.rst).
# So the route goes on to detailed routing by default, and its overflow stays in the report and the run
# record as an open item. ROUTE_ALLOW_CONGESTION=0 makes any overflow stop the flow here.
set route_options {}
if {![info exists ::env(ROUTE_ALLOW_CONGESTION)] || $::env(ROUTE_ALLOW_CONGESTION)} { lappend route_options -allow_congestion }
# Ten rip-up rounds on the overflow, not fifty. With the netlist of commit 0f259bb the fifty rounds sent 3,049
# nets over twice their pins' half-perimeter (-7.7 ns at ss), the repair added 885 buffers, and the
# incremental route under repair_timing stopped with an edge usage of 65534 (GRT-0228, a count that went
# below zero). With ten rounds the route and repair ended, at 673 overflow against 276 (runs/route_sixteenth.rst).
set rip_up_rounds {-congestion_iterations 10}
global_route -congestion_report_file $build/reports/6_congestion.rpt -verbose {*}$route_options {*}$rip_up_rounds

# repair on global routes
# ROUTE_REPAIR=0 leaves it out, for a first pass to GDS whose misses are known to need a new placement.
if {![info exists ::env(ROUTE_REPAIR)] || $::env(ROUTE_REPAIR)} {
    # Slew and load first: with routed lengths a nor2_1 drove 0.38 pF to the shadow clock gate at a 10.6 ns
    # slew, and timing repair then stalled on 704 endpoints at -11.7 ns.
    # The repair runs on the routes' parasitics without the incremental global route: on the routability
    # placement the incremental route under repair_timing stopped with GRT-0229 (vertical edge usage 65,535,
    # a count that went below zero), as in D15's trial and GRT-0228 before it. The nets that the repair
    # changes get placement estimates, and the whole block is routed again afterwards, which takes about two
    # minutes (runs/route_nineteenth.rst).
    estimate_parasitics -global_routing
    # On route_ninth's extracted routes 704 pins broke the 0.75 ns slew limit at ss, 587 of them by less than
    # 0.15 ns. With -slew_margin 20 -cap_margin 10 here, repair_design had not ended after 50 minutes on the
    # clocked database of commit 99a455e, where plain repair took a few minutes (runs/detour_guides.rst).
    repair_design
    repair_timing -setup -repair_tns 100
    repair_timing -hold -hold_margin 0.05
    global_connect
    set_placement_padding -masters $tie_cell -left 1 -right 1
    detailed_placement
    global_route -congestion_report_file $build/reports/6_congestion_repaired.rpt -verbose {*}$route_options {*}$rip_up_rounds
}

# ROUTE_ANTENNA_ITERATIONS sets rounds of antenna repair on the global routes (default 5). Each round routes
# the changed nets again and, like the route above, goes on through the overflowing GCells. Five rounds put
# 11,253 diodes and left one detailed route without antenna rounds clean, 2 h sooner than two antenna rounds
# on the detailed routes (runs/route_compressed.rst). What breaks the rule after the detailed route is
# repaired in the ECO's antenna rounds (flow/eco_route.tcl), which keep every other wire.
set antenna_iterations [expr {[info exists ::env(ROUTE_ANTENNA_ITERATIONS)] ? $::env(ROUTE_ANTENNA_ITERATIONS) : 5}]
if {$antenna_iterations > 0} {
    repair_antennas -iterations $antenna_iterations -ratio_margin 30 {*}$route_options
}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_corners 6_global
write_db $build/6_global.odb
