# Incremental ECO on the routed database, with local repairs on the extracted parasitics
source flow/open.tcl
source flow/maule_trg/eco_setup.tcl
set corners $eco_corners
read_stage $eco_source
set clock_tree_built 1
# Parasitics go in before the constraints, because the port budgets follow the clock arrivals that are
# known when the SDC is read.
dict for {corner setting} $corners {
    read_spef -corner $corner $eco_dir/$corner.spef
}
read_constraints func
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source $eco_dir/shift.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# This OpenSTA gives the limit in the user's unit (ns). An earlier version of this script took it for
# seconds and converted it, so that every slew compared below the limit and each net kept the first larger
# size tried, checked or not (the ECO runs on route_tenth).
set slew_limit [sta::max_slew_check_limit]
if {!($slew_limit > 0.05 && $slew_limit < 5.0)} { error "eco: slew limit read as $slew_limit, not in ns" }
set repair_slew [expr {$slew_limit * (1.0 - $eco_slew_margin)}]
puts "eco: pass $eco_pass on $eco_source"
report_corners eco_before

proc step_done {name start} {
    puts [format "eco: %s took %.0f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc cell_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend nets [$net getName] }
    }
    return $nets
}

proc pin_location {pin} {
    global dbu
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc worst_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    return $worst
}

# Larger sizes of the same cell, smallest first, without the cells kept out of repair
proc larger_sizes {master} {
    global dont_use
    if {![regexp {^(.*_)(\d+)$} $master -> family size]} { return {} }
    set sizes {}
    foreach cell [get_lib_cells */${family}*] {
        set name [get_name $cell]
        if {![regexp "^[string map {. \\.} $family](\\d+)\$" $name -> other] || $other <= $size} continue
        set kept 1
        foreach pattern $dont_use {
            if {[string match $pattern $name]} { set kept 0 }
        }
        if {$kept} { dict set sizes $other $name }
    }
    return [lmap other [lsort -integer [dict keys $sizes]] { dict get $sizes $other }]
}

# state before the edits
set start [clock milliseconds]
set before {}
set before_nets {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
    dict set before_nets [$inst getName] [cell_nets $inst]
}
# The main route still overflows in a few GCells, which the incremental router would otherwise refuse.
global_route -start_incremental -allow_congestion {*}$eco_rip_up_rounds
step_done "incremental global route start" $start

# shift-mode hold pads
set start [clock milliseconds]
set padded 0
dict for {name slack} $eco_shift {
    if {[get_ports -quiet $name] ne ""} {
        puts [format "eco: output port %s left with %.3f ns of shift-mode hold slack" $name $slack]
        continue
    }
    set cell [expr {$slack < $eco_shift_hold_long_below ? $eco_shift_hold_long_cell : $eco_shift_hold_cell}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location [pin_location [get_pins $name]] \
        -buffer_name ${eco_prefix}_hold_pad$padded -net_name ${eco_prefix}_hold_pad${padded}_net
    incr padded
}
puts "eco: $padded shift-mode endpoints padded"
step_done "shift-mode hold pads" $start

# slew and capacitance violators
# Pins over the bound of slew or over the capacitance limit, written to REPORT, and the nets that hold them as a
# dictionary. The design's slew limit is lowered to the bound while the violators are listed, and put back after.
proc slew_violators {bound report} {
    global block slew_limit
    set_max_transition $bound [current_design]
    report_check_types -max_slew -max_capacitance -violators > $report
    set handle [open $report]
    set violators {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} { lappend violators $name }
    }
    close $handle
    set expected [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {[llength $violators] < $expected} {
        error "eco: read [llength $violators] violators from $report, the timer counts $expected"
    }
    set violating_nets {}
    foreach name $violators {
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [[sta::sta_to_db_pin $pin] getNet]
        } else {
            set net [[$block findBTerm $name] getNet]
        }
        if {$net ne "NULL"} { dict set violating_nets [$net getName] 1 }
    }
    set_max_transition $slew_limit [current_design]
    return [list $violators $violating_nets]
}

