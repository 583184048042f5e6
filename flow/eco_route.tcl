# Detailed routing after the ECO, then antenna rounds
source flow/open.tcl
source flow/$::env(BLOCK)/eco_setup.tcl
read_stage 6_eco.odb
set clock_tree_built 1
read_constraints func
free_test_controls
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Each round routes only the nets without wires, next to the wires that stay, and prints its markers.
proc route_round {name} {
    global build eco_route_iterations
    set start [clock milliseconds]
    detailed_route -output_drc $build/reports/6_eco_route_drc.rpt -verbose 1 -droute_end_iter $eco_route_iterations
    set count 0
    set handle [open $build/reports/6_eco_route_drc.rpt]
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $handle
    puts [format "eco_route: %s, %d markers, %.0f s" $name $count [expr {([clock milliseconds] - $start) / 1000.0}]]
    return $count
}

proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            incr count
        }
    }
    return $count
}

puts "eco_route: [unrouted_nets] nets to route"
set markers [route_round "ECO nets"]

# Markers that the router could not clear in its iterations: every net named in them
# loses its wires and is routed again from its guide.
for {set retry 1} {$retry <= $eco_marker_retries && $markers > 0} {incr retry} {
    set names {}
    set handle [open $build/reports/6_eco_route_drc.rpt]
    while {[gets $handle line] >= 0} {
        foreach source [regexp -all -inline {net:\S+} $line] {
            dict set names [string map {\\ {}} [string range $source 4 end]] 1
        }
    }
    close $handle
    set unrouted 0
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
    puts "eco_route: $unrouted nets named in the markers lose their wires"
    set markers [route_round "retry $retry"]
}
write_db $build/6_eco_route.odb

# antenna rounds
# Every cell in place is locked while the diodes go in, so that no routed neighbour moves. A net that gets a
# diode and still has its wires loses them, and the incremental global route gives it a new guide.
set first_markers $markers
for {set round 1} {$round <= $eco_antenna_rounds && $markers == 0} {incr round} {
    set start [clock milliseconds]
    set cells {}
    foreach inst [$block getInsts] { dict set cells [$inst getName] 1 }
    global_route -start_incremental -allow_congestion
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set found [repair_antennas -ratio_margin 30]
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set diodes 0
    set unrouted 0
    foreach inst [$block getInsts] {
        if {[dict exists $cells [$inst getName]]} continue
        incr diodes
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
    global_route -end_incremental -allow_congestion
    puts [format "eco_route: antenna round %d, %d diodes, %d nets unrouted, %.0f s" $round $diodes $unrouted \
              [expr {([clock milliseconds] - $start) / 1000.0}]]
    if {!$found} break
    set markers [route_round "antenna round $round"]
    if {$markers > 0} {
        puts "eco_route: antenna round $round left $markers markers, so 6_eco_route.odb keeps the route before it"
        break
    }
    write_db $build/6_eco_route.odb
}
if {$markers == 0} {
    check_antennas -report_file $build/reports/6_eco_antenna.rpt
} elseif {$first_markers > 0} {
    puts "eco_route: antenna repair left out, since the route has $first_markers markers"
}
