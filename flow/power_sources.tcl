# Feed points of the grid: where the top level's core ring meets each strap end at the block edge
source flow/open.tcl
read_stage 3_grid.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lines {}
foreach net_name [list $power_net $ground_net] {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            set inset [expr {min([$box getDX], [$box getDY]) / 2}]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$layer eq "met5"} {
                if {[$box xMin] == [$die xMin]} { lappend points [list met5 [expr {[$box xMin] + $inset}] $y] }
                if {[$box xMax] == [$die xMax]} { lappend points [list met5 [expr {[$box xMax] - $inset}] $y] }
            } elseif {$layer eq "met4"} {
                if {[$box yMin] == [$die yMin]} { lappend points [list met4 $x [expr {[$box yMin] + $inset}]] }
                if {[$box yMax] == [$die yMax]} { lappend points [list met4 $x [expr {[$box yMax] - $inset}]] }
            }
        }
    }
    if {[llength $points] == 0} { error "no strap of $net_name reaches the block edge" }
    set entries [lmap point [lsort -unique $points] {
        lassign $point layer x y
        format {["%s", %.3f, %.3f]} $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    }]
    lappend lines "sources.$net_name = \[\n    [join $entries ",\n    "],\n\]"
    puts "power sources: [llength $entries] on $net_name"
}
set handle [open $build/reports/power_sources.toml w]
puts $handle [join $lines "\n"]
close $handle
puts "written to $build/reports/power_sources.toml"
