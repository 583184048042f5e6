# Libraries, corners and parasitic estimates shared by every OpenROAD step
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $threads
file mkdir $build/reports $build/logs

proc read_libraries {} {
    global tech_lef cell_lef sram_lef corners cell_lib_dir sram_lib
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    define_corners {*}[dict keys $corners]
    dict for {corner setting} $corners {
        set library [lindex $setting 0]
        read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$library.lib
        read_liberty -corner $corner $sram_lib
    }
}

# Per-layer R and C from the kit's calibre-derived extraction rules: resistance and total capacitance of a
# minimum-width wire over the substrate with a neighbour on each side at twice its width (the OVER 0 table).
proc calibre_layer_rc {path} {
    set names {li1 met1 met2 met3 met4 met5}
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set result {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
        if {![regexp {^Metal (\d+) OVER 0$} [string trim [lindex $lines $index]] -> metal]} continue
        set row [lindex $lines [expr {$index + 3}]]
        if {[llength $row] != 4} { error "unexpected row '$row' in $path" }
        lassign $row spacing coupling ground resistance
        dict set result [lindex $names [expr {$metal - 1}]] [list $resistance [expr {2 * $coupling + $ground}]]
    }
    if {[dict size $result] != 6} { error "found [dict size $result] of 6 layers in $path" }
    return $result
}

proc set_parasitics {} {
    global corners rc_rules_dir signal_layers clock_layers
    dict for {corner setting} $corners {
        set rules $rc_rules_dir/rules.openrcx.sky130A.[lindex $setting 1].calibre
        dict for {layer values} [calibre_layer_rc $rules] {
            lassign $values resistance capacitance
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
        }
        set_wire_rc -corner $corner -signal -layers {met2 met3}
        set_wire_rc -corner $corner -clock -layers $clock_layers
    }
}

proc read_stage {name} {
    global build
    read_libraries
    read_db $build/$name
    set_parasitics
}

proc read_constraints {mode} {
    read_sdc constraints/$mode.sdc
}

# Ports under case analysis get no buffer and their nets no repair, and paths that only shift mode uses get
# no hold repair. The flow frees both test controls while it repairs.
proc free_test_controls {} {
    unset_case_analysis [get_ports {test_mode scan_en}]
}

proc report_corners {title} {
    global build corners
    set file $build/reports/$title.rpt
    set handle [open $file w]
    close $handle
    foreach corner [dict keys $corners] {
        report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $file
        report_checks -scenes $corner -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $file
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    set handle [open $build/reports/$title.slack w]
    foreach corner [dict keys $corners] {
        set setup [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]
        set line [format "%s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f" $title $corner $setup $total $hold]
        puts $line
        puts $handle $line
    }
    close $handle
}
