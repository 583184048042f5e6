# Clock trees, then timing repair against them
source flow/open.tcl
read_stage 4_place.odb
read_constraints func
free_test_controls
set_dont_use $dont_use
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc add_clock_buffer {name master location input} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign $location x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    # an inverter's output is Y
    [$inst findITerm [expr {[$inst findITerm X] eq "NULL" ? "Y" : "X"}]] connect $output
    return $output
}

proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc centre_of {object} {
    global dbu
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# clk_core sinks
# The test inputs of the clock muxes and the SRAM clock pins come off the port net before the tree is built.
# The muxes get a branch of their own after it, and the SRAMs hang on the register tree.
set clock_net [[$block findBTerm clk_core] getNet]
set test_inputs {}
set sram_clocks {}
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "A1"} {
        lappend test_inputs $iterm
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clocks $iterm
    } else {
        lappend sinks $iterm
    }
}
foreach iterm [concat $test_inputs $sram_clocks] { $iterm disconnect }
puts "clock: clk_core has [llength $sinks] sinks, [llength $test_inputs] mux test inputs and [llength $sram_clocks] SRAM clock pins"
set clock_muxes [lmap iterm $test_inputs { $iterm getInst }]

# Reset synchronizers
# Placement pulled each lane's synchronizer towards rst_n at the east pin, up to 1,100 um from the lane, and
# the stock tree below the lane's mux then reached it over a long leaf (298 ps of slew at tt on route_tenth).
# Every synchronizer on a clock mux's net now moves to the centroid of the registers whose reset pins its
# stages reach, before any tree is built.
proc released_registers {insts} {
    set found {}
    set nets [lmap inst $insts { [$inst findITerm Q] getNet }]
    set seen {}
    while {[llength $nets] && [dict size $seen] < 500} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} { lappend found $inst }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}

set mux_nets [lmap mux $clock_muxes { [$mux findITerm X] getNet }]
set synchronizers {}
foreach inst [$block getInsts] {
    if {![regexp {^(.*reset.*)\.stage_q} [$inst getName] -> prefix]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] ni $mux_nets} continue
    dict lappend synchronizers $prefix $inst
}
dict for {prefix stages} $synchronizers {
    # one that releases no register carries a level into another domain, and stays
    set released [released_registers $stages]
    if {![llength $released]} continue
    lassign [centroid [lmap inst $released { centre_of $inst }]] x y
    lassign [centre_of [lindex $stages 0]] old_x old_y
    foreach inst $stages {
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
    }
    puts [format "clock: %s moved %.0f um to %.1f %.1f, beside the %d registers it releases" \
        $prefix [expr {abs($x - $old_x) + abs($y - $old_y)}] $x $y [llength $released]]
}

# Core tree. The tree builder splits in two at every level, and at ss each clkbuf_16 costs 0.35 to 0.5 ns,
# so its tree from the east pin reached 4.5 ns. This one is five buffers deep from the pin to every register:
# a root at the pin, a trunk buffer for each stretch of the trunk that runs west from the pin, a tap buffer
# for each half, then branch and leaf buffers of 20 flops or fewer.

