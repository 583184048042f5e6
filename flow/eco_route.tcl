# Detailed routing after the ECO stage: the whole block on its guides, then rounds of antenna repair on the
# detailed routes. In the ECO session itself the router refused the guides of the overflowing incremental
# route (DRT-0352), so this runs in a session of its own.
source flow/open.tcl
source flow/$::env(BLOCK)/eco_setup.tcl
read_stage 6_eco.odb
set clock_tree_built 1
read_constraints func
free_test_controls
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Guides that wander. Around the SRAM read edges the routes already fill the GCells, and the incremental
# global router sent some ECO nets on detours of up to 9.7 mm for a box of 431 um, whose loads then broke
# setup by up to 20 ns. The guides of a net to be routed that are longer than three times its box plus
# 300 um give way to the box itself, grown by a GCell and on every layer from met1 to met4, so that the
# detailed router finds the way inside the box.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid_step 6900
set layers {li1 met1 met2 met3 met4}
set replaced 0
set kept_guides 0
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
    set guides [$net getGuides]
    if {[llength $guides] == 0} continue
    set length 0
    foreach guide $guides {
        set box [$guide getBox]
        set length [expr {$length + max([$box dx], [$box dy])}]
    }
    set box [$net getTermBBox]
    set span [expr {[$box dx] + [$box dy]}]
    if {$length <= 3 * $span + 300000} continue
    set x0 [expr {max(0, ([$box xMin] / $grid_step - 1) * $grid_step)}]
    set y0 [expr {max(0, ([$box yMin] / $grid_step - 1) * $grid_step)}]
    set x1 [expr {([$box xMax] / $grid_step + 2) * $grid_step}]
    set y1 [expr {([$box yMax] / $grid_step + 2) * $grid_step}]
    set die [$block getDieArea]
    set x1 [expr {min($x1, [$die xMax])}]
    set y1 [expr {min($y1, [$die yMax])}]
    # A box over an SRAM let the router lay 1,871 wires over the macro's own met1 to met4 (runs/signoff_eco.rst),
    # so such a net keeps its global router's guides.
    set over_macro 0
    foreach macro $macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        if {$x0 < $mx1 && $mx0 < $x1 && $y0 < $my1 && $my0 < $y1} { set over_macro 1; break }
    }
    if {$over_macro} {
        incr kept_guides
        continue
    }
    $net clearGuides
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    for {set index 0} {$index < [llength $layers]} {incr index} {
        set layer [$tech findLayer [lindex $layers $index]]
        if {$index > 0} { odb::dbGuide_create $net $layer $layer $rect 0 }
        if {$index + 1 < [llength $layers]} {
            odb::dbGuide_create $net $layer [$tech findLayer [lindex $layers [expr {$index + 1}]]] $rect 0
        }
    }
    incr replaced
}
puts "eco_route: guides of $replaced nets replaced by their boxes, $kept_guides kept since their box covers an SRAM"

# The whole block is routed again on its guides. With only the changed nets unrouted, the detailed router
# was still at 1,600 to 3,000 markers an iteration when the run had to stop (runs/eco_stage.rst), while
# the full route of the same guides ended without a marker in 12 iterations and 34 minutes
# (runs/route_eighth.rst). A net without guides keeps its wires, and the count is printed.
set cleared 0
set kept 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    if {[llength [$net getGuides]] == 0} {
        incr kept
        continue
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
}
puts "eco_route: wires of $cleared nets removed for routing again, $kept nets without guides keep theirs"

# Detailed routing of the whole block after the ECO stops after at most this many iterations. The main route
# ends clean in 12. After the ECO of route_ninth the markers fell from 66,983 to 2,976 in 10 iterations and
# then by about 3% an iteration, about 2 minutes each (runs/eco_full_route.rst).
set eco_route_iterations 20
# The router stops after that, and its markers stay in the report and go to the
# sign-off's routing and DRC checks as misses. Antenna rounds run only on a route without markers, since each
# routes the whole block again.
proc eco_detailed_route {} {
    global build eco_route_iterations
    detailed_route -output_drc $build/reports/6_eco_route_drc.rpt -verbose 1 -droute_end_iter $eco_route_iterations
    set count 0
    set handle [open $build/reports/6_eco_route_drc.rpt]
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $handle
    puts "eco_route: $count markers after detailed routing"
    return $count
}
set markers [eco_detailed_route]
for {set round 1} {$round <= $eco_antenna_rounds && $markers == 0} {incr round} {
    if {![repair_antennas -ratio_margin 30]} break
    set markers [eco_detailed_route]
    puts "eco_route: antenna round $round done"
}
if {$markers > 0} { puts "eco_route: antenna repair left out, since the route has $markers markers" }
check_antennas -report_file $build/reports/6_eco_antenna.rpt

estimate_parasitics -global_routing
report_corners 6_eco_route
write_db $build/6_eco_route.odb