set start [clock milliseconds]
lassign [slew_violators $repair_slew $build/reports/eco${eco_suffix}_violators.rpt] violators violating_nets
puts [format "eco: %d pins over %.3f ns of slew or over the capacitance limit, on %d nets" [llength $violators] $repair_slew \
          [dict size $violating_nets]]

# SRAM read-data nets within the margin of their load limit, at any corner, are taken in too.
if {![regexp {bus\(dout1\)\{[^\}]*max_capacitance : ([0-9.eE+-]+)} [read [set handle [open $sram_lib]]] -> sram_cap_limit]} {
    error "eco: no max_capacitance for dout1 in $sram_lib"
}
close $handle
set sram_cap_repair [expr {$sram_cap_limit * 1e-12 * (1.0 - $eco_sram_cap_margin)}]
set sram_near 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram"] -filter "direction == output"] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [dict exists $violating_nets [$net getName]]} continue
    foreach corner [dict keys $corners] {
        if {[sta::Net_capacitance [get_nets [$net getName]] [sta::find_scene $corner] max] > $sram_cap_repair} {
            dict set violating_nets [$net getName] 1
            incr sram_near
            break
        }
    }
}
puts [format "eco: %d SRAM read-data nets over %.1f fF, within %.0f%% of the limit" $sram_near \
          [expr {$sram_cap_repair * 1e15}] [expr {100 * $eco_sram_cap_margin}]]

# Each net first gets a larger driver. A net driven by a port or an SRAM, and one that is still over the
# limit at the largest size tried, gets a buffer instead.
set resized 0
set buffered 0
set sram_buffered 0
set left {}
foreach name [dict keys $violating_nets] {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        set inputs [lmap bterm [[$block findNet $name] getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} continue
            set bterm
        }]
        if {[llength $inputs] != 1} {
            puts "eco: net $name has no driver, left as it is"
            continue
        }
        set bterm [lindex $inputs 0]
        set box [$bterm getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set cell [expr {[[$block findNet $name] getSigType] eq "CLOCK" ? $eco_clock_buffer_cell : $eco_buffer_cell}]
        insert_buffer -net $name -buffer_cell $cell -location $location \
            -buffer_name ${eco_prefix}_port_buffer$buffered -net_name ${eco_prefix}_port_buffer${buffered}_net
        puts "eco: port [$bterm getName] buffered with $cell"
        incr buffered
        continue
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {$master eq $sram} {
        # The read data leaves the macro on its edge: the buffer goes just outside it, level with the pin.
        set iterm [sta::sta_to_db_pin $driver]
        set macro [[$iterm getInst] getBBox]
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
        if {[$pin_box yMin] <= [$macro yMin]} {
            set y [expr {[$macro yMin] / double($dbu) - $eco_sram_buffer_offset}]
        } elseif {[$pin_box yMax] >= [$macro yMax]} {
            set y [expr {[$macro yMax] / double($dbu) + $eco_sram_buffer_offset}]
        } elseif {[$pin_box xMin] <= [$macro xMin]} {
            set x [expr {[$macro xMin] / double($dbu) - $eco_sram_buffer_offset}]
        } else {
            set x [expr {[$macro xMax] / double($dbu) + $eco_sram_buffer_offset}]
        }
        insert_buffer -net $name -buffer_cell $eco_sram_buffer_cell -location [list $x $y] \
            -buffer_name ${eco_prefix}_read_buffer$sram_buffered -net_name ${eco_prefix}_read_buffer${sram_buffered}_net
        incr sram_buffered
        continue
    }
    set fixed 0
    foreach size [lrange [larger_sizes $master] 0 [expr {$eco_resize_steps - 1}]] {
        replace_cell $inst $size
        if {[worst_slew $net] <= $repair_slew} {
            set fixed 1
            break
        }
    }
    if {$fixed} {
        incr resized
    } else {
        lappend left $name
    }
}
puts "eco: $resized drivers resized, $buffered ports and $sram_buffered SRAM read-data pins buffered"

