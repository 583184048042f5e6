# Floorplan: outline, SRAM rows, gap blockages, taps and pins
source flow/open.tcl
read_libraries
read_verilog $build/1_synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {$value / double($::dbu)}] }
proc units {value} { return [expr {round($value * $::dbu)}] }

# Outline: the frozen die, with the core inset by whole sites and rows
set file [open $build/reports/synth_area.txt]
set synth_area [read $file]
close $file
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} { error "SRAM [$inst getName] has no bank index" }
    dict set srams $bank $inst
}
if {[lsort -integer [dict keys $srams]] ne {0 1 2 3 4 5 6 7 8 9}} { error "expected SRAM banks 0 to 9, found [dict keys $srams]" }
set master [[dict get $srams 0] getMaster]
set sram_width [microns [$master getWidth]]
set sram_height [microns [$master getHeight]]
set macro_area [expr {10 * $sram_width * $sram_height}]

set row_height 2.72
set site_width 0.46
lassign $die_size die_width die_height
set core_x0 [expr {12 * $site_width}]
set core_y0 [expr {2 * $row_height}]
set core_width [expr {$die_width - 2 * $core_x0}]
set core_height [expr {$die_height - 2 * $core_y0}]
foreach {size pitch} [list $core_width $site_width $core_height $row_height] {
    if {abs($size / $pitch - round($size / $pitch)) > 1e-6} { error "core size $size um is not a whole number of $pitch um" }
}
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
source $platform_dir/make_tracks.tcl
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um (%.3f mm2), die %.2f x %.2f um, utilization %.3f" \
    [dict get $synth_area cell_area_um2] $macro_area $core_width $core_height [expr {$core_width * $core_height / 1e6}] \
    $die_width $die_height [expr {([dict get $synth_area cell_area_um2] + $macro_area) / ($core_width * $core_height)}]]

# Bands, south to north. The north band only holds row B's write registers, so it keeps its fixed depth.
# The rest of the height that the two SRAM rows leave free is shared by the south band (lane capture, FIFOs,
# align, prefilters, row A write side) and the centre band (read capture, fit, sums) in the ratio 280 to 390.
# Each SRAM row is then moved down to the nearest legal top edge, sram_top_offset above a multiple of 6.9 um, which
# leaves the north band a little deeper.
set free_height [expr {$core_height - 2 * $sram_height}]
set shared_height [expr {$free_height - $north_band_min}]
set south_band [expr {$shared_height * 280.0 / 670.0}]
set centre_band [expr {$shared_height - $south_band}]
proc legal_bottom {bottom} {
    set top [expr {$bottom + $::sram_height}]
    set top [expr {floor(($top - $::sram_top_offset) / $::sram_row_pitch) * $::sram_row_pitch + $::sram_top_offset}]
    return [expr {round(($top - $::sram_height) * 200) / 200.0}]
}
set row_a_y [legal_bottom [expr {$core_y0 + $south_band}]]
set row_b_y [legal_bottom [expr {$row_a_y + $sram_height + $centre_band}]]
set north_band [expr {$core_y0 + $core_height - $row_b_y - $sram_height}]
if {$north_band < $north_band_min} { error "north band of $north_band um is below $north_band_min um" }

# Columns: the east strip keeps its width for the AHB slave and clock roots, and the west channel takes the rest.
set columns_width [expr {5 * $sram_width + 4 * $sram_gap}]
set west_width [expr {$core_width - $east_strip - $columns_width}]
if {$west_width < $west_channel} { error "west channel of $west_width um is below $west_channel um" }
set column_x0 [expr {floor(($core_x0 + $west_width) / $site_width) * $site_width}]
puts [format "bands: south %.1f, row A at y %.2f, centre %.1f, row B at y %.2f, north %.1f um; west channel %.1f, east strip %.1f um" \
    [expr {$row_a_y - $core_y0}] $row_a_y [expr {$row_b_y - $row_a_y - $sram_height}] $row_b_y $north_band \
    [expr {$column_x0 - $core_x0}] [expr {$core_x0 + $core_width - $column_x0 - $columns_width}]]

