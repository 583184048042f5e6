# Read-edge keep-outs
# The last global-route overflow sat in the GCells along the top edge of S2, where its 32 read-data pins
# leave into the densest part of the centre band. The read edge of every SRAM (top of row A, bottom of row B)
# therefore keeps cells 25 um away, where the other edges keep 10 um.
# Taps inside a keep-out would fail the row check, and its rows hold no cells, so they are removed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
