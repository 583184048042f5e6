# Shared by the ECO's two route stages: flow/eco_wires.tcl routes the nets after the edits, and
# flow/eco_route.tcl runs the antenna rounds on that route. Each stage saves its own database, so that a
# build stopped in the antenna rounds starts again from the route. The route stage sets eco_route_step to
# wires and reads the ECO's edits; the antenna stage sets it to antenna and reads the route.
source flow/open.tcl
source flow/$::env(BLOCK)/eco_setup.tcl
set eco_wired 6_eco${eco_suffix}_wires.odb
read_stage [dict get [dict create wires $eco_database antenna $eco_wired] $eco_route_step]
set clock_tree_built 1
read_constraints func
free_test_controls
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each route takes the nets without wires, next to the wires that stay, and prints its markers. The router
# writes a marker report after each iteration too (6_eco_route_drc.rpt-N.rpt), which shows where the
# markers stay while a long route runs.
# The router computes pin access again in each call, and can then lose the access point at which a kept
# wire meets a pin. It stops with DRT-1231 when a search-and-repair iteration takes up such a wire
# (mismatch_mask[135] RESET_B on route_eleventh, mismatch_mask[277] RESET_B on route_nineteenth). After such
# a stop the router's later calls in the same session stall: on route_nineteenth the antenna round's route
# stood at 1,083 markers from its fifth iteration on, every iteration taking no time, and so did its retry,
# while the same round with that net's wires taken off before the call was clean after six iterations
# (runs/route_nineteenth.rst). So the net goes on the stage's access list and the stage starts again in a new
# session, which takes the wires off the listed nets before each route, up to eco_access_retries times.
set eco_stage_script [dict get [dict create wires flow/eco_wires.tcl antenna flow/eco_route.tcl] $eco_route_step]
file mkdir $eco_dir
set eco_access_list $eco_dir/${eco_route_step}_access_nets.txt
set eco_access_attempt [expr {[info exists ::env(ECO_ACCESS_ATTEMPT)] ? $::env(ECO_ACCESS_ATTEMPT) : 0}]
# A stage that make starts begins with an empty list, so its result depends on its inputs alone.
if {$eco_access_attempt == 0} { file delete $eco_access_list }

proc access_nets {} {
    global eco_access_list
    if {![file exists $eco_access_list]} { return {} }
    set handle [open $eco_access_list]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    return $names
}

proc route_round {name} {
    global build block eco_route_iterations eco_suffix eco_access_retries eco_access_list eco_access_attempt \
        eco_stage_script
    set start [clock milliseconds]
    set cleared 0
    foreach net_name [access_nets] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "eco_route: net $net_name of $eco_access_list is not in the design" }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    if {$cleared > 0} { puts "eco_route: $cleared nets of the access list lose their wires" }
    set log $build/logs/6_eco${eco_suffix}_route_call.log
    utl::teeFileBegin $log
    set failed [catch {
        detailed_route -output_drc $build/reports/6_eco${eco_suffix}_route_drc.rpt -verbose 1 \
            -droute_end_iter $eco_route_iterations -drc_report_iter_step 1
    } message]
    utl::teeFileEnd
    if {$failed} {
        set handle [open $log]
        set text [read $handle]
        close $handle
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin] || $eco_access_attempt >= $eco_access_retries} {
            error "eco_route: $name stopped: $message"
        }
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} { error "eco_route: no instance for pin $pin named by DRT-1231" }
        set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
        if {$net eq "NULL"} { error "eco_route: pin $pin named by DRT-1231 has no net" }
        set handle [open $eco_access_list a]
        puts $handle [$net getName]
        close $handle
        puts "eco_route: $name stopped at pin $pin without an access point, so [$net getName] goes on the access list and the stage starts again"
        set ::env(ECO_ACCESS_ATTEMPT) [expr {$eco_access_attempt + 1}]
        if {[catch {exec openroad -no_init -exit $eco_stage_script >@ stdout 2>@ stderr}]} { exit 1 }
        exit 0
    }
    set count 0
    set handle [open $build/reports/6_eco${eco_suffix}_route_drc.rpt]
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

# Markers that the router could not clear in its iterations: every net named in them loses its wires and
# is routed again from its guide.
proc route_clean {name} {
    global build block eco_marker_retries eco_suffix
    set markers [route_round $name]
    for {set retry 1} {$retry <= $eco_marker_retries && $markers > 0} {incr retry} {
        set names {}
        set handle [open $build/reports/6_eco${eco_suffix}_route_drc.rpt]
        while {[gets $handle line] >= 0} {
            foreach source [regexp -all -inline {net:\S+} $line] {
                dict set names [string map {\\ {}} [string range $source 4 end]] 1
            }
        }
        close $handle
        set unrouted 0
        foreach net_name [dict keys $names] {
            set net [$block findNet $net_name]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
        puts "eco_route: $unrouted nets named in the markers lose their wires"
        set markers [route_round "$name, retry $retry"]
    }
    return $markers
}

# The route's marker count goes with its database, since the antenna rounds run only on a clean route.
proc save_markers {markers} {
    set block [ord::get_db_block]
    set property [odb::dbIntProperty_find $block eco_route_markers]
    if {$property eq "NULL"} {
        odb::dbIntProperty_create $block eco_route_markers $markers
    } else {
        $property setValue $markers
    }
}

proc saved_markers {} {
    set property [odb::dbIntProperty_find [ord::get_db_block] eco_route_markers]
    if {$property eq "NULL"} { error "eco_route: the database holds no marker count of its route" }
    return [$property getValue]
}
