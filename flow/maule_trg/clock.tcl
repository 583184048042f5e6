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
    set output [odb::dbNet_create $block $name]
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
# so its tree from the east pin reached 4.5 ns. This one is five buffers deep, and no buffer drives more than
# about 0.35 pF: the root at the pin drives four buffers at the sinks' centroid, one for each quadrant, each of
# them two buffers for a half quadrant, each of those four branch buffers, and each branch eight leaf buffers
# of about 26 flops. Groups come from splitting the sinks at the median of the longer side.
proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
proc split_sinks {points depth} {
    if {$depth == 0} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}]] \
        [split_sinks [lrange $sorted $half end] [expr {$depth - 1}]]]
}

set points {}
set gate_clocks {}
foreach iterm $sinks {
    if {[regexp {__s?dlclkp_} [[[$iterm getInst] getMaster] getName]]} {
        lappend gate_clocks $iterm
    } else {
        lappend points [concat [centre_of [$iterm getInst]] [list $iterm]]
    }
}
set leaves [split_sinks $points 8]
lassign [centre_of [lindex [[$block findBTerm clk_core] getBPins] 0]] pin_x pin_y
set trunk [add_clock_buffer clock_core_root sky130_fd_sc_hd__clkbuf_16 [list [expr {$pin_x - 25.0}] $pin_y] $clock_net]
set centre [centroid $points]
set quadrant_nets {}
for {set quadrant 0} {$quadrant < 4} {incr quadrant} {
    set quadrant_leaves [lrange $leaves [expr {$quadrant * 64}] [expr {$quadrant * 64 + 63}]]
    set quadrant_net [add_clock_buffer clock_core_centre$quadrant sky130_fd_sc_hd__clkbuf_16 $centre $trunk]
    lappend quadrant_nets [centroid [concat {*}$quadrant_leaves]] $quadrant_net
    for {set half 0} {$half < 2} {incr half} {
        set half_leaves [lrange $quadrant_leaves [expr {$half * 32}] [expr {$half * 32 + 31}]]
        set half_index [expr {$quadrant * 2 + $half}]
        set half_net [add_clock_buffer clock_core_half$half_index sky130_fd_sc_hd__clkbuf_16 \
            [centroid [concat {*}$half_leaves]] $quadrant_net]
        for {set branch 0} {$branch < 4} {incr branch} {
            set branch_leaves [lrange $half_leaves [expr {$branch * 8}] [expr {$branch * 8 + 7}]]
            set index [expr {$half_index * 4 + $branch}]
            set branch_net [add_clock_buffer clock_core_branch$index sky130_fd_sc_hd__clkbuf_16 \
                [centroid [concat {*}$branch_leaves]] $half_net]
            for {set leaf 0} {$leaf < 8} {incr leaf} {
                set group [lindex $branch_leaves $leaf]
                set leaf_net [add_clock_buffer clock_core_leaf[expr {$index * 8 + $leaf}] sky130_fd_sc_hd__clkbuf_16 \
                    [centroid $group] $branch_net]
                foreach point $group {
                    set iterm [lindex $point 2]
                    $iterm disconnect
                    $iterm connect $leaf_net
                }
            }
        }
    }
}

# Each clock gate hangs on the quadrant net nearest to it. The registers behind the snapshot gate still come
# about 0.7 ns after the other flops at ss, but moving both gates onto the trunk loaded the root and made the
# whole tree 0.2 ns later.
foreach iterm $gate_clocks {
    lassign [centre_of [$iterm getInst]] x y
    set best ""
    foreach {place net} $quadrant_nets {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $net
        }
    }
    $iterm disconnect
    $iterm connect $nearest
}
puts "clock: clk_core tree of [llength $leaves] leaves, [llength $gate_clocks] clock gates on quadrant nets"

# Trees below every clock gate and clock mux. Each net is named, because the tree builder otherwise
# builds the core tree again.
set clock_muxes [lmap iterm $test_inputs { $iterm getInst }]
set tree_nets {}
foreach inst [$block getInsts] {
    if {![regexp {__s?dlclkp_} [[$inst getMaster] getName]] && $inst ni $clock_muxes} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend tree_nets [[$iterm getNet] getName] }
    }
}
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -apply_ndr none -clk_nets [join $tree_nets " "]
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# SRAM clocks, one level above the nearest leaf buffer of the core tree, so that they are never later than
# the flops round them.
set parents {}
foreach inst [$block getInsts] {
    if {[string match clock_core_leaf* [$inst getName]]} { lappend parents [centre_of $inst] [[$inst findITerm A] getNet] }
}
foreach iterm $sram_clocks {
    lassign [centre_of $iterm] x y
    set best ""
    foreach {place net} $parents {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $net
        }
    }
    $iterm connect $nearest
}
puts "clock: [llength $sram_clocks] SRAM clock pins on branch nets"

# Port budgets count from the built tree, so the constraints are read again now. The test controls stay
# under case analysis until the scan branch is built, so that test_mode adds no arrival at the clock pins.
set clock_tree_built 1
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
proc mean_arrival {pins} {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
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
