# clk_core arrivals by trunk tap, for finding where the tree's skew comes from (a measurement, not a check)
#
#   BLOCK=maule_trg PROBE_STAGE=6_route.odb [PROBE_SPEF=build/maule_trg/eco/slow.spef | PROBE_GLOBAL=1] \
#       openroad -no_init -exit scripts/clock_core_probe.tcl
#
# PROBE_STAGE is a database in build/BLOCK. With PROBE_SPEF, the slow corner reads those parasitics, with
# PROBE_GLOBAL the global-route estimate of a routed stage is used, and otherwise the placement estimate.
# Arrivals are late, at the slow corner, with the constraints' derates. One 'probe:' line per trunk tap
# gives its registers' arrivals, and one 'tap:' line per trunk buffer and tap, half, clock gate and scan
# spine buffer the arrival at its input and output.
source flow/open.tcl
read_stage $::env(PROBE_STAGE)
set clock_tree_built 1
read_constraints func
if {[info exists ::env(PROBE_SPEF)]} {
    read_spef -corner slow $::env(PROBE_SPEF)
} elseif {[info exists ::env(PROBE_GLOBAL)]} {
    source flow/global_route_setup.tcl
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# buffer names from a clock pin up to the port
proc path_up {iterm} {
    set names {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} break
        set inst [$driver getInst]
        lappend names [$inst getName]
        set input "NULL"
        foreach pin {A CLK A0} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $names
}

set groups {}
set pins [all_registers -clock clk_core -clock_pins -edge_triggered]
if {![llength $pins]} { error "probe: no clk_core register" }
foreach pin $pins {
    set names [path_up [sta::sta_to_db_pin $pin]]
    # grouped by the trunk tap above the pin, below the root and a trunk buffer
    set tap [lindex $names end-1]
    foreach name $names {
        if {[regexp {^clock_core_(centre|feed)\d+$} $name]} { set tap $name }
    }
    dict lappend groups "$tap depth [llength $names]" [get_property $pin arrival_max_rise]
}
foreach key [lsort [dict keys $groups]] {
    set values [dict get $groups $key]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "probe: %-32s %5d sinks  min %.3f mean %.3f max %.3f" $key [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] { $inst getName }]] {
    if {![regexp {^(clock_core_(root|trunk|centre|feed|half|gate)|scan_clock_(root|spine|delay))\d*$} $inst]} continue
    set box [[$block findInst $inst] getBBox]
    # an inverter's output is Y
    set output [expr {[[$block findInst $inst] findITerm X] eq "NULL" ? "Y" : "X"}]
    puts [format "tap: %-24s at %7.1f %7.1f  A %.3f %s %.3f" $inst [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [get_property [get_pins $inst/A] arrival_max_rise] $output \
        [get_property [get_pins $inst/$output] arrival_max_rise]]
}