# A net still over the limit keeps its larger driver, and the loads in the far half of its reach move to one
# buffer placed among them. A clock net is left as it is and printed. Repeaters on the two scan clock
# branches into the lane clock muxes made lane 0 and 1 later in shift mode, and shift-mode hold fell from
# -0.109 to -0.327 ns at ss (runs/eco_incremental.rst).
set far_buffered 0
foreach name $left {
    set net [get_nets $name]
    if {[[$block findNet $name] getSigType] eq "CLOCK"} {
        puts [format "eco: clock net %s left at %.3f ns" $name [worst_slew $net]]
        continue
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set slew [worst_slew $net]
    lassign [pin_location $driver] driver_x driver_y
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lassign [pin_location $pin] x y
        lappend loads [list $pin [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
    }
    set reach [tcl::mathfunc::max {*}[lmap load $loads { lindex $load 1 }]]
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        lassign $load pin distance x y
        if {$distance < $reach / 2.0} continue
        lappend far $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    # A buffer at the only far load would still leave the driver with the whole wire, so that net gets its
    # buffer beside the driver, which then drives only the buffer's input. Past the repeater spacing the
    # wire's resistance sets the slew, and a buffer beside the driver does not help: a buf_16 with one load
    # 1,350 um off got a buf_8 beside it and ended at 0.756 ns at ss (runs/eco_detours.rst). Such a net
    # takes the far buffer and its repeaters below.
    if {[llength $far] == 1 && $reach <= $eco_repeater_spacing} {
        insert_buffer -net $name -buffer_cell $eco_buffer_cell -location [list $driver_x $driver_y] \
            -buffer_name ${eco_prefix}_drive_buffer$far_buffered -net_name ${eco_prefix}_drive_buffer${far_buffered}_net
        puts [format "eco: %s (%s, %.3f ns at %.0f um) gets %s beside its driver, since its far half holds one load" \
                  $name [get_property [get_cells -of_objects $driver] ref_name] $slew $reach $eco_buffer_cell]
        incr far_buffered
        continue
    }
    set cell $eco_buffer_cell
    set far_x [expr {$sum_x / [llength $far]}]
    set far_y [expr {$sum_y / [llength $far]}]
    insert_buffer -load_pins $far -buffer_cell $cell -location [list $far_x $far_y] \
        -buffer_name ${eco_prefix}_far_buffer$far_buffered -net_name ${eco_prefix}_far_buffer${far_buffered}_net
    # A driver at its largest size tried that is not a buffer still drives the wire up to the far buffer, so
    # from eco_drive_buffer_reach on it gets a buffer beside it, which drives that wire and the near loads.
    set master [get_property [get_cells -of_objects $driver] ref_name]
    set far_reach [expr {abs($far_x - $driver_x) + abs($far_y - $driver_y)}]
    set drive_buffer [expr {$far_reach > $eco_drive_buffer_reach && ![string match *__buf_* $master] && ![string match *__clkbuf_* $master]}]
    # On a wire longer than the repeater spacing the resistance sets the slew, so more buffers go in along
    # the L from the driver to the far buffer, each ahead of the one placed before it.
    set length [expr {abs($far_x - $driver_x) + abs($far_y - $driver_y)}]
    set count [expr {int(ceil($length / $eco_repeater_spacing))}]
    set far_count [llength $far]
    for {set index [expr {$count - 1}]} {$index >= 1} {incr index -1} {
        # insert_buffer may add a number to the name it is given, so the buffer is found from its load.
        set buffer [[[[sta::sta_to_db_pin [lindex $far 0]] getNet] getFirstOutput] getInst]
        set next [get_pins [$buffer getName]/A]
        set along [expr {$length * $index / $count}]
        set run_x [expr {abs($far_x - $driver_x)}]
        if {$along <= $run_x} {
            set location [list [expr {$driver_x + ($far_x > $driver_x ? $along : -$along)}] $driver_y]
        } else {
            set rise [expr {$along - $run_x}]
            set location [list $far_x [expr {$driver_y + ($far_y > $driver_y ? $rise : -$rise)}]]
        }
        set repeater ${eco_prefix}_far_buffer${far_buffered}_repeater$index
        insert_buffer -load_pins $next -buffer_cell $cell -location $location -buffer_name $repeater \
            -net_name ${repeater}_net
        set far [list $next]
    }
    if {$drive_buffer} {
        insert_buffer -net $name -buffer_cell $eco_buffer_cell -location [list $driver_x $driver_y] \
            -buffer_name ${eco_prefix}_drive_buffer$far_buffered -net_name ${eco_prefix}_drive_buffer${far_buffered}_net
    }
    puts [format "eco: %s (%s, %.3f ns at %.0f um) gets %d of %s for %d of %d loads%s" $name $master $slew $reach $count \
              $cell $far_count [llength $loads] [expr {$drive_buffer ? ", and one beside its driver" : ""}]]
    incr far_buffered
}
puts "eco: $far_buffered nets buffered at their far loads or beside their drivers"
step_done "slew and capacitance repair" $start

# In the closing pass (flow/maule_trg/eco_close.tcl): register clock pins over the clock slew limit at tt, and
# the capture clocks of the setup endpoints under the closing bound
if {$eco_close} {
    set start [clock milliseconds]
    close_clock_pins
    step_done "clock pin slew repair" $start
    set start [clock milliseconds]
    close_capture_delay
    step_done "capture clock delay" $start
}

# legalization of new and resized cells
# Tie cells stay free, because a new cell beside a locked one broke its padding (DPL-0011).
proc legalize_edits {} {
    global block before tie_cell
    global_connect
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} continue
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getName] eq $tie_cell} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set_placement_padding -masters $tie_cell -left 1 -right 1
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    puts "eco: [llength $locked] unchanged cells locked in legalization"
}

