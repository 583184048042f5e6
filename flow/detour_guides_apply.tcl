# Shared by flow/detour_guides.tcl, which writes the guides of nets that the global route sent the long way
# round, and flow/route.tcl, which gives those guides to the nets before detailed routing.

# Length of a net's guide: the sum of its boxes' long sides, in database units
proc net_guide_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        incr length [expr {max([$box dx], [$box dy])}]
    }
    return $length
}

# The first pin of a net that no box touches, or an empty string
proc uncovered_pin {net boxes} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$iterm getBBox]] }
    foreach bterm [$net getBTerms] { lappend pins [list [$bterm getName] [$bterm getBBox]] }
    foreach pin $pins {
        lassign $pin name box
        set inside 0
        foreach guide $boxes {
            lassign $guide x0 y0 x1 y1
            if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
                set inside 1
                break
            }
        }
        if {!$inside} { return $name }
    }
    return ""
}

# Give each net in the file its guides from there. A net with a pin outside them keeps its own guide; a line
# that does not parse or names no net stops the step.
proc apply_detour_guides {path} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    if {![file exists $path]} { error "detour guides: no $path" }
    set file [open $path]
    set guides {}
    while {[gets $file line] >= 0} {
        if {[llength $line] != 9} { error "detour guides: unparsed line '$line' in $path" }
        dict lappend guides [lindex $line 0] [lrange $line 1 end]
    }
    close $file
    set replaced 0
    set kept 0
    dict for {name net_guides} $guides {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "detour guides: no net $name in the database" }
        set uncovered [uncovered_pin $net [lmap guide $net_guides { lrange $guide 2 5 }]]
        if {$uncovered ne ""} {
            puts "detour guides: $name keeps its own guide, pin $uncovered lies outside the new one"
            incr kept
            continue
        }
        $net clearGuides
        foreach guide $net_guides {
            lassign $guide layer via x0 y0 x1 y1 term jumper
            set via_layer [expr {$via eq "-" ? "NULL" : [$tech findLayer $via]}]
            set created [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
            if {$term} { $created setIsConnectedToTerm 1 }
            if {$jumper} { $created setIsJumper 1 }
        }
        incr replaced
    }
    puts "detour guides: $replaced nets take the shorter guide, $kept keep their own"
}
