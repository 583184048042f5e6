# Closing pass of the ECO (ECO_PASS 4): its settings, and the repair of register clock pins over the clock
# slew limit at tt. flow/maule_trg/eco_setup.tcl sources this file last, so the settings below replace
# those of the earlier passes.

# setup
# route_nineteenth's third pass repaired setup at ss to +0.049 ns on its own figures, which leave out the
# wires of the nets it edited, and once those were routed the same endpoint ended at -0.011 ns
# (u_delay_sum.column_sum_q[190] to u_delay_sum.phase_sum_q[0][23], runs/route_nineteenth.rst). The
# closing pass therefore repairs every endpoint that is under the trigger below, up to the larger margin.
set eco_setup_margin 0.10
set eco_setup_repair_below 0.03

# slew
# The third pass's route left 17 pins up to 3 ps over the 0.75 ns limit at ss, on nets that its extraction
# had put under it, so the closing pass repairs slew to 2% under the limit.
set eco_slew_margin 0.02

# register clock pins at tt
# The specification's limit on the slew at registers' clock pins holds at the typical corner. The third
# pass left three ring buffer clock pins at 153.8 ps against 150 ps (worst ring_words0[113] CLK), on leaves
# that a clkbuf_16 drives already. A clock net with a register clock pin over the limit less the margin
# gets the next larger clock buffer as its driver; one whose driver is the largest clock buffer is split:
# a copy of the driver, fed from the same net and placed among the half of the sinks farthest from the
# driver, takes that half, so both halves keep one buffer stage. A net whose driver is no clock buffer is
# printed and left as it is. The check and the repair repeat at most eco_clock_repair_steps times.
set eco_clock_slew_limit 0.150
set eco_clock_slew_margin 0.05
set eco_clock_corner typical
set eco_clock_repair_steps 2

# The worst of a pin's rise and fall slews at the clock corner, from the timer's slew report
proc clock_corner_slew {pin} {
    global eco_clock_corner
    sta::redirect_string_begin
    report_slews -scenes $eco_clock_corner -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
        error "eco_close: no slew read for [get_full_name $pin] from: $text"
    }
    return [expr {max($rise, $fall)}]
}

# Register clock pins on the clock nets over the repair bound at the clock corner, as a dictionary of net
# names and their worst pin, and the number of register clock pins read
proc clock_pins_over {bound report} {
    global eco_clock_corner
    set nets {}
    set read 0
    set handle [open $report w]
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins -quiet [$iterm getName]]
            if {$pin eq "" || ![get_property $pin is_register_clock]} continue
            incr read
            set slew [clock_corner_slew $pin]
            if {$slew <= $bound} continue
            puts $handle [format "%s %s %.4f" [$net getName] [get_full_name $pin] $slew]
            if {![dict exists $nets [$net getName]] || $slew > [lindex [dict get $nets [$net getName]] 1]} {
                dict set nets [$net getName] [list [get_full_name $pin] $slew]
            }
        }
    }
    close $handle
    if {$read == 0} { error "eco_close: no register clock pin found on the clock nets" }
    return [list $nets $read]
}

