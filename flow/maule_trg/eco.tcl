# ECO on the routed database: repair on the parasitics extracted from the detailed routes, then an
# incremental global route of every net that the ECO changed. flow/eco_route.tcl routes them in detail.
# Inputs: build/DESIGN/6_route.odb, the SPEF of each corner (flow/extract.tcl) and the lists of
# flow/eco_analysis.tcl.
source flow/open.tcl
source flow/maule_trg/eco_setup.tcl
set corners $eco_corners
read_stage 6_route.odb
set clock_tree_built 1
# Parasitics before constraints: the port budgets follow the clock arrivals at the time the SDC is read.
dict for {corner setting} $corners {
    read_spef -corner $corner $build/eco/$corner.spef
}
read_constraints func
# Registers on port paths, found with the test controls under their case analysis as the sign-off times
# them, and without the asynchronous set and reset pins
set port_clock_pins {}
# (each search's paths are read before the next one, which frees them)
foreach {side ports} [list -to [all_outputs] -from [all_inputs]] {
    set ends {}
    foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
        lappend ends [get_property $path startpoint] [get_property $path endpoint]
    }
    foreach pin $ends {
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
        if {[get_property $pin lib_pin_name] in {RESET_B SET_B}} continue
        set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        if {$clock_pin eq ""} continue
        set clocks [get_property $clock_pin clocks]
        if {[llength $clocks] != 1} continue
        dict set port_clock_pins [get_full_name $clock_pin] [get_full_name $clocks]
    }
}
puts "eco: [dict size $port_clock_pins] registers on port paths"
free_test_controls
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source $build/eco/shift.tcl
source $build/eco/clock_slew.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_corners eco_before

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
proc db_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "eco: no pin $name" }
    return [sta::sta_to_db_pin $pin]
}
proc location_of {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [location_of [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}
# A buffer at a location in microns, its input on a net and its output on a new net of the given type
proc add_buffer {name master location input type} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign $location x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType $type
    [$inst findITerm X] connect $output
    return $output
}
proc move_pins {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

set before [cell_states]
set before_nets {}
foreach inst [$block getInsts] { dict set before_nets [$inst getName] [cell_nets $inst] }
# The route still overflows in a few GCells, which the incremental router would otherwise refuse.
global_route -start_incremental -allow_congestion

# 1. Shift-mode hold: a delay cell on the pin of each endpoint that flow/eco_analysis.tcl found
set padded 0
dict for {name slack} $eco_shift {
    # An output port's hold is left as it is and printed: the pad would stand between the port's buffer
    # and the pin, which the sign-off's electrical check wants driven by a buffer.
    if {[get_ports -quiet $name] ne ""} {
        puts [format "eco: output port %s left with %.3f ns of shift-mode hold slack" $name $slack]
        continue
    }
    set iterm [db_pin $name]
    set net [$iterm getNet]
    set output [add_buffer eco_hold_pad$padded $eco_shift_hold_cell [location_of [$iterm getInst]] $net SIGNAL]
    move_pins [list $iterm] $output
    incr padded
}
puts "eco: $padded shift-mode endpoints padded with $eco_shift_hold_cell"

# 2. Clock-pin slew at typical: each listed leaf buffer keeps the half of its sinks nearest to it, and a
# second buffer of its type, on the same input net, takes the other half at their centroid.
set split 0
dict for {name slew} $eco_clock_slew {
    set driver [db_pin $name]
    set leaf [$driver getInst]
    set input [[$leaf findITerm A] getNet]
    if {[[$leaf findITerm A] getNet] eq "NULL" || [$leaf findITerm X] eq "NULL"} {
        puts "eco: $name is not a buffer, its clock net is left as it is"
        continue
    }
    set sinks {}
    foreach iterm [[$driver getNet] getITerms] {
        if {$iterm ne $driver && [$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {[llength $sinks] < 2} continue
    # split across the longer side of the sinks' box
    set xs [lmap iterm $sinks { lindex [location_of [$iterm getInst]] 0 }]
    set ys [lmap iterm $sinks { lindex [location_of [$iterm getInst]] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -real -index 1 [lmap iterm $sinks { list $iterm [lindex [location_of [$iterm getInst]] $axis] }]]
    set half [expr {[llength $ordered] / 2}]
    set low [lmap pair [lrange $ordered 0 [expr {$half - 1}]] { lindex $pair 0 }]
    set high [lmap pair [lrange $ordered $half end] { lindex $pair 0 }]
    # the buffer stays with the half nearer to it
    set own [lindex [location_of $leaf] $axis]
    set far [expr {abs([lindex [centroid $low] $axis] - $own) > abs([lindex [centroid $high] $axis] - $own) ? $low : $high}]
    set output [add_buffer eco_clock_split$split [[$leaf getMaster] getName] [centroid $far] $input CLOCK]
    move_pins $far $output
    puts [format "eco: %s (%.3f ns at typical) split, %d of %d sinks to eco_clock_split%d" $name $slew [llength $far] [llength $sinks] $split]
    incr split
}
puts "eco: $split leaf buffers split"

# 3. Registers on port paths that are later than their clock's mean by more than the limit get a buffer of
# their own, driven from the net one level above their leaf.
set port_registers {}
dict for {name clock} $port_clock_pins {
    dict set port_registers $clock $name [get_property [sta::find_pin $name] arrival_max_rise]
}
set moved 0
dict for {clock pins} $port_registers {
    set total 0.0
    foreach arrival [dict values $pins] { set total [expr {$total + $arrival}] }
    set mean [expr {$total / [dict size $pins]}]
    set groups {}
    dict for {name arrival} $pins {
        if {$arrival - $mean <= $eco_port_skew_limit} continue
        set iterm [db_pin $name]
        set leaf [[[$iterm getNet] getFirstOutput] getInst]
        set parent [[$leaf findITerm A] getNet]
        if {$parent eq "NULL"} continue
        dict lappend groups [$parent getName] $iterm
        puts [format "eco: %s port register %s at %.3f ns, mean %.3f" $clock $name $arrival $mean]
    }
    dict for {parent iterms} $groups {
        set output [add_buffer eco_port_clock$moved sky130_fd_sc_hd__clkbuf_8 [centroid $iterms] [$block findNet $parent] CLOCK]
        move_pins $iterms $output
        incr moved
    }
}
puts "eco: $moved port register groups moved up their clock trees"

# 4. Slew, capacitance, long wires, setup and hold on the extracted parasitics
repair_design -max_wire_length $eco_max_wire_length -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
global_connect
# Only new and resized cells move in legalisation: every cell that stands as it stood is locked around it,
# so that fewer routed nets lose their wires. Tie cells stay free, since a new cell beside a locked one broke
# its padding (DPL-0011 on three conb_1 in the first run of this stage).
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ne $tie_cell} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "eco: [llength $locked] unchanged cells locked in legalisation"

# Every net on a cell that was added, removed, resized or moved loses its wires and is routed again.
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
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_corners eco
write_db $build/6_eco.odb
