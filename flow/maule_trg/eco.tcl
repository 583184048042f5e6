# ECO round on the final database: the edits in eco/NAME.tcl, then an incremental global route
source flow/open.tcl
set eco $::env(ECO)
read_stage 7_final.odb
set clock_tree_built 1
read_constraints func
free_test_controls
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Cells as they stand, so that every net whose pins are added, removed, resized or moved is routed again
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}
proc cell_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend nets [$net getName] }
    }
    return $nets
}

remove_fillers
set before [cell_states]
set before_nets {}
foreach inst [$block getInsts] { dict set before_nets [$inst getName] [cell_nets $inst] }
# The route still overflows in a few GCells, which the incremental router would otherwise refuse.
global_route -start_incremental -allow_congestion
source eco/$eco.tcl
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

set after [cell_states]
set touched {}
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach net [cell_nets [$block findInst $name]] { dict set touched $net 1 }
}
dict for {name nets} $before_nets {
    if {[dict exists $after $name]} continue
    foreach net $nets { dict set touched $net 1 }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
puts "eco: [dict size $touched] nets touched, $rerouted wires removed for routing again"
global_route -end_incremental -allow_congestion
set antenna_iterations [expr {[info exists ::env(ROUTE_ANTENNA_ITERATIONS)] ? $::env(ROUTE_ANTENNA_ITERATIONS) : 5}]
if {$antenna_iterations > 0} {
    repair_antennas -iterations $antenna_iterations -ratio_margin 30
}
global_connect

# Detailed routing runs in a session of its own (flow/maule_trg/eco_route.tcl). In this one the router
# refused the guides of the overflowing incremental route (DRT-0352).
estimate_parasitics -global_routing
report_corners eco_${eco}_global
file mkdir $build/eco
write_db $build/eco/${eco}_global.odb