# Nets of every cell that was added, removed, resized, moved or connected to other nets, with the counts of
# those cells. A cell that changed nets touches its old nets too, since their wires still reach its pins.
proc touched_nets {} {
    global block before before_nets
    set touched {}
    set added 0
    set changed 0
    set reconnected 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            set same_state [expr {[dict get $before $name] eq [cell_state $inst]}]
            set same_nets [expr {[dict get $before_nets $name] eq [cell_nets $inst]}]
            if {$same_state && $same_nets} continue
            if {!$same_nets} {
                foreach net [dict get $before_nets $name] { dict set touched $net 1 }
                incr reconnected
            }
            if {!$same_state} { incr changed }
        } else {
            incr added
        }
        foreach net [cell_nets $inst] { dict set touched $net 1 }
    }
    set removed 0
    dict for {name nets} $before_nets {
        if {[$block findInst $name] ne "NULL"} continue
        incr removed
        foreach net $nets { dict set touched $net 1 }
    }
    return [list [dict keys $touched] $added $changed $reconnected $removed]
}

set start [clock milliseconds]
legalize_edits
step_done "legalization" $start

# wires of the edited nets
# The edited nets have lost their extracted parasitics. The third and fourth passes of signoff_twentieth
# judged their setup repairs without those wires, at +0.020 and +0.037 ns, and the same endpoint was at
# -0.162 and -0.230 ns once routed. Each touched net now takes its placement estimate in a copy of the
# extracted parasitics, and the timing repair below estimates every net that it edits in the same way.
set start [clock milliseconds]
set handle [open $eco_dir/edited.txt w]
foreach name [lindex [touched_nets] 0] { puts $handle $name }
close $handle
estimate_parasitics -placement -spef_file $eco_dir/estimate.spef
foreach corner [dict keys $corners] {
    puts [exec python3 flow/spef_merge.py $eco_dir/$corner.spef $eco_dir/estimate_$corner.spef $eco_dir/edited.txt \
              $eco_dir/edited_$corner.spef]
    read_spef -corner $corner $eco_dir/edited_$corner.spef
}
step_done "edited nets estimated" $start

# Setup and hold after the edits, on those figures
set start [clock milliseconds]
report_corners eco_edits
set setup_miss 0
set hold_miss 0
foreach corner [dict keys $corners] {
    if {[sta::time_sta_ui [sta::worst_slack_scene $corner max]] < $eco_setup_repair_below} { set setup_miss 1 }
    if {[sta::time_sta_ui [sta::worst_slack_scene $corner min]] < $eco_hold_repair_below} { set hold_miss 1 }
}
if {$setup_miss} { repair_timing -setup -setup_margin $eco_setup_margin }
if {$hold_miss} { repair_timing -hold -hold_margin $eco_hold_margin }
puts "eco: setup repair [expr {$setup_miss ? "run" : "not needed"}], hold repair [expr {$hold_miss ? "run" : "not needed"}]"
step_done "timing check" $start

