# Antenna rounds on the ECO's detailed route
set eco_route_step antenna
source flow/eco_route_common.tcl
set markers [saved_markers]
puts "eco_route: the route of $eco_wired has $markers markers"

# Marker areas
# Markers that the route left are cleared area by area: every net whose guide comes within the reach of a
# marker loses its wires, and those nets are routed again. The route's own retry takes up only the nets
# named in the markers, and on route_eighteenth's first pass it went from 5 markers to 216 among the kept
# wires and ended at 7 after 48 minutes, all in one patch.
set eco_marker_reaches {10.0 25.0 50.0}

proc marker_areas {reach} {
    global dbu
    set margin [expr {round($reach * $dbu)}]
    set category [[ord::get_db_block] findMarkerCategory DRC]
    if {$category eq "NULL"} { error "eco_route: the database holds no markers of its route" }
    set areas {}
    foreach kind [$category getMarkerCategories] {
        foreach marker [$kind getMarkers] {
            set box [$marker getBBox]
            lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                               [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set count [llength $areas]

    # Overlapping areas merge, so that each guide is tested against a few boxes.
    set merged 1
    while {$merged} {
        set merged 0
        set result {}
        foreach area $areas {
            lassign $area x0 y0 x1 y1
            set kept {}
            foreach other $result {
                lassign $other u0 v0 u1 v1
                if {$x0 <= $u1 && $x1 >= $u0 && $y0 <= $v1 && $y1 >= $v0} {
                    set x0 [expr {min($x0, $u0)}]
                    set y0 [expr {min($y0, $v0)}]
                    set x1 [expr {max($x1, $u1)}]
                    set y1 [expr {max($y1, $v1)}]
                    set merged 1
                } else {
                    lappend kept $other
                }
            }
            set result [linsert $kept end [list $x0 $y0 $x1 $y1]]
        }
        set areas $result
    }
    return [list $count $areas]
}

proc clear_marker_areas {areas} {
    global block
    set cleared 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
        set inside 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            foreach area $areas {
                lassign $area x0 y0 x1 y1
                if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
                    set inside 1
                    break
                }
            }
            if {$inside} break
        }
        if {$inside} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    return $cleared
}

foreach reach $eco_marker_reaches {
    if {$markers == 0} break
    lassign [marker_areas $reach] count areas
    if {$count != $markers} { error "eco_route: the database holds $count markers of its route, and its report $markers" }
    set cleared [clear_marker_areas $areas]
    puts [format "eco_route: %d markers in %d areas, %d nets within %.0f um lose their wires" \
              $markers [llength $areas] $cleared $reach]
    set markers [route_round "marker areas within $reach um"]
}
# The route before each round is kept under a scratch name and takes the stage's name only at the end, so a
# stage stopped in a round leaves no database that make would take for its result.
set eco_kept [file rootname $eco_routed]_kept.odb
write_db $build/$eco_kept

# gate pins over an antenna ratio, with their nets
proc antenna_pins {report} {
    set pins {}
    set net ""
    set pin ""
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match "*(VIOLATED)*" $line]} { dict set pins $pin $net }
    }
    close $handle
    return $pins
}

