# Shorter guides for the nets that the ECO's incremental global route sent the long way round
#
# flow/maule_trg/eco.tcl lists each touched net whose guide is over three times its pins' half-perimeter
# and 300 um longer in eco/detours.txt of its pass. On route_compressed's second pass two placement buffers
# drove 1,138 and 1,242 um of guide for boxes of 142 and 105 um, and their loads were the worst slew at ss
# (1.335 ns, runs/route_compressed.rst; runs/eco_detours.rst for this step). This scratch session reads the
# ECO's database, removes every other net, and routes the listed nets again on the same layers and
# adjustments, where nothing else competes. Each net whose guide comes out shorter by the limits of
# flow/detour_guides_alone.tcl (clock nets 1.25 times and 50 um, signal nets 1.5 times and 300 um) has its
# new guide written to eco/detour_guides.txt, in the format that apply_detour_guides reads. The database is
# not written.
source flow/open.tcl
source flow/$::env(BLOCK)/eco_setup.tcl
read_stage $eco_database
source flow/detour_guides_apply.tcl
source flow/detour_guides_alone.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set names {}
set handle [open $eco_dir/detours.txt]
while {[gets $handle line] >= 0} {
    if {[llength $line] != 1} { error "eco_detours: unparsed line '$line' in $eco_dir/detours.txt" }
    set net [$block findNet [lindex $line 0]]
    if {$net eq "NULL"} { error "eco_detours: no net [lindex $line 0] in $eco_database" }
    dict set names [$net getName] [net_guide_length $net]
}
close $handle
if {[dict size $names] == 0} { error "eco_detours: $eco_dir/detours.txt names no net" }

# whether two boxes {x0 y0 x1 y1} overlap or abut
proc boxes_touch {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $ax1 >= $bx0 && $ay0 <= $by1 && $ay1 >= $by0}]
}

# the guides among records that touch a box
proc touching {box records} {
    set found {}
    foreach record $records {
        if {[boxes_touch $box [lrange $record 2 5]]} { lappend found $record }
    }
    return $found
}

# gcell lines along one axis, read once
set grid [$block getGCellGrid]
set gcell_x [lsort -integer -unique [$grid getGridX]]
set gcell_y [lsort -integer -unique [$grid getGridY]]

# the span of lines that holds a coordinate
proc gcell_span {lines value} {
    set low [lindex $lines 0]
    foreach line $lines {
        if {$line > $value} { return [list $low $line] }
        set low $line
    }
    return {}
}

# whether two boxes share a stretch of edge or overlap, so that guides on one layer join
proc boxes_join {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {($ax0 < $bx1 && $ax1 > $bx0 && $ay0 <= $by1 && $ay1 >= $by0)
                  || ($ay0 < $by1 && $ay1 > $by0 && $ax0 <= $bx1 && $ax1 >= $bx0)}]
}

# A guide on the GCell that holds the pin's centre, joined to a box of the new guide beside it, on li1 or
# met1 where the new guide has one there, or an empty list
proc gcell_patch {pin records} {
    global gcell_x gcell_y
    lassign $pin x0 y0 x1 y1
    set xs [gcell_span $gcell_x [expr {($x0 + $x1) / 2}]]
    set ys [gcell_span $gcell_y [expr {($y0 + $y1) / 2}]]
    if {$xs eq "" || $ys eq ""} { return {} }
    set cell [list [lindex $xs 0] [lindex $ys 0] [lindex $xs 1] [lindex $ys 1]]
    set found {}
    foreach record $records {
        if {![boxes_join $cell [lrange $record 2 5]]} continue
        if {[lindex $record 0] in {li1 met1}} {
            return [list {*}[lrange $record 0 1] {*}$cell 1 0]
        }
        if {$found eq ""} { set found [list {*}[lrange $record 0 1] {*}$cell 1 0] }
    }
    return $found
}

set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $names [$net getName]]} continue
    odb::dbNet_destroy $net
    incr removed
}
puts "eco_detours: [dict size $names] nets kept, $removed removed"

set results [route_alone $names eco_detours]
set file [open $eco_dir/detour_guides.txt w]
set nets 0
set saved 0
dict for {name result} $results {
    lassign $result alone taken records
    set net [$block findNet $name]
    set length [dict get $names $name]
    set patched {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[touching $pin $records] ne ""} continue
        # The route alone can put a pin in the GCell beside the one that holds it (net24178's _075476_/B on
        # route_compressed's second pass), and apply_detour_guides keeps the old guide of a net with a pin
        # outside the new one. Such a pin gets its own GCell, joined to the new guide beside it; a pin
        # farther out leaves the net on its old guide.
        set patch [gcell_patch $pin $records]
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$patch eq ""} {
            set taken 0
            lappend patched "$pin_name not joined"
            continue
        }
        lappend patched "$pin_name one GCell on [lindex $patch 0]"
        lappend records $patch
    }
    puts [format "eco_detours: %s %s %.0f um, %.0f um alone%s%s" [$net getSigType] $name \
              [expr {$length / double($dbu)}] [expr {$alone / double($dbu)}] [expr {$taken ? ", taken" : ""}] \
              [expr {[llength $patched] ? ", pins [join $patched {, }]" : ""}]]
    if {!$taken} continue
    foreach record $records { puts $file [list $name {*}$record] }
    incr nets
    set saved [expr {$saved + ($length - $alone) / double($dbu)}]
}
close $file
puts [format "eco_detours: %d nets get a shorter guide, %.0f um of guide less" $nets $saved]