# slew after the timing repair
# In signoff_twentieth the fourth pass's timing repair made a load of a nor2_1 an a21oi_4 after the slew
# repair had run, and its two loads ended at 0.849 ns of slew at ss. After the timing repair the pins over
# the slew bound are listed again, and each net's driver takes the smallest larger size that brings the net
# under it. A net that no size brings under it is printed.
set start [clock milliseconds]
lassign [slew_violators $repair_slew $build/reports/eco${eco_suffix}_violators_after_repair.rpt] violators late_nets
puts [format "eco: after the timing repair %d pins over %.3f ns of slew or over the capacitance limit, on %d nets" \
          [llength $violators] $repair_slew [dict size $late_nets]]
set late_resized 0
foreach name [dict keys $late_nets] {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        puts [format "eco: net %s has no driving cell, left at %.3f ns" $name [worst_slew $net]]
        continue
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set fixed 0
    foreach size [larger_sizes $master] {
        replace_cell $inst $size
        if {[worst_slew $net] <= $repair_slew} {
            set fixed 1
            break
        }
    }
    if {$fixed} {
        puts [format "eco: net %s driver %s %s to %s" $name [get_full_name $inst] $master [get_property $inst ref_name]]
        incr late_resized
    } else {
        if {[get_property $inst ref_name] ne $master} { replace_cell $inst $master }
        puts [format "eco: net %s left at %.3f ns, no size of %s brings it under" $name [worst_slew $net] $master]
    }
}
puts "eco: $late_resized drivers resized after the timing repair"
if {$setup_miss || $hold_miss || $late_resized} { legalize_edits }
step_done "slew check after the timing repair" $start

# Touched nets lose their wires.
set start [clock milliseconds]
lassign [touched_nets] touched added changed reconnected removed
set unrouted 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unrouted
}
puts "eco: $added cells added, $changed resized or moved, $reconnected connected to other nets, $removed removed"
puts "eco: [llength $touched] nets touched, $unrouted of them lose their wires"
global_route -end_incremental -allow_congestion {*}$eco_rip_up_rounds
step_done "incremental global route" $start

# Guides much longer than the net's box show a detour round full GCells. The bound is the candidates' of
# flow/detour_guides.tcl, twice the box and 300 um more. At three times and 300 um, a sdfxtp_4 net with a
# guide of 1,518 um for a box of 460 um was not listed and ended at 1.11 ns of slew at ss (runs/eco_detours.rst).
set detours {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + max([$box dx], [$box dy])}]
    }
    set box [$net getTermBBox]
    set hpwl [expr {[$box dx] + [$box dy]}]
    if {$length > 2 * $hpwl && $length - $hpwl > 300 * $dbu} {
        lappend detours $name
        puts [format "eco: %s guides %.0f um for a box of %.0f um" $name [expr {$length / double($dbu)}] \
                  [expr {([$box dx] + [$box dy]) / double($dbu)}]]
    }
}
puts "eco: [llength $detours] touched nets on detours"

global_connect
check_placement -verbose
write_db $build/$eco_database

# The nets on detours are routed alone in a scratch session on the database just written
# (flow/eco_detours.tcl), and each takes the shorter guide found there.
if {[llength $detours] > 0} {
    set start [clock milliseconds]
    set handle [open $eco_dir/detours.txt w]
    foreach name $detours { puts $handle [list $name] }
    close $handle
    file delete $eco_dir/detour_guides.txt
    exec openroad -no_init -exit flow/eco_detours.tcl >& $build/logs/6_eco${eco_suffix}_detours.log
    source flow/detour_guides_apply.tcl
    apply_detour_guides $eco_dir/detour_guides.txt
    write_db $build/$eco_database
    step_done "detour guides" $start
}