# A copy of a clock net's driver, fed from the driver's input net, takes the half of the sinks farthest
# from the driver. It is placed at their centre and legalized with the ECO's other new cells.
proc split_clock_leaf {name} {
    global eco_prefix dbu clock_splits
    set net [$::block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    set input [[$driver findITerm A] getNet]
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $driver} continue
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend sinks [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
    }
    if {[llength $sinks] < 2} {
        puts "eco: clock net $name has [llength $sinks] sink, not split"
        return 0
    }
    set far [lrange [lsort -integer -index 1 $sinks] [expr {[llength $sinks] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach sink $far {
        incr sum_x [lindex $sink 2]
        incr sum_y [lindex $sink 3]
    }
    set index [incr clock_splits]
    set copy [odb::dbInst_create $::block [$driver getMaster] ${eco_prefix}_clock_split$index]
    set copy_net [odb::dbNet_create $::block ${eco_prefix}_clock_split${index}_net]
    $copy_net setSigType CLOCK
    set width [[$driver getMaster] getWidth]
    $copy setLocation [expr {$sum_x / [llength $far] - $width / 2}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $copy_net
    foreach sink $far {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    puts [format "eco: clock net %s split: %s takes %d of its %d sinks, at %.1f %.1f" $name [$copy getName] [llength $far] \
              [llength $sinks] [expr {$sum_x / [llength $far] / double($dbu)}] [expr {$sum_y / [llength $far] / double($dbu)}]]
    return 1
}

proc close_clock_pins {} {
    global build eco_suffix eco_clock_slew_limit eco_clock_slew_margin eco_clock_corner eco_clock_repair_steps clock_splits
    set bound [expr {$eco_clock_slew_limit * (1.0 - $eco_clock_slew_margin)}]
    set resized 0
    set clock_splits 0
    for {set step 0} {1} {incr step} {
        lassign [clock_pins_over $bound $build/reports/eco${eco_suffix}_clock_pins_$step.rpt] nets read
        puts [format "eco: %d clock nets with register clock pins over %.3f ns at %s, of %d pins read" [dict size $nets] \
                  $bound $eco_clock_corner $read]
        if {[dict size $nets] == 0 || $step == $eco_clock_repair_steps} break
        dict for {name worst} $nets {
            lassign $worst pin slew
            set driver [[[$::block findNet $name] getFirstOutput] getInst]
            set master [[$driver getMaster] getName]
            if {![string match *__clkbuf_* $master]} {
                puts [format "eco: clock net %s is driven by %s, no clock buffer, left at %.4f ns on %s" $name $master $slew $pin]
                continue
            }
            set sizes [larger_sizes $master]
            if {[llength $sizes] == 0} {
                split_clock_leaf $name
                continue
            }
            replace_cell [get_cells [$driver getName]] [lindex $sizes 0]
            puts [format "eco: clock net %s driver %s %s to %s, for %.4f ns on %s" $name [$driver getName] $master \
                      [lindex $sizes 0] $slew $pin]
            incr resized
        }
    }
    puts "eco: $resized clock buffers resized, $clock_splits clock nets split, [dict size $nets] clock nets left over the bound:\
        [dict keys $nets]"
}

# capture clock delay
# In signoff_twentieth the setup miss at ss launched on a clk_core leaf 0.75 ns later than its capture leaf
# (runs/signoff_twentieth.rst), so the closing pass first delays the capture clock of each register whose
# data pin is under the bound. One clock buffer or clock delay cell goes between the leaf and the
# register's clock pin, the smallest in the list that brings it to the target, as long as every delayed
# register keeps the setup slack below on its outputs and the hold slack below on its data pins, at every
# corner and in both modes. A delayed clock pin must also stay 0.05 ns before the latest clk_core register,
# so that the delay never widens the tree's skew, and a register among an SRAM's nearest flops only moves
# their mean later. A register that has less than that before the delay is left out, and one whose first
# cell breaks a bound gets none. The figures leave out the new nets' wires, which the margins cover.
set eco_capture_below 0.10
set eco_capture_skew_keep 0.05
set eco_capture_target 0.25
set eco_capture_setup_keep 0.25
set eco_capture_hold_keep 0.10
set eco_capture_shift_bound 0.60
set eco_capture_cells {
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}

# The worst slack on PINS, of KIND slack_max or slack_min; an unconstrained pin counts as the bound DEFAULT
proc worst_pin_slack {pins kind default} {
    set worst $default
    foreach pin $pins {
        set slack [get_property $pin $kind]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Slack figures of a register, as a dictionary: setup and worst hold on its data pins, setup on its outputs,
# and hold on its data pins at each corner, in function mode and, from the analysis session, in shift mode
proc register_slacks {name} {
    global eco_shift_near eco_corners
    set inst [get_cells $name]
    set data {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} { lappend data $pin }
    }
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set hold {}
    set shift {}
    foreach corner [dict keys $eco_corners] {
        foreach path [find_timing_paths -path_delay min -scenes $corner -to $data -group_path_count 1 -endpoint_path_count 1] {
            dict set hold $corner [get_property $path slack]
        }
        foreach pin $data {
            set pin_name [get_full_name $pin]
            if {![dict exists $eco_shift_near $pin_name $corner]} continue
            set slack [dict get $eco_shift_near $pin_name $corner]
            if {![dict exists $shift $corner] || $slack < [dict get $shift $corner]} { dict set shift $corner $slack }
        }
    }
    return [dict create data_setup [worst_pin_slack $data slack_max 1e9] output_setup [worst_pin_slack $outputs slack_max 1e9] \
                data_hold [worst_pin_slack $data slack_min 1e9] hold $hold shift $shift]
}

# The first bound that a delayed register breaks, or an empty string. The delay at each corner is what the
# register's function-mode hold lost there, or where it has no hold path, what its setup gained at ss. A data
# pin that the analysis session did not list at a corner counts at the list's bound there.
proc capture_delay_broken {name before} {
    global eco_capture_setup_keep eco_capture_hold_keep eco_clock_slew_limit eco_clock_slew_margin eco_corners \
        eco_capture_shift_bound eco_capture_skew_keep
    set old [dict get $before $name]
    set new [register_slacks $name]
    if {[dict get $new output_setup] < $eco_capture_setup_keep} {
        return [format "output setup %.3f ns" [dict get $new output_setup]]
    }
    if {[dict get $new data_hold] < $eco_capture_hold_keep} { return [format "data hold %.3f ns" [dict get $new data_hold]] }
    set setup_gain [expr {[dict get $new data_setup] - [dict get $old data_setup]}]
    foreach corner [dict keys $eco_corners] {
        set shift_hold $eco_capture_shift_bound
        if {[dict exists $old shift $corner]} { set shift_hold [dict get $old shift $corner] }
        set delay $setup_gain
        if {[dict exists $old hold $corner] && [dict exists $new hold $corner]} {
            set delay [expr {[dict get $old hold $corner] - [dict get $new hold $corner]}]
        }
        if {$shift_hold - $delay < $eco_capture_hold_keep} {
            return [format "shift-mode hold at %s %.3f ns less %.3f ns" $corner $shift_hold $delay]
        }
    }
    set clock_pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock"]
    set slew [clock_corner_slew $clock_pin]
    set clock_bound [expr {$eco_clock_slew_limit * (1.0 - $eco_clock_slew_margin)}]
    if {$slew > $clock_bound} { return [format "clock pin slew %.4f ns" $slew] }
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$arrival > $::capture_latest} {
        return [format "clock arrival %.3f ns, after the latest clk_core register less %.2f ns" $arrival $eco_capture_skew_keep]
    }
    return ""
}

# Undo a capture delay cell: its loads go back to the leaf, and the cell and its net are removed.
proc remove_capture_delay {cell_name leaf_name} {
    set cell [$::block findInst $cell_name]
    set net [[$cell findITerm X] getNet]
    set leaf [$::block findNet $leaf_name]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $cell} continue
        $iterm disconnect
        $iterm connect $leaf
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
}

proc close_capture_delay {} {
    global eco_prefix eco_capture_below eco_capture_target eco_capture_setup_keep eco_capture_hold_keep \
        eco_capture_cells eco_shift_near eco_capture_skew_keep
    if {![info exists eco_shift_near]} { error "eco_close: the analysis session gave no shift-mode hold list" }
    set arrivals [lmap pin [all_registers -clock clk_core -clock_pins -edge_triggered] { get_property $pin arrival_max_rise }]
    set ::capture_latest [expr {[tcl::mathfunc::max {*}$arrivals] - $eco_capture_skew_keep}]
    # registers with a data pin under the bound
    set candidates {}
    set before {}
    set found {}
    foreach pin [all_registers -edge_triggered -data_pins] {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack >= $eco_capture_below} continue
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        if {[dict exists $found $name]} continue
        dict set found $name 1
        set slacks [register_slacks $name]
        set shift_hold 1e9
        foreach slack [dict values [dict get $slacks shift]] { set shift_hold [expr {min($shift_hold, $slack)}] }
        if {[dict get $slacks output_setup] < $eco_capture_setup_keep + 0.05 || \
                [dict get $slacks data_hold] < $eco_capture_hold_keep + 0.05 || $shift_hold < $eco_capture_hold_keep + 0.05} {
            puts [format "eco: capture register %s left out: data setup %.3f, output setup %.3f, data hold %.3f, shift hold %.3f ns" \
                      $name [dict get $slacks data_setup] [dict get $slacks output_setup] [dict get $slacks data_hold] $shift_hold]
            continue
        }
        dict set before $name $slacks
        set clock_pin [get_pins -of_objects $inst -filter "is_register_clock"]
        lappend candidates $name [get_full_name [get_nets -of_objects $clock_pin]]
    }
    puts "eco: [dict size $found] registers with setup under $eco_capture_below ns, [dict size $before] of them may be delayed"
    set index 0
    set delayed 0
    foreach {register leaf} $candidates {
        set clock_pin [get_pins -of_objects [get_cells $register] -filter "is_register_clock"]
        # insert_buffer appends a number to the names it is given.
        set name ${eco_prefix}_capture_delay$index
        set inserted [insert_buffer -buffer_cell [lindex $eco_capture_cells 0] -load_pins $clock_pin \
                          -location [pin_location $clock_pin] -buffer_name $name -net_name ${name}_net]
        set cell_name [get_full_name $inserted]
        incr index
        [[[$::block findInst $cell_name] findITerm X] getNet] setSigType CLOCK
        set chosen ""
        foreach master $eco_capture_cells {
            if {$master ne [lindex $eco_capture_cells 0]} { replace_cell [get_cells $cell_name] $master }
            set broken [capture_delay_broken $register $before]
            if {$broken ne ""} {
                puts "eco: capture delay $cell_name as $master for $register breaks $broken"
                break
            }
            set chosen $master
            if {[dict get [register_slacks $register] data_setup] >= $eco_capture_target} break
        }
        if {$chosen eq ""} {
            remove_capture_delay $cell_name $leaf
            puts "eco: $register gets no capture delay"
            continue
        }
        if {$chosen ne $master} { replace_cell [get_cells $cell_name] $chosen }
        set new [register_slacks $register]
        puts [format "eco: capture delay %s %s on %s for %s: setup %.3f to %.3f ns, outputs %.3f, hold %.3f" $cell_name $chosen \
                  $leaf $register [dict get $before $register data_setup] [dict get $new data_setup] [dict get $new output_setup] \
                  [dict get $new data_hold]]
        incr delayed
    }
    puts "eco: $delayed registers given a capture delay"
    # The skew trim below is the last edit of the capture clocks, after the capture delays it must not undo.
    close_core_skew
}

# clk_core skew trim
# twenty_first's routed tree reached 2.802 to 3.428 ns at ss (0.626 ns of skew against the specification's
# 0.6), its early end on the two branches of one centre buffer and on two SRAM feeds (runs/twenty_first.rst),
# where the tree stage's placement estimate had read 0.439 ns. After the capture delays, the closing pass
# reads the arrival at every clk_core clock pin, flops and SRAM pins as the lane table counts them, on the
# extracted routes. Each clock net with a pin earlier than the latest less the bound is delayed until all of
# its pins reach that floor, by resizing its driver to a smaller clock buffer and the clock buffer that feeds
# that driver alone, or, if no such sizes reach the floor, by a clock buffer or delay cell after the driver as
# well; of the combinations that meet the floor and the bounds below, the one with the least delay is taken.
# Resizing keeps the extracted wires, and a cell put after a driver leaves only the short net between them
# without one. An edit is kept only if every register on the net keeps the bounds of the capture delay above
# (setup on its outputs, hold on its data pins in both modes, clock pin slew at tt, and eco_capture_skew_keep
# before the latest clk_core register), and every SRAM clock pin on it stays under the clock pin slew bound at
# tt and eco_skew_sram_keep before the mean arrival at its nearest flops, as the lane table compares them. A
# net that no edits bring to the floor within those bounds is printed and left as it is. The bound leaves
# 0.025 ns of the 0.6 for the wires of the edits and the final extraction; on twenty_first the closing pass's
# figures read 0.622 ns and the sign-off's parasitics 0.626 ns. Bank 9's clk0 was 0.186 ns before its nearest
# flops, so a clock buffer after its driver (0.2 ns or more) made it late, and resizing its driver and feed
# reached 0.053 ns.
set eco_skew_bound 0.575
set eco_skew_sram_keep 0.03
set eco_skew_sram_neighbours 32
# A resized leaf driver loads its branch less, so that the leaves beside it arrive earlier: on twenty_first
# the second round's resize left a neighbour 6 ps under the floor. The rounds go on while a net is under it.
set eco_skew_rounds 4
set eco_skew_sizes {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
set eco_skew_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_2}

# Arrivals at every clk_core clock pin, as a dictionary of pin names
proc core_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
        dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    if {[dict size $arrivals] == 0} { error "eco_close: no clk_core clock pin found" }
    return $arrivals
}

proc is_sram {inst} { return [expr {[get_property $inst ref_name] eq $::sram}] }

# The clk_core flops nearest each SRAM clock pin, as the lane table picks them
proc sram_neighbours {arrivals} {
    global eco_skew_sram_neighbours
    set flops {}
    dict for {name arrival} $arrivals {
        set pin [get_pins $name]
        if {[is_sram [get_cells -of_objects $pin]]} continue
        lassign [pin_location $pin] x y
        lappend flops [list $name $x $y]
    }
    set neighbours {}
    dict for {name arrival} $arrivals {
        set pin [get_pins $name]
        if {![is_sram [get_cells -of_objects $pin]]} continue
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
        set near [lsort -real -index 1 [lmap flop $flops { list [lindex $flop 0] \
            [expr {hypot([lindex $flop 1] - $x, [lindex $flop 2] - $y)}] }]]
        dict set neighbours $name [lmap flop [lrange $near 0 [expr {$eco_skew_sram_neighbours - 1}]] { lindex $flop 0 }]
    }
    return $neighbours
}

proc sram_lead {name neighbours} {
    set flops [dict get $neighbours $name]
    set sum 0.0
    foreach flop $flops { set sum [expr {$sum + [get_property [get_pins $flop] arrival_max_rise]}] }
    return [expr {[get_property [get_pins $name] arrival_max_rise] - $sum / [llength $flops]}]
}

# Clock pins on a net, and the registers that hold them
proc net_clock_pins {net_name} {
    set pins {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} { lappend pins [get_full_name $pin] }
    }
    return $pins
}

# The first bound that an edit of a clock net breaks, or an empty string
proc skew_edit_broken {pins floor registers before neighbours} {
    global eco_skew_sram_keep eco_clock_slew_limit eco_clock_slew_margin
    set arrivals [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
    if {[tcl::mathfunc::min {*}$arrivals] < $floor} {
        return [format "floor: earliest pin %.3f ns" [tcl::mathfunc::min {*}$arrivals]]
    }
    foreach register $registers {
        set broken [capture_delay_broken $register $before]
        if {$broken ne ""} { return "$register $broken" }
    }
    set clock_bound [expr {$eco_clock_slew_limit * (1.0 - $eco_clock_slew_margin)}]
    foreach pin $pins {
        if {![dict exists $neighbours $pin]} continue
        set lead [sram_lead $pin $neighbours]
        if {$lead > -$eco_skew_sram_keep} { return [format "SRAM lead %.3f ns at %s" $lead $pin] }
        set slew [clock_corner_slew [get_pins $pin]]
        if {$slew > $clock_bound} { return [format "clock pin slew %.4f ns at %s" $slew $pin] }
    }
    return ""
}

# Take back a cell put after a driver. insert_buffer -net leaves the loads on the named net, behind the new
# cell, and gives the driver a new net to the cell's input, so the driver goes back to the named net.
proc remove_after_driver {cell_name} {
    set cell [$::block findInst $cell_name]
    set added [[$cell findITerm A] getNet]
    set original [[$cell findITerm X] getNet]
    foreach iterm [$added getITerms] {
        if {[$iterm getInst] eq $cell} continue
        $iterm disconnect
        $iterm connect $original
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $added
}

# Smaller clock buffer sizes than MASTER, largest first, after MASTER itself
proc skew_sizes {master} {
    global eco_skew_sizes
    set sizes [list $master]
    if {![regexp {_(\d+)$} $master -> old]} { return $sizes }
    foreach size $eco_skew_sizes {
        if {[regexp {_(\d+)$} $size -> new] && $new < $old} { lappend sizes $size }
    }
    return $sizes
}

proc earliest_of {pins} {
    return [tcl::mathfunc::min {*}[lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]]
}

# A cell put after a driver by insert_buffer -net, which leaves the loads on the named net behind it
proc insert_after_driver {net_name cell driver index} {
    global eco_prefix
    set location [pin_location [get_pins -of_objects $driver -filter "direction == output"]]
    # insert_buffer appends a number to the names it is given.
    set buffer_name ${eco_prefix}_skew_delay$index
    set inserted [get_full_name [insert_buffer -buffer_cell $cell -net [get_nets $net_name] -location $location \
                                     -buffer_name $buffer_name -net_name ${buffer_name}_net]]
    [[[$::block findInst $inserted] findITerm A] getNet] setSigType CLOCK
    return $inserted
}

proc close_core_skew {} {
    global eco_skew_bound eco_skew_rounds eco_skew_cells eco_capture_skew_keep
    set arrivals [core_arrivals]
    set values [dict values $arrivals]
    set latest [tcl::mathfunc::max {*}$values]
    set floor [expr {$latest - $eco_skew_bound}]
    set ::capture_latest [expr {$latest - $eco_capture_skew_keep}]
    set neighbours [sram_neighbours $arrivals]
    puts [format "eco: clk_core at %.3f to %.3f ns at ss, floor %.3f ns" [tcl::mathfunc::min {*}$values] $latest $floor]
    set index 0
    set edited 0
    set left {}
    for {set round 0} {$round < $eco_skew_rounds} {incr round} {
        set early {}
        dict for {name arrival} [core_arrivals] {
            if {$arrival >= $floor} continue
            dict set early [get_full_name [get_nets -of_objects [get_pins $name]]] 1
        }
        if {[dict size $early] == 0} break
        foreach net_name [dict keys $early] {
            if {[dict exists $left $net_name]} continue
            set pins [net_clock_pins $net_name]
            set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]]
            set driver_name [get_full_name $driver]
            set master [get_property $driver ref_name]
            if {![string match *__clkbuf_* $master]} {
                puts "eco: clock net $net_name is driven by $master, no clock buffer, not delayed"
                dict set left $net_name 1
                continue
            }
            set registers {}
            set before {}
            foreach pin $pins {
                set inst [get_cells -of_objects [get_pins $pin]]
                if {[is_sram $inst]} continue
                lappend registers [get_full_name $inst]
                dict set before [get_full_name $inst] [register_slacks [get_full_name $inst]]
            }
            set from [earliest_of $pins]
            # The clock buffer that feeds the driver alone, if there is one
            set feed_name ""
            set feed_sizes {""}
            set feed_net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
            set feed [get_cells -quiet -of_objects [get_pins -of_objects $feed_net -filter "direction == output"]]
            if {[llength [get_pins -of_objects $feed_net]] == 2 && $feed ne "" && \
                    [string match *__clkbuf_* [get_property $feed ref_name]]} {
                set feed_name [get_full_name $feed]
                set feed_master [get_property $feed ref_name]
                set feed_sizes [skew_sizes $feed_master]
            }
            # Every size of the driver and of its feed, first without a cell after the driver and then with
            # each cell of the list while no combination has met the floor; the combination with the earliest
            # pin nearest the floor that meets every bound is taken.
            set best ""
            set closest $from
            set reason ""
            foreach cell [list "" {*}$eco_skew_cells] {
                if {$cell ne "" && $best ne ""} break
                set inserted ""
                if {$cell ne ""} { set inserted [insert_after_driver $net_name $cell $driver [incr index]] }
                foreach size [skew_sizes $master] {
                    replace_cell [get_cells $driver_name] $size
                    foreach feed_size $feed_sizes {
                        if {$feed_size ne ""} { replace_cell [get_cells $feed_name] $feed_size }
                        set earliest [earliest_of $pins]
                        if {$earliest < $floor} {
                            set closest [expr {max($closest, $earliest)}]
                            continue
                        }
                        if {$best ne "" && $earliest >= [lindex $best 0]} continue
                        set broken [skew_edit_broken $pins $floor $registers $before $neighbours]
                        if {$broken ne ""} {
                            set reason $broken
                            continue
                        }
                        set best [list $earliest $cell $size $feed_size]
                    }
                }
                replace_cell [get_cells $driver_name] $master
                if {$feed_name ne ""} { replace_cell [get_cells $feed_name] $feed_master }
                if {$inserted ne ""} { remove_after_driver $inserted }
            }
            if {$best eq ""} {
                puts [format "eco: clock net %s at %.3f ns left as it is: at most %.3f ns below the floor%s" $net_name $from \
                          $closest [expr {$reason eq "" ? "" : ", and above it $reason"}]]
                dict set left $net_name 1
                continue
            }
            lassign $best earliest cell size feed_size
            set edits {}
            if {$cell ne ""} {
                lappend edits "[insert_after_driver $net_name $cell $driver [incr index]] as $cell after $driver_name"
            }
            if {$size ne $master} {
                replace_cell [get_cells $driver_name] $size
                lappend edits "$driver_name $master to $size"
            }
            if {$feed_size ne "" && $feed_size ne $feed_master} {
                replace_cell [get_cells $feed_name] $feed_size
                lappend edits "$feed_name $feed_master to $feed_size"
            }
            puts [format "eco: clock net %s (%d pins) from %.3f to %.3f ns: %s" $net_name [llength $pins] $from \
                      [earliest_of $pins] [join $edits ", "]]
            incr edited
        }
    }
    set under 0
    dict for {name arrival} [core_arrivals] { if {$arrival < $floor} { incr under } }
    puts "eco: $under clk_core clock pins under the floor after $round rounds"
    set values [dict values [core_arrivals]]
    puts [format "eco: %d clock nets delayed, %d left; clk_core at %.3f to %.3f ns at ss, skew %.3f ns, without the new nets' wires" \
              $edited [dict size $left] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
              [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
