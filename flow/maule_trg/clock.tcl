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
    [$inst findITerm X] connect $output
    return $output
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

# Core tree. The tree builder splits in two at every level, and at ss each clkbuf_16 costs 0.35 to 0.5 ns,
# so its tree from the east pin reached 4.5 ns. This one is five buffers deep from the pin to every register:
# a root at the pin, a buffer for each half on the trunk from the pin to the sinks' centroid, then half,
# branch and leaf buffers of about 20 flops.
proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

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
set leaves_per_branch 8
set branches_per_half 4
set branch_span 600.0
set half_span 1200.0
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
    foreach group [groups_of $band $flops_per_leaf] {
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
# The root drives a trunk from the pin to the sinks' centroid, and every half and clock gate has a buffer of
# its own on it. From the centroid alone, the arms ran from 0.2 to 1.3 mm and the near halves arrived 0.4 ns
# before the far ones. A tap is therefore moved east along the trunk until its arm is 700 um, a little more
# than the drop from the trunk to a half in the south band. This adds hardly any wire to the root net, and
# arms that are longer already keep the nearest tap.
lassign [centre_of [lindex [[$block findBTerm clk_core] getBPins] 0]] pin_x pin_y
set trunk_east [list [expr {$pin_x - 25.0}] $pin_y]
set trunk_west [clear_of_macros [centroid $points]]
set trunk [add_clock_buffer clock_core_root sky130_fd_sc_hd__clkbuf_16 $trunk_east $clock_net]

proc trunk_tap {target} {
    global trunk_west trunk_east arm_length
    lassign $trunk_west west_x west_y
    lassign $trunk_east east_x east_y
    lassign $target target_x target_y
    set taps {}
    for {set x $west_x} {$x <= $east_x} {set x [expr {$x + 10.0}]} {
        set y [expr {$west_y + ($x - $west_x) * ($east_y - $west_y) / ($east_x - $west_x)}]
        lappend taps [list [expr {abs($x - $target_x) + abs($y - $target_y)}] $x $y]
    }
    set nearest [lindex [lsort -real -index 0 $taps] 0]
    foreach tap $taps {
        if {[lindex $tap 1] >= [lindex $nearest 1] && [lindex $tap 0] >= $arm_length} { return [lrange $tap 1 2] }
    }
    return [lrange [lindex $taps end] 1 2]
}

# Buffers from the top down
set registers {}
set half_index 0
foreach half $halves {
    lassign $half place half_branches
    set centre_net [add_clock_buffer clock_core_centre$half_index sky130_fd_sc_hd__clkbuf_16 [trunk_tap $place] $trunk]
    set half_net [add_clock_buffer clock_core_half$half_index sky130_fd_sc_hd__clkbuf_16 $place $centre_net]
    incr half_index
    foreach branch_index $half_branches {
        lassign [lindex $branches $branch_index] place branch_leaves
        set branch_net [add_clock_buffer clock_core_branch$branch_index sky130_fd_sc_hd__clkbuf_16 $place $half_net]
        foreach leaf_index $branch_leaves {
            lassign [lindex $leaves $leaf_index] place group
            move_sinks $group [add_clock_buffer clock_core_leaf$leaf_index sky130_fd_sc_hd__clkbuf_16 $place $branch_net]
            foreach point $group { lappend registers [list {*}[lrange $point 0 1] $branch_net] }
        }
    }
}
puts "clock: clk_core tree of [llength $halves] half, [llength $branches] branch and [llength $leaves] leaf buffers"

# Clock gates
# A gate stands in for a half buffer: it is fed from a trunk tap of its own and drives one clkbuf_16 beside
# it, because the sdlclkp_2 output is slow above a few tens of fF, and that buffer drives the gate's leaves.
# On a shared centre net the wire to the gate slowed a whole quadrant, and the stock tree below the gate left
# the snapshot registers 0.7 ns after the other flops at ss.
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
    $iterm connect [add_clock_buffer clock_core_feed$gate_index sky130_fd_sc_hd__clkbuf_16 [trunk_tap [centre_of $gate]] $trunk]
    set gate_net [add_clock_buffer clock_core_gate$gate_index sky130_fd_sc_hd__clkbuf_16 [centre_of $gate] $gated_net]
    set places {}
    foreach band [by_band $gated] {
        foreach group [groups_of $band $flops_per_leaf] {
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

# SRAM clocks
# Each SRAM clock pin gets a clkbuf_8 of its own beside it, on the branch net that clocks most of the 32
# flops nearest to the pin. That lightly loaded buffer is faster than a leaf buffer, so the pin stays just
# ahead of the flops round it. Hung straight on a branch net, the pins were a whole level early and set the
# tree's minimum.
set sram_index 0
foreach iterm $sram_clocks {
    lassign [centre_of $iterm] x y
    set ranked [lsort -real -index 0 [lmap register $registers {
        lassign $register register_x register_y net
        list [expr {hypot($register_x - $x, $register_y - $y)}] $net
    }]]
    set votes {}
    foreach entry [lrange $ranked 0 31] { dict incr votes [lindex $entry 1] }
    set nearest [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    $iterm connect [add_clock_buffer clock_core_sram$sram_index sky130_fd_sc_hd__clkbuf_8 [clear_of_macros [list $x $y]] $nearest]
    incr sram_index
}
puts "clock: [llength $sram_clocks] SRAM clock pins on buffers of their own"
detailed_placement

# Port budgets count from the built tree, so the constraints are read again now. The test controls stay
# under case analysis until the scan branch is built, so that test_mode adds no arrival at the clock pins.
set clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# Mux drive buffers
# A mux2_2 at the pin drove the wire to its tree's root at the sinks' centroid, 0.23 pF for lane 0, in 1.5 ns
# at ss, and the root buffer then took 0.7 ns on that slew. A clkbuf_16 beside each mux now drives the wire.
foreach mux $clock_muxes {
    set mux_net [[$mux findITerm X] getNet]
    set loads [lmap iterm [$mux_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    set name clock_drive_[regsub -all {[^A-Za-z0-9]+} [$mux getName] _]
    set drive_net [add_clock_buffer $name sky130_fd_sc_hd__clkbuf_16 [centre_of $mux] $mux_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $drive_net
    }
}
detailed_placement
estimate_parasitics -placement

# Ungated registers below a mux
# A domain's port budgets count from the mean arrival at its registers, and most of them sit behind the gates.
# Where the registers on the mux's own tree lead that mean by more than 0.3 ns, their tree moves from the mux
# output on to the gate feed, one clkbuf_16 later. At ss the AHB port registers led the hclk mean by 0.63 ns.
proc mean_arrival {pins} {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__clkbuf_} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} { lappend sinks {*}[tree_sinks $output] }
        } elseif {![regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}
set moved_trees 0
foreach mux $clock_muxes {
    set mux_net [[[$block findInst clock_drive_[regsub -all {[^A-Za-z0-9]+} [$mux getName] _]] findITerm X] getNet]
    set feed [$block findInst clock_feed_[regsub -all {[^A-Za-z0-9]+} [$mux getName] _]]
    if {$feed eq "NULL"} continue
    set port [[lindex [[[$mux findITerm A0] getNet] getBTerms] 0] getName]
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
# more than 0.3 ns gets one more clkbuf_16 below its buffer.
set core_mean [mean_arrival [all_registers -clock clk_core -clock_pins -edge_triggered]]
for {set index 0} {[set gate_buffer [$block findInst clock_core_gate$index]] ne "NULL"} {incr index} {
    set gate_net [[$gate_buffer findITerm X] getNet]
    set gated_mean [mean_arrival [lmap name [tree_sinks $gate_net] { sta::find_pin $name }]]
    set lead [expr {$core_mean - $gated_mean}]
    if {$lead > 0.3} {
        set loads [lmap iterm [$gate_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        set delay_net [add_clock_buffer clock_core_gate${index}_delay sky130_fd_sc_hd__clkbuf_16 [centre_of $gate_buffer] $gate_net]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $delay_net
        }
    }
    puts [format "clock: registers below clock_core_gate%d lead the clk_core mean by %.2f ns%s" $index $lead \
        [expr {$lead > 0.3 ? ", one more buffer" : ""}]]
}
detailed_placement

# The budgets follow the changed trees.
read_constraints func
estimate_parasitics -placement

# Scan clock branch. In shift mode clk_core reaches each lane and hclk tree through its mux's A1 input, and
# every domain must see it within about 0.5 ns of the core tree's mean. The core tree takes about 3 ns at
# ss and each lane tree about 2 ns below its mux, so the A1 inputs must be reached as early as possible: each
# gets its own clkbuf_16 at the pin. With clkbuf_8 repeaters every 500 um the test input of lane 0 was
# reached at 3.2 ns, against 1.4 ns over one unrepeated wire.
proc late_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}
set index 0
foreach iterm $test_inputs {
    set branch [add_clock_buffer scan_clock_branch$index sky130_fd_sc_hd__clkbuf_16 [list [expr {$pin_x - 40.0}] $pin_y] $clock_net]
    $iterm connect $branch
    incr index
}
detailed_placement
estimate_parasitics -placement
set core_mean [mean_arrival [all_registers -clock clk_core -clock_pins -edge_triggered]]
foreach iterm $test_inputs {
    set name [[$iterm getInst] getName]
    set port [get_full_name [get_ports -of_objects [get_nets -of_objects [get_pins $name/A0]]]]
    set below [expr {[mean_arrival [all_registers -clock $port -clock_pins -edge_triggered]] - [late_arrival $name/A0]}]
    puts [format "clock: %s test input at %.2f ns, %s tree below it %.2f ns, core mean %.2f ns" \
        $name [late_arrival $name/A1] $port $below $core_mean]
}

free_test_controls
repair_clock_nets
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.1
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $build/reports/5_cts_skew.rpt
report_corners 5_cts
report_design_area
write_db $build/5_cts.odb
