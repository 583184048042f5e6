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
