# Shift-mode hold endpoints for the ECO, on the routed database and its extracted parasitics
# This has a session of its own, because a second mode in the ECO session crashed the timer.
source flow/open.tcl
source flow/$::env(BLOCK)/eco_setup.tcl
set corners $eco_corners
read_stage $eco_source
set clock_tree_built 1
# Parasitics go in before the constraints, because the tester's input and output times follow the mean clock
# arrival that is known when the SDC is read.
dict for {corner setting} $corners {
    read_spef -corner $corner $eco_dir/$corner.spef
}
read_constraints shift

set result {}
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
dict for {name value} $result { puts [format "eco_analysis: %s %.3f" $name $value] }

set handle [open $eco_dir/shift.tcl w]
puts $handle "# shift-mode hold endpoints on $eco_source, from flow/eco_analysis.tcl"
puts $handle [list set eco_shift $result]
# The closing pass delays the clocks of some capture registers (flow/maule_trg/eco_close.tcl), which takes
# shift-mode hold from their data pins, so it also gets the shift-mode hold at each corner of every endpoint
# under a wider bound.
if {$eco_close} {
    set near {}
    foreach corner [dict keys $corners] {
        foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $eco_capture_shift_bound \
                          -group_path_count 200000 -endpoint_path_count 1] {
            dict set near [get_full_name [get_property $path endpoint]] $corner [get_property $path slack]
        }
    }
    puts "eco_analysis: [dict size $near] shift-mode endpoints under $eco_capture_shift_bound ns of hold slack"
    puts $handle [list set eco_shift_near $near]
}
close $handle
