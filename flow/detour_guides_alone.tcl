# Shared by flow/detour_guides.tcl and flow/eco_detours.tcl: in a scratch session that keeps only some
# nets, those nets are routed again on the flow's layers and adjustments, where nothing else competes, and
# each new guide is compared with the net's guide on the full route.

# Limits for taking the new guide: {ratio excess_um} for clock and signal nets. The guide on the full route
# must be over ratio times the new one and at least excess_um longer. Clock nets count from 50 um since
# every detour there is skew; on signal nets only the long detours cost timing, and each new guide puts load
# back into the crowded GCells that the router avoided.
set guide_limits {CLOCK {1.25 50.0} SIGNAL {1.5 300.0}}

# A guide as a list: layer, via layer, box and the two flags, as apply_detour_guides reads them after the
# net's name
proc guide_record {guide} {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    return [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "-" : [$via getName]}] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm] [$guide isJumper]]
}

# Routes the block as it stands and returns, for each net of lengths (its name and its guide length on the
# full route, in database units), a list: the new guide length, whether the limits take the new guide, and
# the new guide's records. A net without a new guide stops the session; the caller's name starts the error.
proc route_alone {lengths caller} {
    global guide_limits
    uplevel #0 {
        source flow/global_route_setup.tcl
        global_route -allow_congestion -verbose
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set results {}
    dict for {name length} $lengths {
        set net [$block findNet $name]
        set alone [net_guide_length $net]
        if {$alone == 0} { error "$caller: $name has no guide on the second route" }
        lassign [dict get $guide_limits [expr {[$net getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]] ratio excess_um
        set taken [expr {$length > $ratio * $alone && ($length - $alone) / double($dbu) > $excess_um}]
        dict set results $name [list $alone $taken [lmap guide [$net getGuides] { guide_record $guide }]]
    }
    return $results
}
