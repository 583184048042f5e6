# Hand-off views of the final block, one step, corner and mode per session
source flow/open.tcl
set step $::env(VIEW_STEP)
set handoff $build/handoff
file mkdir $handoff
set source_line "written by flow/views.tcl (make views) from $build/7_final.odb"

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# netlist and abstract
if {$step eq "abstract"} {
    read_db $build/7_final.odb
    set block [ord::get_db_block]
    write_verilog $handoff/maule_trg.v

    # The clock ports are marked as clocks for the top level's router and tree builder.
    foreach name {clk_core rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk} {
        [$block findBTerm $name] setSigType CLOCK
    }
    set abstract $handoff/maule_trg.lef
    write_abstract_lef -bloat_occupied_layers $abstract.raw

    # Antenna areas of the cell pins, from the cell and SRAM LEFs
    set areas {}
    foreach path [list $cell_lef $sram_lef] {
        set handle [open $path]
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
            if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
            if {![regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} continue
            set key [list $macro $pin $kind]
            dict set areas $key [expr {([dict exists $areas $key] ? [dict get $areas $key] : 0.0) + $value}]
        }
        close $handle
    }

    # Each port takes the gate area of the cell inputs on its net and the diffusion area of the drivers and
    # diodes there. An input that reaches no cell gets a gate area of 0.
    set pin_areas {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set total {GATE 0.0 DIFF 0.0}
        set cells 0
        foreach iterm [[$bterm getNet] getITerms] {
            set macro [[[$iterm getInst] getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            incr cells
            foreach kind {GATE DIFF} {
                set key [list $macro $pin $kind]
                if {[dict exists $areas $key]} { dict set total $kind [expr {[dict get $total $kind] + [dict get $areas $key]}] }
            }
        }
        set gate [dict get $total GATE]
        set diff [dict get $total DIFF]
        set direction [$bterm getIoType]
        if {$direction eq "OUTPUT" && $diff == 0.0} { error "views: output [$bterm getName] has no driver with a diffusion area" }
        if {$direction eq "INPUT" && $cells && $gate == 0.0} { error "views: input [$bterm getName] reaches no gate area" }
        set lines {}
        if {$direction eq "INPUT" || $gate > 0.0} { lappend lines [format "    ANTENNAGATEAREA %.4f ;" $gate] }
        if {$direction eq "OUTPUT" || $diff > 0.0} { lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diff] }
        dict set pin_areas [$bterm getName] $lines
    }

    set handle [open $abstract.raw]
    set raw [split [read $handle] "\n"]
    close $handle
    set handle [open $abstract w]
    puts $handle "# Abstract of maule_trg, $source_line"
    set pin ""
    set written 0
    foreach line $raw {
        puts $handle $line
        if {[regexp {^  PIN (\S+)$} $line -> pin]} continue
        if {[regexp {^    USE } $line] && [dict exists $pin_areas $pin]} {
            puts $handle [join [dict get $pin_areas $pin] "\n"]
            incr written
        }
    }
    close $handle
    file delete $abstract.raw
    if {$written != [dict size $pin_areas]} {
        error "views: antenna areas written for $written of [dict size $pin_areas] signal pins"
    }
    puts "views: netlist and abstract written to $handoff"
    exit
}

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set libraries {slow ss_100C_1v60 fast ff_n40C_1v95 typical tt_025C_1v80}
set rc_models {slow max fast min typical nom}
if {$step ni {model constraints} || ![dict exists $libraries $corner] || $mode ni {func shift}} {
    error "views: VIEW_STEP must be abstract, model or constraints, VIEW_CORNER slow, fast or typical, VIEW_MODE func or shift"
}
set library [dict get $libraries $corner]
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$library.lib
read_liberty $sram_lib
read_db $build/7_final.odb

# parasitics
# The function-mode model extracts, and every other session of the corner reads its SPEF.
set spef $handoff/maule_trg_$library.spef
if {$step eq "model" && $mode eq "func"} {
    # The technology LEF has no cut resistance. We take the kit's nominal values, the first of the three sets in
    # its Magic extraction rules (milliohms per cut), because the platform's setRC.tcl gives via3 and via4 ten
    # and sixty times less.
    set tech_file $pdk_dir/libs.tech/magic/sky130A.tech
    set cut_names {mcon mcon m2c via m3c via2 via3 via3 via4 via4}
    set cut_ohms {}
    set handle [open $tech_file]
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^\s*contact\s+(\S+)\s+(\d+)\s*$} $line -> name milliohms]} continue
        if {![dict exists $cut_names $name] || [dict exists $cut_ohms $name]} continue
        dict set cut_ohms $name [expr {$milliohms / 1000.0}]
    }
    close $handle
    if {[dict size $cut_ohms] != 5} { error "views: found [dict size $cut_ohms] of 5 cut resistances in $tech_file" }
    dict for {name ohms} $cut_ohms {
        [[ord::get_db_tech] findLayer [dict get $cut_names $name]] setResistance $ohms
    }

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.[dict get $rc_models $corner].calibre
    write_spef $spef
}
read_spef $spef