# SRAM rows: banks 0 to 4 in row A read north (R0), banks 5 to 9 in row B are mirrored to read south (MX)
dict for {bank inst} $srams {
    set column [expr {$bank % 5}]
    set x [expr {$column_x0 + $column * ($sram_width + $sram_gap)}]
    if {$bank < 5} {
        place_macro -macro_name [$inst getName] -location [list $x $row_a_y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $row_b_y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

# Halos: a hard blockage 10 um round each SRAM keeps cells off its pins and edges.
dict for {bank inst} $srams {
    set box [$inst getBBox]
    set halo [units $sram_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# taps and endcaps
tapcell -distance 14 -tapcell_master $tap_cell -endcap_master $endcap_cell \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# Gap blockages. Logic packed into the 60 um gaps chokes the routes between bands, so each half of a gap
# gets soft blockages, except beside the signal pins on its own SRAM wall, where the pointer copies belong.
set pin_clearance [units 20.0]
proc wall_pin_spans {inst side} {
    set box [$inst getBBox]
    set spans {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$iterm getBBox]
        set on_wall [expr {$side eq "east" ? [$pin xMax] >= [$box xMax] - 10 : [$pin xMin] <= [$box xMin] + 10}]
        if {$on_wall} { lappend spans [list [expr {[$pin yMin] - $::pin_clearance}] [expr {[$pin yMax] + $::pin_clearance}]] }
    }
    return $spans
}
proc free_spans {low high taken} {
    set spans {}
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span from to
        if {$from > $low} { lappend spans [list $low [expr {min($from, $high)}]] }
        set low [expr {max($low, $to)}]
    }
    if {$low < $high} { lappend spans [list $low $high] }
    return [lmap span $spans { if {[lindex $span 1] - [lindex $span 0] < [units 10.0]} continue; set span }]
}
set gap_blockages 0
foreach row {{0 1 2 3 4} {5 6 7 8 9}} {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set west_box [[dict get $srams $west] getBBox]
        set east_box [[dict get $srams $east] getBBox]
        set x0 [expr {[$west_box xMax] + [units $sram_halo]}]
        set x1 [expr {[$east_box xMin] - [units $sram_halo]}]
        set middle [expr {($x0 + $x1) / 2}]
        set halves [list [list $x0 $middle [dict get $srams $west] east] [list $middle $x1 [dict get $srams $east] west]]
        foreach half $halves {
            lassign $half left right inst side
            foreach span [free_spans [$west_box yMin] [$west_box yMax] [wall_pin_spans $inst $side]] {
                set blockage [odb::dbBlockage_create $block $left [lindex $span 0] $right [lindex $span 1]]
                $blockage setSoft
                incr gap_blockages
            }
        }
    }
}
puts "gap blockages: $gap_blockages"

# Pins. Each lane is one compact group at a fixed pitch with its forwarded clock in the middle, and the four
# groups are spread evenly along the south edge west of the east strip, in lane order.
set pin_pitch 3.68
proc lane_pins {lane} {
    set width [expr {$lane == 0 ? 112 : 64}]
    set pins {}
    for {set bit 0} {$bit < $width / 2} {incr bit} { lappend pins "lane${lane}_data\[$bit\]" }
    lappend pins lane${lane}_valid rx_clk$lane lane${lane}_frame
    for {set bit [expr {$width / 2}]} {$bit < $width} {incr bit} { lappend pins "lane${lane}_data\[$bit\]" }
    return $pins
}
proc place_edge_pins {pins edge centre} {
    set layer [expr {$edge in {south north} ? $::pin_layer_vertical : $::pin_layer_horizontal}]
    set track [expr {$edge in {south north} ? 0.46 : 0.68}]
    set offset [expr {$track / 2}]
    set start [expr {$centre - $::pin_pitch * ([llength $pins] - 1) / 2.0}]
    foreach pin $pins {
        set along [expr {round(($start - $offset) / $track) * $track + $offset}]
        switch $edge {
            south { place_pin -pin_name $pin -layer $layer -location [list $along 0] -pin_size {0.28 1.0} -force_to_die_boundary }
            north { place_pin -pin_name $pin -layer $layer -location [list $along $::die_height] -pin_size {0.28 1.0} -force_to_die_boundary }
            east { place_pin -pin_name $pin -layer $layer -location [list $::die_width $along] -pin_size {1.0 0.3} -force_to_die_boundary }
        }
        set start [expr {$start + $::pin_pitch}]
    }
}
set lane_slot [expr {($core_width - $east_strip) / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
    place_edge_pins [lane_pins $lane] south [expr {$core_x0 + ($lane + 0.5) * $lane_slot}]
}

# The trigger output leaves north over the middle of the SRAM columns.
set trigger_pins {}
for {set bit 15} {$bit >= 0} {incr bit -1} { lappend trigger_pins "trig_out\[$bit\]" }
place_edge_pins $trigger_pins north [expr {$column_x0 + $columns_width / 2}]

# East edge: clk_core and rst_n at mid-height, the AHB port above them and the test port below.
set ahb_pins {hclk hresetn hsel hwrite hready hreadyout hresp}
foreach {bus width} {haddr 12 htrans 2 hsize 3 hwdata 32 hrdata 32} {
    for {set bit 0} {$bit < $width} {incr bit} { lappend ahb_pins "$bus\[$bit\]" }
}
set test_pins {test_mode scan_en}
for {set bit 0} {$bit < 16} {incr bit} { lappend test_pins "scan_in\[$bit\]" "scan_out\[$bit\]" }
set middle [expr {$die_height / 2}]
place_edge_pins {rst_n clk_core} east $middle
place_edge_pins $ahb_pins east [expr {$middle + 2 * $pin_pitch + $pin_pitch * ([llength $ahb_pins] - 1) / 2.0}]
place_edge_pins $test_pins east [expr {$middle - 2 * $pin_pitch - $pin_pitch * ([llength $test_pins] - 1) / 2.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins left unplaced: $unplaced" }

write_db $build/2_floorplan.odb
