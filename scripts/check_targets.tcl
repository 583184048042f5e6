# Floorplan and scan targets of a placed database: utilization, outline, keep-outs, pin sides,
# macro orientation, scan chains and routing layers.
# Usage: BLOCK=maule_trg TARGET_ODB=build/maule_trg/4_gplace.odb openroad -no_init -exit scripts/check_targets.tcl
# TARGET_GLOBAL=1 leaves out the cells-in-halo test, which only a legal placement can pass.
# TARGET_BREAK=orientation|halo|outline|pin|chain damages the loaded copy first, to show that the check fails.
source flow/open.tcl
source flow/scan.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(TARGET_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc um {value} { return [expr {$value / double($::dbu)}] }
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}
proc pass {message} { puts "ok   $message" }

# SRAMs by bank
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    if {[regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} { dict set srams $bank $inst }
}
if {[lsort -integer [dict keys $srams]] ne {0 1 2 3 4 5 6 7 8 9}} {
    fail "SRAM banks found: [lsort -integer [dict keys $srams]]"
    exit 1
}

# deliberate damage
set damage [expr {[info exists ::env(TARGET_BREAK)] ? $::env(TARGET_BREAK) : ""}]
switch $damage {
    "" {}
    orientation {
        [dict get $srams 7] setPlacementStatus PLACED
        [dict get $srams 7] setOrient R0
    }
    halo {
        set box [[dict get $srams 2] getBBox]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] eq "CORE"} {
                $inst setLocation [expr {[$box xMin] - round(2 * $dbu)}] [$box yMin]
                break
            }
        }
    }
    outline {
        set die [$block getDieArea]
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + round(0.92 * $dbu)}] [$die yMax]]
    }
    pin {
        set bpin [lindex [[$block findBTerm "trig_out\[3\]"] getBPins] 0]
        set shape [lindex [$bpin getBoxes] 0]
        odb::dbBox_create $bpin [$shape getTechLayer] 0 [$shape yMin] [$shape xMax] [$shape yMax]
    }
    chain { [$block findBTerm "scan_out\[5\]"] disconnect }
    default { error "unknown TARGET_BREAK $damage" }
}

# outline and starting utilization
set core [$block getCoreArea]
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set file [open $build/reports/synth_area.txt]
set synth_area [read $file]
close $file
set sram_box [[dict get $srams 0] getBBox]
set macro_area [expr {10 * [um [$sram_box getDX]] * [um [$sram_box getDY]]}]
set start_utilization [expr {([dict get $synth_area cell_area_um2] + $macro_area) / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
if {abs($start_utilization - 0.48) > 0.01} {
    fail [format "starting utilization %.3f, target 0.48" $start_utilization]
} else {
    pass [format "starting utilization %.3f of a %.1f x %.1f um core" $start_utilization $core_width $core_height]
}
if {abs($aspect - 2.0) > 0.02} { fail [format "aspect %.3f, target 2:1" $aspect] } else { pass [format "aspect %.3f" $aspect] }

# die fixed at RTL freeze
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_width - 3168.94) > 1e-6 || abs($die_height - 1591.20) > 1e-6} {
    fail [format "die %.2f x %.2f um, frozen outline 3168.94 x 1591.20 um" $die_width $die_height]
} else {
    pass [format "die %.2f x %.2f um" $die_width $die_height]
}

# macro rows and orientation
set before $failures
foreach {row banks orient} {A {0 1 2 3 4} R0 B {5 6 7 8 9} MX} {
    set y ""
    set previous ""
    foreach bank $banks {
        set inst [dict get $srams $bank]
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} { fail "bank $bank is [$inst getOrient], row $row wants $orient" }
        if {![$inst isFixed]} { fail "bank $bank is not fixed" }
        if {$y eq ""} { set y [$box yMin] } elseif {[$box yMin] != $y} { fail "bank $bank leaves row $row" }
        if {$previous ne ""} {
            set gap [um [expr {[$box xMin] - [$previous xMax]}]]
            if {abs($gap - $sram_gap) > 0.5} { fail [format "gap west of bank %d is %.2f um" $bank $gap] }
        }
        set previous $box
    }
    set row_y($row) $y
}
if {$row_y(B) <= $row_y(A)} { fail "row B is not north of row A" }
if {$failures == $before} { pass "SRAM rows, orientation and gaps checked" }

