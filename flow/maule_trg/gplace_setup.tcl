# AHB slave seed: the hclk registers are fixed in the east strip beside the AHB pins for global placement.
# Unfixed, timing-driven placement pulled the 334 status capture registers towards the core registers that
# feed them across the die, and the read multiplexer spread round the SRAM rows with them (runs/place_fences.rst,
# runs/route_seventh.rst). A placement region for the slave diverged (GPL-0304), so its registers are seeded
# instead: the read multiplexer, the decode and the clock gates then follow them. Each register goes to the
# band of the read-data bit that it feeds, bit 0 lowest as on the east edge, and registers that feed no read
# bit (shadow copies, address, handshake) go to a column on the west side of the area, towards the core.
# Global placement frees them again once it is done, so that legalisation may move them.

set slave_block [ord::get_db_block]
set slave_dbu [$slave_block getDbUnitsPerMicron]

# Area: the east strip, from 20 um east of the last SRAM column to 6 um inside the core, over the height of
# the AHB pins and 40 um beyond each end.
set slave_east_x 0
foreach inst [$slave_block getInsts] {
    if {[[$inst getMaster] isBlock]} { set slave_east_x [expr {max($slave_east_x, [[$inst getBBox] xMax])}] }
}
set slave_core [$slave_block getCoreArea]
set slave_x0 [expr {$slave_east_x + 20 * $slave_dbu}]
set slave_x1 [expr {[$slave_core xMax] - 6 * $slave_dbu}]
set slave_pin_y {}
foreach bterm [$slave_block getBTerms] {
    if {![regexp {^(h[a-z]+)(\[\d+\])?$} [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] { lappend slave_pin_y [[$bpin getBBox] yMin] }
}
if {[llength $slave_pin_y] < 80} { error "AHB seed: found [llength $slave_pin_y] AHB pins" }
set slave_y0 [expr {[tcl::mathfunc::min {*}$slave_pin_y] - 40 * $slave_dbu}]
set slave_y1 [expr {[tcl::mathfunc::max {*}$slave_pin_y] + 40 * $slave_dbu}]
set slave_misc_x1 [expr {$slave_x0 + 50 * $slave_dbu}]

# Read-data bit of a register, or -1 for none, from the read words of the register map.
proc slave_read_bit {name} {
    if {[regexp {^u_ahb_regs\.capture_q\\?\[(\d+)\\?\]} $name -> index]} {
        if {$index < 112} { return [expr {$index % 32}] }
        if {$index < 304} { return [expr {($index - 112) % 32}] }
        if {$index < 310} { return [expr {$index - 304}] }
        if {$index < 318} { return [expr {$index - 310 + 16}] }
        return [expr {$index - 318}]
    }
    foreach {pattern offset} {hrdata 0 pixel_threshold_q 0 patch_threshold_q 0 shift_q 0 margin_q 8 training_q 0
                              g_gradient\\\\?\\\[\\d+\\\\?\\\]\\.gradient_q 0} {
        if {[regexp "^u_ahb_regs\\.${pattern}\\\\?\\\[(\\d+)\\\\?\\\]" $name -> index]} { return [expr {$index + $offset}] }
    }
    if {[regexp {^u_ahb_regs\.status_hold_q} $name]} { return 8 }
    return -1
}

set slave_bits [dict create]
set slave_misc {}
foreach inst [$slave_block getInsts] {
    set name [$inst getName]
    if {![regexp {__s?df} [[$inst getMaster] getName]]} continue
    if {![regexp {^(u_ahb_regs\.|shadow_config\\?\[|shadow_command\\?\[)} $name]} continue
    set bit [slave_read_bit $name]
    if {$bit < 0} { lappend slave_misc $inst } else { dict lappend slave_bits $bit $inst }
}

set slave_row [expr {round(2.72 * $slave_dbu)}]
set slave_site [expr {round(0.46 * $slave_dbu)}]
proc slave_put {inst x y} {
    set row [expr {($y - [$::slave_core yMin]) / $::slave_row}]
    set y [expr {[$::slave_core yMin] + $row * $::slave_row}]
    set x [expr {[$::slave_core xMin] + (($x - [$::slave_core xMin]) / $::slave_site) * $::slave_site}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::seeded_insts $inst
}

# Bit bands: registers spread along two rows of each band, east of the misc column.
set slave_band [expr {($slave_y1 - $slave_y0) / 32}]
set slave_seeded 0
set seeded_insts {}
dict for {bit insts} $slave_bits {
    set count [llength $insts]
    set per_row [expr {($count + 1) / 2}]
    set step [expr {($slave_x1 - $slave_misc_x1) / max($per_row, 1)}]
    set index 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
        set x [expr {$slave_misc_x1 + ($index / 2) * $step}]
        set y [expr {$slave_y0 + $bit * $slave_band + ($index % 2) * 2 * $slave_row}]
        slave_put $inst $x $y
        incr index
        incr slave_seeded
    }
}
# Misc column: four registers a row, every other row.
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slave_misc] {
    set x [expr {$slave_x0 + ($index % 4) * 12 * $slave_dbu}]
    set y [expr {$slave_y0 + ($index / 4) * 2 * $slave_row}]
    if {$y > $slave_y1} { error "AHB seed: misc column overflows at register $index" }
    slave_put $inst $x $y
    incr index
    incr slave_seeded
}
puts [format "AHB seed: %d registers fixed in x %.1f to %.1f, y %.1f to %.1f um (%d read-bit, %d misc)" \
    $slave_seeded [expr {$slave_x0 / double($slave_dbu)}] [expr {$slave_x1 / double($slave_dbu)}] \
    [expr {$slave_y0 / double($slave_dbu)}] [expr {$slave_y1 / double($slave_dbu)}] \
    [expr {$slave_seeded - [llength $slave_misc]}] [llength $slave_misc]]
