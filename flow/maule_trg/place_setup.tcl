# AHB slave into the east strip
# Global placement spreads the slave towards the core registers that it samples, up to 2 mm from its pins,
# and the address decode and read mux between the AHB inputs and read_data_q then missed setup by 5 ns at
# global route. The slave's registers and the combinational cones that feed them are moved, in their relative
# order, into the east strip beside the AHB pins before legalization. Its only nets to the core are the
# handshake levels and the held snapshot and shadow words, which have a whole core period.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sequential {dfxtp|dfrtp|dfstp|sdfxtp|sdfrtp|sdfstp|dlclkp|sdlclkp|dlxtn|dlxtp}

set slave {}
foreach inst [$block getInsts] {
    if {[string match u_ahb_regs.* [$inst getName]]} { dict set slave [$inst getName] $inst }
}
set queue [dict values $slave]
while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            set master [$source getMaster]
            if {[dict exists $slave [$source getName]] || [$master isBlock]} continue
            if {[regexp "__($sequential)_" [$master getName]]} continue
            dict set slave [$source getName] $source
            lappend queue $source
        }
    }
}

# Target box: the strip's width, centred on the AHB pins, at about 30% of its area
set area 0.0
set xs {}
set ys {}
foreach inst [dict values $slave] {
    set box [$inst getBBox]
    set area [expr {$area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
    lappend xs [expr {[$box xMin] / double($dbu)}]
    lappend ys [expr {[$box yMin] / double($dbu)}]
}
set core [$block getCoreArea]
set strip_x1 [expr {[$core xMax] / double($dbu) - 10.0}]
set strip_x0 [expr {$strip_x1 - $east_strip + 20.0}]
set pin_ys {}
foreach bterm [$block getBTerms] {
    if {![regexp {^h} [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] { lappend pin_ys [expr {([[$bpin getBBox] yMin] + [[$bpin getBBox] yMax]) / 2.0 / $dbu}] }
}
set centre_y [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]
set height [expr {min($area / 0.3 / ($strip_x1 - $strip_x0), [$core dy] / double($dbu) - 40.0)}]
set target_y0 [expr {max([$core yMin] / double($dbu) + 20.0, $centre_y - $height / 2.0)}]
set target_y0 [expr {min($target_y0, [$core yMax] / double($dbu) - 20.0 - $height)}]

set x_min [tcl::mathfunc::min {*}$xs]
set x_span [expr {max([tcl::mathfunc::max {*}$xs] - $x_min, 1.0)}]
set y_min [tcl::mathfunc::min {*}$ys]
set y_span [expr {max([tcl::mathfunc::max {*}$ys] - $y_min, 1.0)}]
foreach inst [dict values $slave] {
    set box [$inst getBBox]
    set x [expr {$strip_x0 + ([$box xMin] / double($dbu) - $x_min) / $x_span * ($strip_x1 - $strip_x0 - 10.0)}]
    set y [expr {$target_y0 + ([$box yMin] / double($dbu) - $y_min) / $y_span * $height}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}
puts [format "slave strip: %d cells, %.0f um2, moved into x %.0f to %.0f, y %.0f to %.0f" \
    [dict size $slave] $area $strip_x0 $strip_x1 $target_y0 [expr {$target_y0 + $height}]]

# Read-edge keep-outs
# The last global-route overflow sat in the GCells along the top edge of S2, where its 32 read-data pins
# leave into the densest part of the centre band. The read edge of every SRAM (top of row A, bottom of row B)
# therefore keeps cells 25 um away, where the other edges keep 10 um.
# Taps inside a keep-out would fail the row check, and its rows hold no cells, so they are removed.
set read_clearance 25.0
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($sram_halo * $dbu)}]
    set reach [expr {round($read_clearance * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set area [list [expr {[$box xMin] - $halo}] [$box yMax] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $reach}]]
    } else {
        set area [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $halo}] [$box yMin]]
    }
    odb::dbBlockage_create $block {*}$area
    lappend keep_outs $area
}
set removed_taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    set box [$inst getBBox]
    foreach area $keep_outs {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            odb::dbInst_destroy $inst
            incr removed_taps
            break
        }
    }
}
puts "read-edge keep-outs: [llength $keep_outs], $removed_taps taps removed inside them"