# antenna rounds
# A gate pin over a ratio first gets one diode beside it, legalized with every other cell locked. The global
# route's incremental end takes the wires off each net that it routes again, so the nets with a new diode
# are routed again whole among the kept wires (on route_nineteenth 205 nets, and the route was clean after
# six iterations once DRT-1231 was out of the way). Keeping their wires instead left every diode
# unconnected, since the detailed router adds no pin to a net that has wires (runs/route_nineteenth.rst).
# repair_antennas would take the wires off every net that it repairs, and on route_tenth those long nets
# started again at 11,143 markers and did not converge. A pin that still breaks the rule with its diode hangs off several hundred microns of met3, more
# than any number of diodes can cover, so it gets a buffer beside it and the long wire then ends on the
# buffer's larger gate. A pin too close to a setup miss for the buffer gets another diode instead. Clock nets
# get no buffer, because a stage on a scan clock branch moves the lanes' shift-mode arrivals.
set diode_master [[ord::get_db] findMaster $eco_diode_cell]
set diode_pins {}
set diode_count 0
set buffer_count 0
for {set round 1} {$round <= $eco_antenna_rounds && $markers == 0} {incr round} {
    set start [clock milliseconds]
    set report $build/reports/6_eco${eco_suffix}_antenna_$round.rpt
    set violations [check_antennas -report_file $report]
    if {$violations == 0} break
    set pins [antenna_pins $report]
    if {[dict size $pins] == 0} { error "eco_route: read no pin from $report, which has $violations nets" }
    estimate_parasitics -placement

    global_route -start_incremental -allow_congestion {*}$eco_rip_up_rounds
    set placed {}
    set buffered 0
    # Each pin first gets its repair decided, then the buffers go in and then the diodes. An insert_buffer
    # after a diode made through the database in the same round stopped the session with EST-0104
    # (inconsistent parasitics state), on route_compressed and on signoff_fifteenth's first ECO pass
    # (doc/design_review.rst, D18).
    set buffer_pins {}
    set diode_list {}
    dict for {pin net_name} $pins {
        set sta_pin [get_pins [string map {\\ {}} $pin]]
        set slack [get_property $sta_pin slack_max]
        set clock [expr {[[$block findNet $net_name] getSigType] eq "CLOCK"}]
        if {[dict exists $diode_pins $pin] && $clock} {
            puts "eco_route: clock net $net_name left with its diode at $pin"
            continue
        }
        if {[dict exists $diode_pins $pin] && ($slack eq "" || $slack > $eco_antenna_buffer_slack)} {
            lappend buffer_pins $pin
        } else {
            lappend diode_list $pin $net_name
        }
    }
    foreach pin $buffer_pins {
        set gate [$block findInst [file dirname $pin]]
        set box [$gate getBBox]
        set sta_pin [get_pins [string map {\\ {}} $pin]]
        set name ${eco_prefix}_antenna_buffer$buffer_count
        insert_buffer -load_pins $sta_pin -buffer_cell $eco_antenna_buffer_cell \
            -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
            -buffer_name $name -net_name ${name}_net
        # insert_buffer may add a number to the name it is given, so the buffer is found from its load.
        set buffer [[[[sta::sta_to_db_pin $sta_pin] getNet] getFirstOutput] getInst]
        dict set placed $buffer $gate
        incr buffer_count
        incr buffered
    }
    foreach {pin net_name} $diode_list {
        set gate [$block findInst [file dirname $pin]]
        set box [$gate getBBox]
        set diode [odb::dbInst_create $block $diode_master ${eco_prefix}_antenna_diode$diode_count]
        [$diode findITerm $eco_diode_pin] connect [$block findNet $net_name]
        $diode setOrient [$gate getOrient]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        dict set placed $diode $gate
        dict set diode_pins $pin 1
        incr diode_count
    }
    if {[dict size $placed] == 0} {
        global_route -end_incremental -allow_congestion {*}$eco_rip_up_rounds
        break
    }
    global_connect

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $placed $inst]} continue
        if {[[$inst getMaster] getName] eq $tie_cell} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set_placement_padding -masters $tie_cell -left 1 -right 1
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set farthest 0
    dict for {inst gate} $placed {
        set from [$gate getBBox]
        set to [$inst getBBox]
        set distance [expr {(abs([$to xMin] - [$from xMin]) + abs([$to yMin] - [$from yMin])) / double($dbu)}]
        if {$distance > $farthest} { set farthest $distance }
    }
    global_route -end_incremental -allow_congestion {*}$eco_rip_up_rounds
    puts [format "eco_route: antenna round %d, %d nets, %d diodes and %d buffers, at most %.1f um from their gates, %.0f s" \
              $round $violations [expr {[dict size $placed] - $buffered}] $buffered $farthest \
              [expr {([clock milliseconds] - $start) / 1000.0}]]

    set markers [route_clean "antenna round $round"]
    if {$markers > 0} {
        puts "eco_route: antenna round $round left $markers markers, so $eco_routed keeps the route before it"
        break
    }
    write_db $build/$eco_kept
}
if {$markers == 0} {
    set violations [check_antennas -report_file $build/reports/6_eco${eco_suffix}_antenna.rpt]
    puts "eco_route: $violations nets over an antenna ratio, after $diode_count diodes and $buffer_count buffers"
}
file rename -force $build/$eco_kept $build/$eco_routed
