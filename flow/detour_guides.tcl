# Guides for the nets that the global route sent the long way round
#
# Under congestion the global router sends some nets far round: on route_ninth's global route a clk_core arm
# of 711 um got a guide of 4,237 um round SRAM row A, which made 800 registers 1.0 ns late
# (runs/route_ninth.rst), and after the repair's incremental route a buffer in u_moment_fit drove 1.01 pF on a
# detour, 2.3 ns of setup (runs/signoff_eighth.rst). This scratch session reads the global route
# (6_global.odb), takes every clock net and every signal net whose guide is over twice its pins'
# half-perimeter and at least 300 um longer, removes all other signal nets, and routes the rest again on
# the same layers and adjustments, where nothing else competes (flow/detour_guides_alone.tcl). Where a clock
# net's guide on the full route is over 1.25 times as long as that and at least 50 um longer, or a signal
# net's over 1.5 times and at least 300 um longer, its new guide is written to build/DESIGN/detour_guides.txt;
# flow/route.tcl gives it to the net before detailed routing. The database is not written.
source flow/open.tcl
read_stage 6_global.odb
source flow/detour_guides_apply.tcl
source flow/detour_guides_alone.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set candidate_ratio 2.0
set candidate_excess_um 300.0
set own {}
set removed 0
set clock_count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK"} {
        dict set own [$net getName] [net_guide_length $net]
        incr clock_count
        continue
    }
    set box [$net getTermBBox]
    set hpwl [expr {[$box dx] + [$box dy]}]
    set length [net_guide_length $net]
    if {$length > $candidate_ratio * $hpwl && ($length - $hpwl) / double($dbu) > $candidate_excess_um} {
        dict set own [$net getName] $length
        continue
    }
    odb::dbNet_destroy $net
    incr removed
}
puts "detour guides: $clock_count clock nets and [expr {[dict size $own] - $clock_count}] long signal nets kept, $removed signal nets removed"
if {$clock_count == 0} { error "detour guides: no clock net" }

set results [route_alone $own "detour guides"]
set file [open $build/detour_guides.txt w]
set nets 0
set saved 0
dict for {name result} $results {
    lassign $result clean taken records
    if {!$taken} continue
    set length [dict get $own $name]
    puts [format "detour guides: %s %s %.0f um, %.0f um alone" [[$block findNet $name] getSigType] $name \
              [expr {$length / double($dbu)}] [expr {$clean / double($dbu)}]]
    foreach record $records { puts $file [list $name {*}$record] }
    incr nets
    set saved [expr {$saved + ($length - $clean) / double($dbu)}]
}
close $file
puts [format "detour guides: %d nets get a shorter guide, %.0f um of guide less" $nets $saved]