# keep-outs: a hard blockage over each SRAM's halo, and no standard cell inside it once legalized
set halo [expr {round(($sram_halo - 0.01) * $dbu)}]
dict for {bank sram_inst} $srams {
    set keep [$sram_inst getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        if {[$box xMin] <= [$keep xMin] - $halo && [$box yMin] <= [$keep yMin] - $halo &&
            [$box xMax] >= [$keep xMax] + $halo && [$box yMax] >= [$keep yMax] + $halo} {
            set covered 1
        }
    }
    if {!$covered} { fail "bank $bank has no $sram_halo um halo blockage" }
}
set global_stage [expr {[info exists ::env(TARGET_GLOBAL)] && $::env(TARGET_GLOBAL)}]
set intruders 0
foreach inst [$block getInsts] {
    if {$global_stage} break
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict for {bank sram_inst} $srams {
        set keep [$sram_inst getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            if {$intruders <= 3} { fail "[$inst getName] inside the halo of bank $bank" }
        }
    }
}
if {$global_stage} {
    puts "note cells inside halos are not judged before legal placement"
} elseif {$intruders == 0} {
    pass "no cell inside a $sram_halo um SRAM halo"
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
if {$soft < 16} { fail "$soft soft blockages, at least two per gap expected" } else { pass "$soft soft blockages" }

# pin sides
set die [$block getDieArea]
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(lane\d|rx_clk\d)} $name]} {
        set want south
    } elseif {[regexp {^trig_out} $name]} {
        set want north
    } else {
        set want east
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "$name has no pin"
        incr misplaced
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set side [expr {[$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" :
                    [$box xMax] >= [$die xMax] ? "east" : [$box xMin] <= [$die xMin] ? "west" : "inside"}]
    if {$side ne $want} {
        incr misplaced
        if {$misplaced <= 3} { fail "$name on the $side edge, wanted $want" }
    }
}
if {$misplaced == 0} { pass "every pin on its edge" }

# lane groups: contiguous, in lane order, each forwarded clock in the middle of its group
set lane_spans {}
for {set lane 0} {$lane < 4} {incr lane} {
    set xs {}
    foreach bterm [$block getBTerms] {
        if {![regexp "^(lane${lane}_|rx_clk$lane\$)" [$bterm getName]]} continue
        lappend xs [[[lindex [$bterm getBPins] 0] getBBox] xMin]
    }
    set xs [lsort -integer $xs]
    set clock_x [[[lindex [[$block findBTerm rx_clk$lane] getBPins] 0] getBBox] xMin]
    set position [lsearch -exact $xs $clock_x]
    set middle [expr {([llength $xs] - 1) / 2.0}]
    if {abs($position - $middle) > 1} { fail "rx_clk$lane is pin $position of [llength $xs] in its group" }
    lappend lane_spans [list [lindex $xs 0] [lindex $xs end]]
}
foreach this [lrange $lane_spans 0 end-1] next [lrange $lane_spans 1 end] {
    if {[lindex $next 0] <= [lindex $this 1]} { fail "lane pin groups overlap or are out of order" }
}
pass "lane pin groups ordered west to east"

# scan chains: scan_in[i] to scan_out[i] through the SCD inputs, one clock domain each
set domains [flop_domains]
set chain_domains {}
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set roots {}
    set reached 0
    while {$net ne "NULL" && $length <= 20000} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} { set reached 1 }
        }
        if {$reached} break
        set next NULL
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst] }
        }
        if {$next eq "NULL"} break
        dict set roots [dict get $domains $next] 1
        incr length
        set net [[$next findITerm Q] getNet]
    }
    if {!$reached} {
        fail "chain $chain does not reach scan_out\[$chain\] (stopped after $length flops)"
        continue
    }
    if {[dict size $roots] != 1} { fail "chain $chain crosses domains [dict keys $roots]" }
    dict incr chain_domains [lindex [dict keys $roots] 0]
    incr chained $length
}
set expected {rx_clk0 2 rx_clk1 1 rx_clk2 1 rx_clk3 1 hclk 1 clk_core 10}
foreach {root count} $expected {
    set found [expr {[dict exists $chain_domains $root] ? [dict get $chain_domains $root] : 0}]
    if {$found != $count} { fail "$found chains in the $root domain, $count expected" }
}
pass "$chained flops on 16 chains"

# routing layers
if {[lindex $signal_layers end] ne "met4"} { fail "signal layers end at [lindex $signal_layers end], not met4" }
set high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 4} { incr high }
    }
}
if {$high} { fail "$high signal wire segments above met4" } else { pass "signal routing within met1 to met4" }

if {$failures} {
    puts "targets: $failures failures"
    exit 1
}
puts "targets: all met"
