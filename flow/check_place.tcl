# Checks on the globally placed design in one mode: constraints, macros and supplies
source flow/open.tcl
set mode $::env(CHECK_MODE)
read_stage 4_gplace.odb
set failures {}

# A query in the SDC that finds nothing is an error here, where the timer would only warn.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [loose_COMMAND {*}$args]
        if {[llength $found] == 0} { error "COMMAND $args matches nothing" }
        return $found
    }]
}
if {[catch {read_constraints $mode} message]} { lappend failures "constraints: $message" }
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::loose_$command ::$command
}

# Unconstrained endpoints. Scan data pins and scan outputs are only timed in shift mode, which checks them.
set report $build/reports/check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set file [open $report]
set findings {}
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match Warning:* $line]} continue
    if {$mode eq "func" && ([string match */SCD $line] || [string match scan_out* $line])} continue
    lappend findings $line
}
close $file
if {[llength $findings]} { lappend failures "check_setup: [llength $findings] findings, first [lindex $findings 0] (see $report)" }

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    set name [$inst getName]
    regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank
    set box [$inst getBBox]
    set expected [expr {$bank < 5 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} { lappend failures "$name: orientation [$inst getOrient], expected $expected" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend failures "$name: placement status [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name: outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} { lappend failures "$name: off the manufacturing grid" }
    set top [expr {[$box yMax] / double([$block getDbUnitsPerMicron]) - $sram_top_offset}]
    if {abs($top / $sram_row_pitch - round($top / $sram_row_pitch)) > 1e-6} { lappend failures "$name: top edge off the SRAM row grid" }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps $other"
        }
    }
    lappend boxes $name $box
}
if {[llength $boxes] != 20} { lappend failures "found [expr {[llength $boxes] / 2}] SRAMs, expected 10" }

# supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? $power_net : $ground_net}]
        if {$net eq "NULL" || [$net getName] ne $wanted} { incr unconnected }
    }
}
if {$unconnected} { lappend failures "$unconnected supply pins not on their supply net" }
# Cells are not on rows yet, so the grid's own shapes are checked and the cells' pins by their nets above.
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend failures "grid $net: $message" }
}

if {[llength $failures]} {
    foreach failure $failures { puts "CHECK FAIL $failure" }
    error "[llength $failures] placement checks failed"
}
puts "CHECK PASS $mode: constraints, endpoints, macros and supplies"