# Constraints without port drivers. The top level drives the ports with its own cells, and a driver left on a
# clock port would be counted into every arc of the model (0.5 ns on clk_core at ss). shift.sdc sets its
# drivers unconditionally and set_drive does not undo them, so the command does nothing while the SDC is read.
set timing_model_view 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

# The constraints as the layout resolves them, for timing the netlist with its SPEF
if {$step eq "constraints"} {
    set clock_tree_built 1
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp $handoff/maule_trg_$mode.sdc
    puts "views: $mode constraints written to $handoff"
    exit
}

# For the model the SDC is read as before the tree, so that every port budget counts from the clock pin as the
# model's arcs do, and the clocks are then propagated.
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
# The output arcs below are fitted at the SDC's load, which is set here again so that the two agree.
set output_load 0.020
set_load $output_load [all_outputs]

set model $handoff/maule_trg_${mode}_$library.lib
write_timing_model -library_name maule_trg_${mode}_$library $model

# The model leaves out the timing derates, and it gives each output one arc for the late and the early
# arrival. Its setup and hold values are therefore moved by what the derates change at that port, and each
# output gets a late and an early arc, so that the top level's timer takes the late one for setup and the
# early one for hold. Both are set to the block's derated arrival at the constraints' load. The early arc
# holds the mode's test_mode value as its condition, because a reader keeps only one of two arcs that have
# the same pins, type and condition.

# write_timing_model leaves each net's reduced model at its last trial load, so the parasitics are read again.
read_spef $spef

# clocks by source port
set port_clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set port_clocks [get_full_name $source] [get_name $clock] }
}

# Worst path end of a port, edge and check against one clock
proc worst_end {port clock edge check} {
    if {[get_property [get_ports $port] direction] eq "input"} {
        set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $check \
            -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $check \
            -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $ends]} { error "views: no $check path at $port ($edge) for clock $clock" }
    return [lindex [lsort -real -index 0 [lmap end $ends { list [sta::time_sta_ui [$end slack]] $end }]] 0 1]
}