# Split points into count groups of nearly equal size, cutting across the longer side each time.
proc partition {points count} {
    set count [expr {min($count, [llength $points])}]
    if {$count <= 1} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $points]
    set first [expr {$count / 2}]
    set cut [expr {round(double([llength $sorted]) * $first / $count)}]
    return [concat [partition [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [partition [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc groups_of {points size} {
    return [partition $points [expr {int(ceil(double([llength $points]) / $size))}]]
}

proc extent {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halve every group whose half-perimeter is over span.
proc compact {groups span} {
    set result {}
    foreach group $groups {
        if {[llength $group] > 1 && [extent $group] > $span} {
            lappend result {*}[compact [partition $group 2] $span]
        } else {
            lappend result $group
        }
    }
    return $result
}

# Groups of places {x y index}, each with its centroid and the indices in it. With a span given, no group
# is much wider than that.
proc clusters {places size {span 0}} {
    set count [expr {int(ceil(double([llength $places]) / $size))}]
    if {$span > 0} {
        set xs [lmap place $places { lindex $place 0 }]
        set ys [lmap place $places { lindex $place 1 }]
        set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        set count [expr {max($count, int(ceil($extent / $span)))}]
    }
    return [lmap group [partition $places $count] {
        list [clear_of_macros [centroid $group]] [lmap place $group { lindex $place 2 }]
    }]
}

# SRAM rows and the bands between them
# met1 to met4 are blocked over the SRAMs, so a leaf or branch net with sinks on both sides of a row is routed
# round it. Sinks are sorted into the bands between the rows first, and a sink beside a row goes with the
# nearer band.
set margin [expr {$sram_halo + 5.0}]
set macro_boxes {}
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / $dbu - $margin}] [expr {[$box yMin] / $dbu - $margin}] \
        [expr {[$box xMax] / $dbu + $margin}] [expr {[$box yMax] / $dbu + $margin}]]
    lappend rows [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set rows [lsort -real -unique $rows]

proc band_of {y} {
    global rows
    set band 0
    foreach row $rows {
        if {$y > $row} { incr band }
    }
    return $band
}

proc by_band {points} {
    set bands {}
    foreach point $points { dict lappend bands [band_of [lindex $point 1]] $point }
    return [dict values $bands]
}

proc clear_of_macros {location} {
    global macro_boxes
    lassign $location x y
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

proc move_sinks {group net} {
    foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
    }
}

# With 26 flops a leaf, 39 leaves drove their flops' clock pins at 0.136 to 0.193 ns at tt on route_ninth's
# extracted routes (flow/eco_analysis.tcl), and the sign-off allows 0.15 ns: leaves now take 20.
set flops_per_leaf 20
# Three leaves joined flops beside SRAM row B to flops in the north band, over 551 to 1,066 um, and their
# clock pins reached 0.16 to 0.27 ns of slew at tt on route_tenth.
set leaf_span 200.0
set leaves_per_branch 8
set branches_per_half 4
set branch_span 400.0
set half_span 800.0
set arm_length 700.0

set points {}
set gate_clocks {}
foreach iterm $sinks {
    if {[regexp {__s?dlclkp_} [[[$iterm getInst] getMaster] getName]]} {
        lappend gate_clocks $iterm
    } else {
        lappend points [concat [centre_of [$iterm getInst]] [list $iterm]]
    }
}

# Groups from the bottom up, each inside one band
# The north band holds only about 200 flops along the whole core, and a single branch buffer there took
# 0.9 ns, so branches and halves are also kept narrow.
set leaves {}
set branches {}
set halves {}
foreach band [by_band $points] {
    set leaf_places {}
    foreach group [compact [groups_of $band $flops_per_leaf] $leaf_span] {
        set place [clear_of_macros [centroid $group]]
        lappend leaf_places [concat $place [llength $leaves]]
        lappend leaves [list $place $group]
    }
    set branch_places {}
    foreach branch [clusters $leaf_places $leaves_per_branch $branch_span] {
        lappend branch_places [concat [lindex $branch 0] [llength $branches]]
        lappend branches $branch
    }
    set halves [concat $halves [clusters $branch_places $branches_per_half $half_span]]
}

# Trunk taps
# The trunk runs from the pin to the west, and every half has a tap buffer of its own on it, which drives the
# arm to the half and the half's branches. Each half's tap sits where its arm is closest to 700 um without
# being shorter, a little more than the drop from the trunk to a half in the south band. A half beside the
# pin then takes a tap 700 um west of it, where it had an arm of 190 um and came 0.4 ns before the core's mean
# on route_tenth. The trunk used to end at the sinks' centroid, and the far west halves had arms of 1.2 to
# 1.5 mm and came 0.3 to 0.5 ns after the others (centre3 at 3.97 ns on route_tenth). It now reaches west
# until the farthest half's arm is 700 um. A clock gate hangs on the trunk at its nearest point, because the
# gate stands in for a tap buffer.
lassign [centre_of [lindex [[$block findBTerm clk_core] getBPins] 0]] pin_x pin_y
set trunk_east [list [expr {$pin_x - 25.0}] $pin_y]
lassign [clear_of_macros [centroid $points]] west_x west_y
foreach half $halves {
    lassign [lindex $half 0] x y
    set west_x [expr {min($west_x, $x + max(0.0, $arm_length - abs($y - $west_y)))}]
}
set trunk_west [list $west_x $west_y]

proc trunk_point {x} {
    global trunk_west trunk_east
    lassign $trunk_west west_x west_y
    lassign $trunk_east east_x east_y
    return [list $x [expr {$west_y + ($x - $west_x) * ($east_y - $west_y) / ($east_x - $west_x)}]]
}

# Trunk drivers
# One clkbuf_16 on the whole 2.4 mm trunk and its 18 taps (0.63 pF) gave 0.945 ns of slew at ss on the
# global route, over the 0.75 ns limit at every tap. The trunk is now cut in the middle. The root at the pin
# drives the wire to the cut, where one buffer drives the west stretch, and a buffer halfway along the east
# stretch drives that one, so every tap is two buffers below the port and no trunk net is longer than half
# the trunk. The extra level costs about 0.4 ns at ss, and the half buffers below the taps went to pay for
# it. A tap buffer now drives its arm and the half's branches, 0.3 to 0.4 pF.
set trunk_cut [expr {($west_x + [lindex $trunk_east 0]) / 2.0}]
# Faster trees (runs/cts_fifth.rst, trials I and M). With fast_trees 1 the root and the two trunk buffers are
# clkinv_16. A clkbuf_16 is two inverters and costs 0.22 to 0.34 ns at ss unloaded and about 2.3 ns/pF; a
# clkinv_16 costs 0.06 to 0.19 ns and about 1.45 ns/pF. Every tap then sees two inversions from the pin and
# keeps the clock's polarity. The inverter root's load on the port net makes the scan spine later, so each
# clock mux also moves from its pin to its loads behind a pin buffer. On the global route of trial M that
# brought clk_core to 3.332 ns at ss (3.561 with 0) and the latest lane capture flop in shift mode to 0.72 ns
# after the mean (0.88 with 0). Neither has been detailed-routed or signed off yet.
set fast_trees 1
# Bypassing the lane and hclk trees' root buffers of one load as well (trial I) stopped the repair after
# global routing on GRT-0229, so it stays off.
set bypass_root_buffers 0
set trunk_cell [expr {$fast_trees ? "sky130_fd_sc_hd__clkinv_16" : "sky130_fd_sc_hd__clkbuf_16"}]
set root_net [add_clock_buffer clock_core_root $trunk_cell $trunk_east $clock_net]
set west_stretch [add_clock_buffer clock_core_trunk0 $trunk_cell [trunk_point $trunk_cut] $root_net]
set east_stretch [add_clock_buffer clock_core_trunk1 $trunk_cell \
    [trunk_point [expr {($trunk_cut + [lindex $trunk_east 0]) / 2.0}]] $root_net]
puts [format "clock: trunk from %.0f to %.0f um, cut at %.0f um" [lindex $trunk_east 0] $west_x $trunk_cut]

proc trunk_net {location} {
    global trunk_cut west_stretch east_stretch
    if {[lindex $location 0] < $trunk_cut} { return $west_stretch }
    return $east_stretch
}

proc trunk_tap {target minimum} {
    global trunk_west trunk_east
    set west_x [lindex $trunk_west 0]
    set east_x [lindex $trunk_east 0]
    lassign $target target_x target_y
    set taps {}
    for {set x $west_x} {$x <= $east_x} {set x [expr {$x + 10.0}]} {
        lassign [trunk_point $x] x y
        lappend taps [list [expr {abs($x - $target_x) + abs($y - $target_y)}] $x $y]
    }
    set taps [lsort -real -index 0 $taps]
    foreach tap $taps {
        if {[lindex $tap 0] >= $minimum} { return [lrange $tap 1 2] }
    }
    return [lrange [lindex $taps end] 1 2]
}

# Halves beyond the east column
# The gap west of SRAM 4 also carries half 2's arm, and on the global route half 3's arm went round the east
# end of the row instead, out to x = 3,112 um, both from a tap at 2,528 um and from one above the gap. Its
# tap buffer took 1.04 ns and half 3 came 0.25 ns after the other south halves. A half on the far side
# of a row's last SRAM now takes its tap at the east end of that row, so that its arm runs down the strip.
proc column_tap {place} {
    global macro_boxes trunk_east
    lassign $place x y
    set trunk_y [lindex [trunk_point $x] 1]
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || max($y0, $y1) < min($y, $trunk_y) || min($y0, $y1) > max($y, $trunk_y)} continue
        set last 1
        foreach other $macro_boxes {
            if {[lindex $other 1] == $y0 && [lindex $other 2] > $x1} { set last 0 }
        }
        if {$last} { return [trunk_point [expr {min($x1 + 10.0, [lindex $trunk_east 0])}]] }
    }
    return {}
}

# Buffers from the top down
set registers {}
set half_index 0
foreach half $halves {
    lassign $half place half_branches
    set tap [column_tap $place]
    if {[llength $tap]} {
        puts [format "clock: half %d at %.0f %.0f takes a tap at the east end of its row, %.0f um" \
            $half_index {*}$place [lindex $tap 0]]
    } else {
        set tap [trunk_tap $place $arm_length]
    }
    set tap_net [add_clock_buffer clock_core_centre$half_index sky130_fd_sc_hd__clkbuf_16 $tap [trunk_net $tap]]
    incr half_index
    foreach branch_index $half_branches {
        lassign [lindex $branches $branch_index] place branch_leaves
        set branch_net [add_clock_buffer clock_core_branch$branch_index sky130_fd_sc_hd__clkbuf_16 $place $tap_net]
        foreach leaf_index $branch_leaves {
            lassign [lindex $leaves $leaf_index] place group
            move_sinks $group [add_clock_buffer clock_core_leaf$leaf_index sky130_fd_sc_hd__clkbuf_16 $place $branch_net]
            foreach point $group { lappend registers [list {*}$point $branch_net] }
        }
    }
}
puts "clock: clk_core tree of [llength $halves] tap, [llength $branches] branch and [llength $leaves] leaf buffers"

# Clock gates
# A gate stands in for a tap buffer: it hangs on the trunk and drives one clkbuf_16 beside it, because the
# sdlclkp_2 output is slow above a few tens of fF, and that buffer drives the gate's leaves. On a shared
# centre net the wire to the gate slowed a whole quadrant, and the stock tree below the gate left the
# snapshot registers 0.7 ns after the other flops at ss.
set gate_nets {}
set gate_index 0
foreach iterm $gate_clocks {
    set gate [$iterm getInst]
    set gated_net [[$gate findITerm GCLK] getNet]
    lappend gate_nets [$gated_net getName]
    set gated {}
    foreach sink [$gated_net getITerms] {
        if {[$sink getInst] ne $gate} { lappend gated [concat [centre_of [$sink getInst]] [list $sink]] }
    }
    $iterm disconnect
    $iterm connect [trunk_net [trunk_tap [centre_of $gate] 0.0]]
    set gate_net [add_clock_buffer clock_core_gate$gate_index sky130_fd_sc_hd__clkbuf_16 [centre_of $gate] $gated_net]
    set places {}
    foreach band [by_band $gated] {
        foreach group [compact [groups_of $band $flops_per_leaf] $leaf_span] {
            lappend places [concat [clear_of_macros [centroid $group]] [list $group]]
        }
    }

    # a branch level only for a gate with many registers
    set clusters [groups_of $places [expr {2 * $leaves_per_branch}]]
    set leaf_index 0
    set cluster_index 0
    foreach cluster $clusters {
        set parent $gate_net
        if {[llength $clusters] > 1} {
            set parent [add_clock_buffer clock_core_gate${gate_index}_branch$cluster_index sky130_fd_sc_hd__clkbuf_16 \
                [clear_of_macros [centroid $cluster]] $gate_net]
            incr cluster_index
        }
        foreach place $cluster {
            lassign $place x y group
            move_sinks $group [add_clock_buffer clock_core_gate${gate_index}_leaf$leaf_index sky130_fd_sc_hd__clkbuf_16 \
                [list $x $y] $parent]
            incr leaf_index
        }
    }
    puts "clock: [$gate getName] drives [llength $gated] registers through $leaf_index leaf buffers"
    incr gate_index
}

# Trees below the other clock gates and every clock mux. Each net is named, because the tree builder
# otherwise builds the core tree again.
set clock_muxes [lmap iterm $test_inputs { $iterm getInst }]
set tree_nets {}
foreach inst [$block getInsts] {
    if {![regexp {__s?dlclkp_} [[$inst getMaster] getName]] && $inst ni $clock_muxes} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [[$iterm getNet] getName]
        if {$name ni $gate_nets} { lappend tree_nets $name }
    }
}
# Clock muxes at their pins
# Placement left the lane 0 mux 570 um from rx_clk0, and the clock tree step moved the muxes further towards their
# sinks (1,100 um for lane 0), so the port drove 0.21 pF and rx_clk0 reached its capture flops at 4.0 ns at ss.
# Each mux now stands inside the core beside its functional clock pin, fixed, and drives its tree from there.
foreach mux $clock_muxes {
    set bterms [[[$mux findITerm A0] getNet] getBTerms]
    if {[llength $bterms] != 1} { error "clock: [$mux getName] A0 is not on one port" }
    set pin_box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set width [[$mux getMaster] getWidth]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - 3 * $width)}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 3 * $dbu)}]
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach mux $clock_muxes {
    $mux setPlacementStatus FIRM
    lassign [centre_of $mux] x y
    puts [format "clock: %s fixed at %.1f %.1f" [$mux getName] $x $y]
}

clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -apply_ndr none -clk_nets [join $tree_nets " "]

# Root buffers of one load (bypass_root_buffers)
# Below each clock mux the tree builder puts a root buffer (clkbuf_regs_*) that drives only the first buffer of
# its tree, a few microns away, and costs 0.24 to 0.35 ns at ss (runs/cts_fifth.rst). Its load moves to its input.
set bypassed 0
foreach inst [expr {$bypass_root_buffers ? [$block getInsts] : {}}] {
    if {![string match clkbuf_regs_* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    set loads [lmap iterm [$output getITerms] { if {[$iterm getInst] eq $inst} continue; set iterm }]
    if {[llength $loads] != 1 || [llength [$output getBTerms]]} continue
    set input [[$inst findITerm A] getNet]
    set load [lindex $loads 0]
    $load disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    $load connect $input
    incr bypassed
}
if {$bypass_root_buffers} { puts "clock: $bypassed root buffers of one load bypassed" }

# Gate feeds below the clock muxes
# The tree builder hangs the clock gates below a mux as sinks of its tree, level with the ungated registers,
# so the registers behind the gates come a gate and a subtree later. For hclk the 400 registers behind its
# gates came 1.2 ns after the AHB port registers at ss, and in each lane the eight ring words' registers
# (eight ninths of the domain) came 0.6 to 0.7 ns after the capture flops at the pins (runs/signoff_routed.rst).
# The domain's mean sets the port budgets, so the port registers lost that much. One clkbuf_16 at the gates'
# centroid now feeds each mux's gates straight from the mux output, and tree buffers left without a load are
# removed.
foreach mux $clock_muxes {
    set mux_net [[$mux findITerm X] getNet]
    set gate_inputs {}
    set tree_buffers {}
    set nets [list $mux_net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__s?dlclkp_} $master]} {
                lappend gate_inputs $iterm
            } elseif {[regexp {__clkbuf_} $master] && [[$inst findITerm X] getNet] ne "NULL"} {
                lappend tree_buffers $inst
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    if {![llength $gate_inputs]} continue
    set feed_place [clear_of_macros [centroid [lmap iterm $gate_inputs { centre_of [$iterm getInst] }]]]
    set feed_name clock_feed_[regsub -all {[^A-Za-z0-9]+} [$mux getName] _]
    set feed_net [add_clock_buffer $feed_name sky130_fd_sc_hd__clkbuf_16 $feed_place $mux_net]
    foreach iterm $gate_inputs {
        $iterm disconnect
        $iterm connect $feed_net
    }
    # The tree builder's dummy loads (buffers with no output net) go with a buffer that has nothing else left.
    set removed 0
    foreach inst [lreverse $tree_buffers] {
        set net [[$inst findITerm X] getNet]
        set dummies {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            set load [$iterm getInst]
            if {[regexp {__clkbuf_} [[$load getMaster] getName]] && [[$load findITerm X] getNet] eq "NULL"} {
                lappend dummies $load
            } else {
                incr loads
            }
        }
        if {$loads} continue
        foreach dummy $dummies { odb::dbInst_destroy $dummy }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
    puts "clock: [llength $gate_inputs] gates below [$mux getName] fed from one buffer, $removed idle tree buffers removed"
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

proc mean_arrival {pins} {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__clk(buf|dlybuf4s\d+)_} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} { lappend sinks {*}[tree_sinks $output] }
        } elseif {![regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

# SRAM clocks
# Each SRAM clock pin gets a clkbuf_16 of its own beside it, on the branch net that clocks most of the 32
# flops nearest to the pin, so that it comes at about the time of those flops. Hung straight on a branch net,
# the pins were a whole level early and set the tree's minimum.
set sram_index 0
foreach iterm $sram_clocks {
    lassign [centre_of $iterm] x y
    set ranked [lsort -real -index 0 [lmap register $registers {
        lassign $register register_x register_y flop net
        list [expr {hypot($register_x - $x, $register_y - $y)}] $net
    }]]
    set votes {}
    foreach entry [lrange $ranked 0 31] { dict incr votes [lindex $entry 1] }
    set nearest [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    $iterm connect [add_clock_buffer clock_core_sram$sram_index sky130_fd_sc_hd__clkbuf_16 [clear_of_macros [list $x $y]] $nearest]
    incr sram_index
}
puts "clock: [llength $sram_clocks] SRAM clock pins on buffers of their own"
detailed_placement

# Port budgets count from the built tree, so the constraints are read again now. The test controls stay
# under case analysis until the scan branch is built, so that test_mode adds no arrival at the clock pins.
set clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# SRAM clock lead
# With leaves of 20 flops or fewer, a leaf can be faster than an SRAM's own buffer, and one SRAM pin came
# 0.06 ns after the flops round it on the placement estimate. A pin less than 0.10 ns ahead of its 32 nearest
# clk_core flops is fed instead from the net above its branch, through two more clkbuf_8 in front of its
# buffer. Where it still comes after them, one of those buffers goes in each round. Its buffer alone on the
# tap net is about 0.5 ns early, so that is the last step. A pin 0.047 ns ahead that lost a buffer came 0.23 ns
# ahead on the global route and set the tree's minimum, so a pin that is ahead at all keeps its buffers. The
# nearest flops are every clk_core flop, gated ones too, as in the lane table. Counted over the tap trees
# alone, bank 5's clk0 stood 0.05 ns or more ahead here on signoff_twentieth and came 0.081 ns late at sign-off.
proc pin_of {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc sram_lead {iterm} {
    lassign [centre_of $iterm] x y
    set ranked {}
    foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
        if {[get_property $pin lib_pin_name] in {clk0 clk1}} continue
        lassign [centre_of [[sta::sta_to_db_pin $pin] getInst]] flop_x flop_y
        lappend ranked [list [expr {hypot($flop_x - $x, $flop_y - $y)}] $pin]
    }
    set near [lmap entry [lrange [lsort -real -index 0 $ranked] 0 31] { get_property [lindex $entry 1] arrival_max_rise }]
    return [expr {[get_property [pin_of $iterm] arrival_max_rise] - [tcl::mathop::+ {*}$near] / [llength $near]}]
}
proc sram_feeds {} {
    global sram_clocks feeds
    for {set round 0} {$round < 3} {incr round} {
        set changed 0
        foreach iterm $sram_clocks {
            set lead [sram_lead $iterm]
            if {$lead <= -0.10} continue
            set buffer [[[$iterm getNet] getFirstOutput] getInst]
            set input [$buffer findITerm A]
            if {$round == 0 && ![dict exists $feeds $iterm]} {
                set branch [[[$input getNet] getFirstOutput] getInst]
                set first [add_clock_buffer [$buffer getName]_feed0 sky130_fd_sc_hd__clkbuf_8 [centre_of $buffer] \
                    [[$branch findITerm A] getNet]]
                $input disconnect
                $input connect [add_clock_buffer [$buffer getName]_feed1 sky130_fd_sc_hd__clkbuf_8 [centre_of $buffer] $first]
                dict set feeds $iterm 2
            } elseif {$round > 0 && $lead > 0.0 && [dict exists $feeds $iterm] && [dict get $feeds $iterm]} {
                set feed [[[$input getNet] getFirstOutput] getInst]
                set net [$input getNet]
                $input disconnect
                $input connect [[$feed findITerm A] getNet]
                odb::dbInst_destroy $feed
                odb::dbNet_destroy $net
                dict incr feeds $iterm -1
            } else {
                continue
            }
            incr changed
            puts [format "clock: %s/%s at %+.3f ns against its flops, %d buffers from the tap net" \
                [[$iterm getInst] getName] [[$iterm getMTerm] getName] $lead [expr {[dict get $feeds $iterm] + 1}]]
        }
        if {!$changed} break
        estimate_parasitics -placement
    }
}
set feeds {}
sram_feeds

# the functional clock port of a mux, straight or through its pin buffer
proc mux_port {mux} {
    set net [[$mux findITerm A0] getNet]
    if {![llength [$net getBTerms]]} { set net [[[[$net getFirstOutput] getInst] findITerm A] getNet] }
    return [[lindex [$net getBTerms] 0] getName]
}

# Mux drive buffers
# A mux2_2 at the pin drove the wire to its tree's root at the sinks' centroid, 0.23 pF for lane 0, in 1.5 ns
# at ss, and the root buffer then took 0.7 ns on that slew. A clkbuf_16 beside each mux now drives the wire.
# With fast_trees that buffer stands on the functional clock port instead and drives the wire to the
# mux, which moves to the end of it among the loads that it drives. The function path keeps its two cells, and
# the test input on the scan spine reaches the mux without the buffer (runs/cts_fifth.rst).
foreach mux $clock_muxes {
    set mux_net [[$mux findITerm X] getNet]
    set loads [lmap iterm [$mux_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    set name clock_drive_[regsub -all {[^A-Za-z0-9]+} [$mux getName] _]
    if {$fast_trees} {
        set input [$mux findITerm A0]
        set port_net [$input getNet]
        $input disconnect
        $input connect [add_clock_buffer $name sky130_fd_sc_hd__clkbuf_16 [centre_of $mux] $port_net]
        lassign [clear_of_macros [centroid [lmap iterm $loads { centre_of [$iterm getInst] }]]] x y
        $mux setPlacementStatus PLACED
        $mux setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        continue
    }
    set drive_net [add_clock_buffer $name sky130_fd_sc_hd__clkbuf_16 [centre_of $mux] $mux_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $drive_net
    }
}
detailed_placement
foreach mux $clock_muxes { $mux setPlacementStatus FIRM }
estimate_parasitics -placement

# Ungated registers below a mux
# A domain's port budgets count from the mean arrival at its registers, and most of them sit behind the gates.
# Where the registers on the mux's own tree lead that mean by more than 0.3 ns, their tree moves from the mux
# output on to the gate feed, one clkbuf_16 later. At ss the AHB port registers led the hclk mean by 0.63 ns.
set moved_trees 0
foreach mux $clock_muxes {
    set mux_net [[[$block findInst clock_drive_[regsub -all {[^A-Za-z0-9]+} [$mux getName] _]] findITerm X] getNet]
    if {$fast_trees} { set mux_net [[$mux findITerm X] getNet] }
    set feed [$block findInst clock_feed_[regsub -all {[^A-Za-z0-9]+} [$mux getName] _]]
    if {$feed eq "NULL"} continue
    set port [mux_port $mux]
    set domain_mean [mean_arrival [all_registers -clock $port -clock_pins -edge_triggered]]
    set roots [lmap iterm [$mux_net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] eq $feed} continue
        set iterm
    }]
    set ungated {}
    foreach iterm $roots {
        set inst [$iterm getInst]
        if {[regexp {__clkbuf_} [[$inst getMaster] getName]]} {
            lappend ungated {*}[tree_sinks [[$inst findITerm X] getNet]]
        } else {
            lappend ungated "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    set ungated_mean [mean_arrival [lmap name $ungated { sta::find_pin $name }]]
    set lead [expr {$domain_mean - $ungated_mean}]
    if {$lead > 0.3} {
        set feed_net [[$feed findITerm X] getNet]
        foreach iterm $roots {
            $iterm disconnect
            $iterm connect $feed_net
        }
        incr moved_trees
    }
    puts [format "clock: %s ungated registers lead its mean by %.2f ns%s" $port $lead [expr {$lead > 0.3 ? ", tree moved on to the gate feed" : ""}]]
}
# clk_core gates. The gate with few registers (the 61 configuration registers on three leaves) drives them
# 0.5 ns before the core's mean at ss, against a skew target of 0.6 ns. A gate whose registers lead that mean by
# more than 0.15 ns gets another clkbuf_16 below its buffer, up to three.
set core_mean [mean_arrival [all_registers -clock clk_core -clock_pins -edge_triggered]]
for {set index 0} {[set gate_buffer [$block findInst clock_core_gate$index]] ne "NULL"} {incr index} {
    set added 0
    while 1 {
        set gate_net [[[$block findInst clock_core_gate$index[expr {$added ? "_delay$added" : ""}]] findITerm X] getNet]
        set lead [expr {$core_mean - [mean_arrival [lmap name [tree_sinks $gate_net] { sta::find_pin $name }]]}]
        if {$lead <= 0.15 || $added == 3} break
        set loads [lmap iterm [$gate_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        incr added
        set delay_net [add_clock_buffer clock_core_gate${index}_delay$added sky130_fd_sc_hd__clkbuf_16 \
            [centre_of $gate_buffer] $gate_net]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $delay_net
        }
        estimate_parasitics -placement
    }
    puts [format "clock: registers below clock_core_gate%d lead the clk_core mean by %.2f ns after %d more buffers" \
        $index $lead $added]
}
detailed_placement

# The budgets follow the changed trees.
read_constraints func
estimate_parasitics -placement

# Scan clock spine
# In shift mode clk_core reaches each lane and hclk tree through its mux's A1 input. On route_tenth a
# clkbuf_16 at the pin drove each test input over one unrepeated wire. Lane 0's wire went 6 mm round the SRAM
# rows and carried 22 antenna diodes (0.74 pF), and its mux took 1.9 ns on that slew, so lane 0's registers
# came 1.9 ns after the shift-mode mean. One clkbuf_16 at the pin now starts a spine that runs down the east
# strip and west along the south edge to the farthest mux, with a clkbuf_16 every 1,800 um or less, and each
# test input hangs on the segment that passes its mux. At ss a clkbuf_16 behaves like about 700 ohm, so a
# long segment costs less than another buffer, and 1,800 um still keeps the slew at the test inputs near
# 0.5 ns.
proc late_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}
set spine_step 1800.0
set spine_start [list [expr {$pin_x - 40.0}] [expr {$pin_y - 10.0}]]
set spine_root [add_clock_buffer scan_clock_root sky130_fd_sc_hd__clkbuf_16 $spine_start $clock_net]
set mux_places [lmap mux $clock_muxes { centre_of $mux }]
set spine_y [expr {[tcl::mathfunc::min {*}[lmap place $mux_places { lindex $place 1 }]] + 10.0}]
set spine_x [tcl::mathfunc::min {*}[lmap place $mux_places { lindex $place 0 }]]
lassign $spine_start start_x start_y
set drop [expr {$start_y - $spine_y}]
set spine_length [expr {$drop + $start_x - $spine_x}]
set segments [expr {int(ceil($spine_length / $spine_step))}]
set segment_length [expr {$spine_length / $segments}]

# point on the spine at a distance from its start
proc spine_point {distance} {
    global start_x start_y spine_y drop
    if {$distance <= $drop} { return [list $start_x [expr {$start_y - $distance}]] }
    return [list [expr {$start_x - ($distance - $drop)}] $spine_y]
}

set spine_nets [list $spine_root]
for {set index 1} {$index < $segments} {incr index} {
    lappend spine_nets [add_clock_buffer scan_clock_spine$index sky130_fd_sc_hd__clkbuf_16 \
        [spine_point [expr {$index * $segment_length}]] [lindex $spine_nets end]]
}
foreach iterm $test_inputs place $mux_places {
    lassign $place x y
    set distance [expr {$y > $spine_y + $segment_length / 4 ? max(0.0, $start_y - $y) : $drop + $start_x - $x}]
    set segment [expr {min(int($distance / $segment_length), $segments - 1)}]
    $iterm connect [lindex $spine_nets $segment]
}
puts [format "clock: scan spine of %.0f um in %d segments" $spine_length $segments]
detailed_placement

# Test input timing
# Each test input should be reached at the core tree's mean less the time that its mux's own tree takes. The
# spine reaches the near muxes early, so clkdlybuf4s25 cells (0.66 ns each at ss) go in front of such a test
# input until it is less than half a cell early. The far muxes cannot be reached in time and take the spine
# alone.
proc test_input_timing {iterm core_mean} {
    set name [[$iterm getInst] getName]
    set port [mux_port [$iterm getInst]]
    set below [expr {[mean_arrival [all_registers -clock $port -clock_pins -edge_triggered]] - [late_arrival $name/A0]}]
    set arrival [late_arrival $name/A1]
    return [list [expr {$core_mean - $below - $arrival}] $arrival $below $port $name]
}
set delay_cells 0
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set core_mean [mean_arrival [all_registers -clock clk_core -clock_pins -edge_triggered]]
    set added 0
    foreach iterm $test_inputs {
        if {[lindex [test_input_timing $iterm $core_mean] 0] < 0.33} continue
        set net [$iterm getNet]
        $iterm disconnect
        $iterm connect [add_clock_buffer scan_clock_delay$delay_cells sky130_fd_sc_hd__clkdlybuf4s25_1 \
            [centre_of [$iterm getInst]] $net]
        incr delay_cells
        incr added
    }
    if {!$added} break
}
detailed_placement
estimate_parasitics -placement
set core_mean [mean_arrival [all_registers -clock clk_core -clock_pins -edge_triggered]]
foreach iterm $test_inputs {
    lassign [test_input_timing $iterm $core_mean] early arrival below port name
    puts [format "clock: %s test input at %.2f ns, %s tree below it %.2f ns, core mean %.2f ns" \
        $name $arrival $port $below $core_mean]
}
puts "clock: $delay_cells delay cells in front of the test inputs"

free_test_controls
repair_clock_nets

# Tap balance
# On signoff_twentieth the tap means at ss spread from 2.66 to 3.30 ns on the extracted route (2.42 to 2.95 ns on
# the placement estimate), most of the tree's 0.78 ns of skew, and the worst setup path launched 0.75 ns after
# its capture flop was clocked. A tap or gate buffer whose registers come more than 0.30 ns before the latest
# one's gets a cell in front of it, the one whose delay brings it nearest 0.20 ns before that one, and two
# more rounds correct a pick that lands more than 0.06 ns off. Later taps are left alone, because raising them
# too moves the routed maximum towards the 3.5 ns insertion limit. The delays are those of each cell in front
# of a tap buffer on signoff_twentieth's placement estimate at ss. The SRAM buffers below a tap move with it.
estimate_parasitics -placement
set balance_cells {
    sky130_fd_sc_hd__clkbuf_16 0.21 sky130_fd_sc_hd__clkbuf_1 0.26 sky130_fd_sc_hd__clkdlybuf4s18_2 0.37
    sky130_fd_sc_hd__clkdlybuf4s15_2 0.40 sky130_fd_sc_hd__clkdlybuf4s18_1 0.45 sky130_fd_sc_hd__clkdlybuf4s25_2 0.53
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.59
}
proc balance_cell {shift} {
    global balance_cells
    set best ""
    set best_error 0.0
    dict for {master delay} $balance_cells {
        set error [expr {abs($delay - $shift)}]
        if {$best eq "" || $error < $best_error} {
            set best $master
            set best_error $error
        }
    }
    return $best
}
set tap_sinks {}
foreach inst [$block getInsts] {
    if {![regexp {^clock_core_(centre|gate)\d+$} [$inst getName]]} continue
    dict set tap_sinks [$inst getName] [lmap name [tree_sinks [[$inst findITerm X] getNet]] { sta::find_pin $name }]
}
set tap_means [dict map {name pins} $tap_sinks { mean_arrival $pins }]
set latest [tcl::mathfunc::max {*}[dict values $tap_means]]
set balance_target [expr {$latest - 0.20}]
set balanced {}
for {set round 0} {$round < 3} {incr round} {
    set changed 0
    dict for {name mean} $tap_means {
        set tap [$block findInst $name]
        set shift [expr {$balance_target - $mean}]
        set cell_name ${name}_balance
        if {![dict exists $balanced $name]} {
            if {$round > 0 || $mean >= $latest - 0.30} continue
            set master [balance_cell $shift]
            set input [$tap findITerm A]
            set net [$input getNet]
            $input disconnect
            $input connect [add_clock_buffer $cell_name $master [centre_of $tap] $net]
            dict set balanced $name $master
            incr changed
            continue
        }
        if {abs($shift) <= 0.06} continue
        set cell [$block findInst $cell_name]
        set wanted [expr {[dict get $balance_cells [dict get $balanced $name]] + $shift}]
        if {$wanted < 0.10} {
            set input [$tap findITerm A]
            set output [$input getNet]
            $input disconnect
            $input connect [[$cell findITerm A] getNet]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
            dict unset balanced $name
            incr changed
            continue
        }
        set master [balance_cell $wanted]
        if {$master eq [dict get $balanced $name]} continue
        $cell swapMaster [[ord::get_db] findMaster $master]
        dict set balanced $name $master
        incr changed
    }
    if {!$changed} break
    estimate_parasitics -placement
    set tap_means [dict map {name pins} $tap_sinks { mean_arrival $pins }]
}
dict for {name master} $balanced {
    puts [format "clock: %s at %.3f ns behind %s" $name [dict get $tap_means $name] [regsub {^sky130_fd_sc_hd__} $master ""]]
}
puts [format "clock: %d of %d taps and gates balanced, their means %.3f to %.3f ns against a latest of %.3f ns" \
    [dict size $balanced] [dict size $tap_means] [tcl::mathfunc::min {*}[dict values $tap_means]] \
    [tcl::mathfunc::max {*}[dict values $tap_means]] $latest]

# SRAM clock pins after the balance
# The balance moves some SRAM pins against the flops nearest to them, so the feeds above are checked again.
# A pin whose feed buffer went because it came after its flops is then about 0.2 ns ahead of them, and such
# a pin set the minimum on the old tree. A pin more than 0.25 ns ahead of its nearest flops gets one clkbuf_8
# in front of its buffer.
sram_feeds
set early_srams 0
foreach iterm $sram_clocks {
    set lead [sram_lead $iterm]
    if {$lead >= -0.25} continue
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set input [$buffer findITerm A]
    set net [$input getNet]
    $input disconnect
    $input connect [add_clock_buffer [$buffer getName]_late sky130_fd_sc_hd__clkbuf_8 [centre_of $buffer] $net]
    puts [format "clock: %s/%s at %+.3f ns against its flops, one buffer more" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $lead]
    incr early_srams
}
if {$early_srams} { estimate_parasitics -placement }
detailed_placement

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.1
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set core_arrivals [lmap pin [all_registers -clock clk_core -clock_pins -edge_triggered] { get_property $pin arrival_max_rise }]
puts [format "clock: clk_core at %.3f to %.3f ns, mean %.3f ns, latest SRAM lead %+.3f ns" \
    [tcl::mathfunc::min {*}$core_arrivals] [tcl::mathfunc::max {*}$core_arrivals] \
    [expr {[tcl::mathop::+ {*}$core_arrivals] / [llength $core_arrivals]}] \
    [tcl::mathfunc::max {*}[lmap iterm $sram_clocks { sram_lead $iterm }]]]
report_clock_skew > $build/reports/5_cts_skew.rpt
report_corners 5_cts
report_design_area
write_db $build/5_cts.odb
