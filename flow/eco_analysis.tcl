# Analyses for the ECO stage that need a session of their own, on the routed database and its extracted
# parasitics. ECO_ANALYSIS picks one:
#   shift       shift mode at every corner: the endpoints that miss hold by less than the margin, which the
#               ECO pads with a delay cell (the functional session cannot time shift mode: a second mode
#               in one session crashed the timer)
#   clock_slew  typical corner only, as the sign-off reads it: the leaf buffers with a clock pin over the
#               slew limit, which the ECO splits
# The result is a Tcl list in build/DESIGN/eco/ANALYSIS.tcl, read by flow/DESIGN/eco.tcl.
source flow/open.tcl
source flow/$::env(BLOCK)/eco_setup.tcl
set analysis $::env(ECO_ANALYSIS)
switch $analysis {
    shift { set corners $eco_corners }
    clock_slew { set corners [dict create typical [dict get $eco_corners typical]] }
    default { error "eco_analysis: unknown analysis '$analysis'" }
}
read_stage 6_route.odb
set clock_tree_built 1
# Parasitics before constraints: the port budgets follow the clock arrivals at the time the SDC is read.
dict for {corner setting} $corners {
    read_spef -corner $corner $build/eco/$corner.spef
}

set result {}
if {$analysis eq "shift"} {
    read_constraints shift
    foreach corner [dict keys $corners] {
        foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $eco_shift_hold_margin \
                          -group_path_count 5000 -endpoint_path_count 1] {
            set pin [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $result $pin] || $slack < [dict get $result $pin]} { dict set result $pin $slack }
        }
        puts [format "eco_analysis: shift %s hold %.3f ns" $corner [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
    }
    puts "eco_analysis: [dict size $result] shift-mode endpoints under $eco_shift_hold_margin ns of hold slack"
} else {
    read_constraints func
    set over 0
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e9}]
        if {$slew <= $eco_clock_slew_limit} continue
        incr over
        set driver [get_full_name [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        if {![dict exists $result $driver] || $slew > [dict get $result $driver]} { dict set result $driver $slew }
    }
    puts "eco_analysis: $over clock pins over $eco_clock_slew_limit ns at typical, on [dict size $result] drivers"
}
dict for {name value} $result { puts [format "eco_analysis: %s %.3f" $name $value] }
set handle [open $build/eco/$analysis.tcl w]
puts $handle "# $analysis analysis on 6_route.odb, written by flow/eco_analysis.tcl"
puts $handle [list set eco_$analysis $result]
close $handle