# arcs of the model, by pin
set handle [open $model]
set lines [split [read $handle] "\n"]
close $handle
set arcs {}
set arc ""
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {[regexp {related_pin : "([^"]+)";} $line -> related]} continue
    if {[regexp {timing_type : (\w+);} $line -> type]} {
        set arc [expr {$type in {setup_rising hold_rising rising_edge} ? [list $pin $related $type] : ""}]
    }
    if {$arc ne "" && [regexp {^\s*(rise|fall)_constraint\(|^\s*cell_(rise|fall)\(} $line -> constraint_edge delay_edge]} {
        dict lappend arcs $arc "$constraint_edge$delay_edge"
    }
}

# derated slacks and arrivals, then the change in slack without the derates
set shifts {}
dict for {arc edges} $arcs {
    lassign $arc pin related type
    set clock [dict get $port_clocks $related]
    foreach edge $edges {
        switch $type {
            setup_rising { dict set shifts $arc $edge [sta::time_sta_ui [[worst_end $pin $clock $edge max] slack]] }
            hold_rising { dict set shifts $arc $edge [sta::time_sta_ui [[worst_end $pin $clock $edge min] slack]] }
            rising_edge {
                dict set shifts $arc $edge late [sta::time_sta_ui [[worst_end $pin $clock $edge max] data_arrival_time]]
                dict set shifts $arc $edge early [sta::time_sta_ui [[worst_end $pin $clock $edge min] data_arrival_time]]
            }
        }
    }
}
unset_timing_derate
dict for {arc edges} $arcs {
    lassign $arc pin related type
    if {$type eq "rising_edge"} continue
    set clock [dict get $port_clocks $related]
    set check [expr {$type eq "setup_rising" ? "max" : "min"}]
    foreach edge $edges {
        set derated [dict get $shifts $arc $edge]
        dict set shifts $arc $edge [expr {[sta::time_sta_ui [[worst_end $pin $clock $edge $check] slack]] - $derated}]
    }
}

# Table value at one load, by linear interpolation as the timer does
proc table_value {index values load} {
    set last [expr {[llength $index] - 1}]
    set low 0
    while {$low < $last - 1 && [lindex $index [expr {$low + 1}]] < $load} { incr low }
    set x0 [lindex $index $low]
    set x1 [lindex $index [expr {$low + 1}]]
    set y0 [lindex $values $low]
    set y1 [lindex $values [expr {$low + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# corrected model
# The timer adds an output pin's own capacitance to the load that it looks up, so the fit does the same.
set corrected {}
set group {}
set pin_capacitance 0.0
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set pin_capacitance 0.0
    }
    if {[regexp {^\s*capacitance : ([0-9.]+);} $line -> value]} { set pin_capacitance $value }
    if {![llength $group] && ![regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
        lappend corrected $line
        continue
    }
    lappend group $line
    if {$line ne "$indent\}"} continue

    set text [join $group "\n"]
    set group {}
    if {![regexp {related_pin : "([^"]+)";} $text -> related] || ![regexp {timing_type : (\w+);} $text -> type]
        || $type ni {setup_rising hold_rising rising_edge}} {
        lappend corrected $text
        continue
    }
    set arc [list $pin $related $type]
    if {$type ne "rising_edge"} {
        set table ""
        set out {}
        foreach item [split $text "\n"] {
            regexp {(rise|fall)_constraint} $item -> table
            if {[regexp {^(\s*values\(")([^"]+)("\);)$} $item -> head value tail]} {
                set item [format "%s%.5f%s" $head [expr {$value + [dict get $shifts $arc $table]}] $tail]
            }
            lappend out $item
        }
        lappend corrected [join $out "\n"]
        continue
    }
    foreach side {late early} {
        set table ""
        set index {}
        set out {}
        foreach item [split $text "\n"] {
            regexp {(cell_rise|cell_fall|rise_transition|fall_transition)\(} $item -> table
            if {[regexp {index_1\("([^"]+)"\)} $item -> numbers]} { set index [split [string map {" " ""} $numbers] ,] }
            if {$side eq "early" && [regexp {^(\s*)timing_type : } $item -> space]} {
                lappend out $item "${space}when : \"[expr {$mode eq "func" ? "!test_mode" : "test_mode"}]\";"
                continue
            }
            if {$table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]+)("\);)$} $item -> head numbers tail]} {
                set values [split [string map {" " ""} $numbers] ,]
                set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
                set at_load [table_value $index $values [expr {$output_load + $pin_capacitance}]]
                set shift [expr {[dict get $shifts $arc $edge $side] - $at_load}]
                set item "$head[join [lmap value $values { format %.5f [expr {$value + $shift}] }] ,]$tail"
            }
            lappend out $item
        }
        lappend corrected [join $out "\n"]
    }
}

# write_timing_model gave rst_n's groups against rx_clk2 and rx_clk3 in the other order in a second build
# of the same database, so each run of timing groups is sorted by related pin, type and text (a group without
# a related pin, such as a pulse-width check, sorts by its text).
proc group_key {text} {
    set related ""
    set type ""
    regexp {related_pin : "([^"]+)";} $text -> related
    regexp {timing_type : (\w+);} $text -> type
    return [list $related $type $text]
}
set sorted {}
set run {}
foreach element [concat $corrected [list ""]] {
    if {[regexp {^\s*timing\(\) \{} $element]} {
        lappend run [list [group_key $element] $element]
        continue
    }
    foreach item [lsort -index 0 $run] { lappend sorted [lindex $item 1] }
    set run {}
    lappend sorted $element
}
set corrected [lrange $sorted 0 end-1]

set handle [open $model w]
puts $handle "/* Timing model of maule_trg, mode $mode, corner $library, $source_line */"
puts -nonewline $handle [join $corrected "\n"]
close $handle
puts "views: $mode $library model written to $handoff, [dict size $arcs] arcs corrected for the derates"
