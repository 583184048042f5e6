# Function-mode timing models against the block's own timing, at ss and ff
#
#   BLOCK=maule_trg openroad -no_init -exit scripts/model_compare.tcl     (make model-compare)
#
# COMPARE_VIEWS names the folder of the views (build/maule_trg/handoff), COMPARE_OUT the folder of the
# results (build/checks). To see the check fail, give it a folder with one arc of a model changed by 10 ps.

set script [file normalize [info script]]
set views [expr {[info exists ::env(COMPARE_VIEWS)] ? $::env(COMPARE_VIEWS) : "build/maule_trg/handoff"}]
set out [expr {[info exists ::env(COMPARE_OUT)] ? $::env(COMPARE_OUT) : "build/checks"}]
set tolerance_ns 0.003
set libraries {slow ss_100C_1v60 fast ff_n40C_1v95}

# Port budgets of the function mode, each counted from the clock at the block's pin
set periods {clk_core 13.333 rx_clk0 13.333 rx_clk1 13.333 rx_clk2 13.333 rx_clk3 13.333 hclk 20.0}
set setup_uncertainty {clk_core 0.4 rx_clk0 0.4 rx_clk1 0.4 rx_clk2 0.4 rx_clk3 0.4 hclk 0.6}
set hold_uncertainty 0.05
set output_load 0.020
set ahb_inputs {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
set ahb_outputs {hrdata[*] hreadyout hresp}
set budgets [list \
    lane0 [list rx_clk0 input 8.833 1.0 {lane0_data[*] lane0_valid lane0_frame}] \
    lane1 [list rx_clk1 input 8.833 1.0 {lane1_data[*] lane1_valid lane1_frame}] \
    lane2 [list rx_clk2 input 8.833 1.0 {lane2_data[*] lane2_valid lane2_frame}] \
    lane3 [list rx_clk3 input 8.833 1.0 {lane3_data[*] lane3_valid lane3_frame}] \
    trigger [list clk_core output 6.0 0.0 {trig_out[*]}] \
    ahb_in [list hclk input 9.0 0.0 $ahb_inputs] \
    ahb_out [list hclk output 9.0 0.0 $ahb_outputs]]

# Driver: two sessions per corner, then the comparison
if {![info exists ::env(COMPARE_SIDE)]} {
    file mkdir $out
    set failures {}
    set slacks {}
    foreach corner [dict keys $libraries] {
        set library [dict get $libraries $corner]
        foreach path [list build/maule_trg/7_final.odb $views/maule_trg_func_$library.lib $views/maule_trg_$library.spef $views/maule_trg.v] {
            if {![file exists $path]} { lappend failures "missing $path" }
        }
        if {[llength $failures]} break
        foreach side {block model} {
            set log $out/model_compare_${corner}_$side.log
            set ::env(COMPARE_CORNER) $corner
            set ::env(COMPARE_SIDE) $side
            set tool [expr {$side eq "block" ? "openroad" : "sta"}]
            if {[catch {exec timeout 1800 $tool -no_init -exit $script >& $log}]} {
                lappend failures "$corner $side session failed, see $log"
                continue
            }
            set file [open $log]
            set count 0
            foreach line [split [read $file] "\n"] {
                if {![regexp {^SLACK (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> group port edge check slack]} continue
                dict set slacks $corner $side [list $group $port $edge $check] $slack
                incr count
            }
            close $file
            if {!$count} { lappend failures "$corner $side session gave no slack, see $log" }
        }
    }
    unset -nocomplain ::env(COMPARE_SIDE) ::env(COMPARE_CORNER)

    # Every path must exist on both sides and agree within the tolerance.
    set rows {}
    set worst_lines {}
    foreach corner [dict keys $libraries] {
        if {![dict exists $slacks $corner block] || ![dict exists $slacks $corner model]} continue
        set block [dict get $slacks $corner block]
        set model [dict get $slacks $corner model]
        foreach key [lsort -unique [concat [dict keys $block] [dict keys $model]]] {
            lassign $key group port edge check
            if {![dict exists $block $key] || ![dict exists $model $key]} {
                lappend failures "$corner $port $edge $check: a path on one side only"
                continue
            }
            set block_slack [dict get $block $key]
            set model_slack [dict get $model $key]
            set difference [expr {$model_slack - $block_slack}]
            if {abs($difference) > $tolerance_ns} {
                lappend failures [format "%s %s %s %s: model %.4f, block %.4f ns" $corner $port $edge $check $model_slack $block_slack]
            }
            set row [list $corner $group $check]
            if {![dict exists $rows $row]} {
                dict set rows $row [list 0 1e9 1e9 0.0 ""]
            }
            lassign [dict get $rows $row] count block_worst model_worst largest largest_port
            incr count
            set block_worst [expr {min($block_worst, $block_slack)}]
            set model_worst [expr {min($model_worst, $model_slack)}]
            if {abs($difference) >= abs($largest)} {
                set largest $difference
                set largest_port "$port $edge"
            }
            dict set rows $row [list $count $block_worst $model_worst $largest $largest_port]
        }
    }

    set report $out/model_compare.rst
    set file [open $report w]
    puts $file "Written by scripts/model_compare.tcl.\n"
    puts $file "Views from ``$views``. Slack in ns of every port path, rise and fall apart, with the function mode's"
    puts $file "budgets counted from the clock at the pin, in the block with its SPEF and in a wrapper around the model."
    puts $file [format "Each pair must agree within %.0f ps.\n" [expr {$tolerance_ns * 1000}]]
    set rule "======  ========  =====  =====  ===========  ===========  ==========  =============================="
    puts $file $rule
    puts $file "corner  group     check  paths  block worst  model worst  largest ps  at"
    puts $file $rule
    dict for {row values} $rows {
        lassign $row corner group check
        lassign $values count block_worst model_worst largest largest_port
        puts $file [format "%-6s  %-8s  %-5s  %-5d  %-11.4f  %-11.4f  %-10.2f  %s" \
            $corner $group $check $count $block_worst $model_worst [expr {$largest * 1000}] $largest_port]
    }
    puts $file $rule
    if {[llength $failures]} {
        puts $file "\nFailures:\n"
        foreach failure $failures { puts $file "* $failure" }
    }
    close $file

    foreach failure [lrange $failures 0 19] { puts "model_compare: $failure" }
    if {[llength $failures]} {
        puts "MODEL COMPARE FAIL: [llength $failures] items, see $report"
        exit 1
    }
    puts "MODEL COMPARE PASS: [dict size $rows] groups within [expr {$tolerance_ns * 1000}] ps, see $report"
    exit 0
}

# Session of one side at one corner: the block in OpenROAD, the model in OpenSTA
set corner $::env(COMPARE_CORNER)
set library [dict get $libraries $corner]

if {$::env(COMPARE_SIDE) eq "block"} {
    source flow/open.tcl
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_liberty $cell_lib_dir/sky130_fd_sc_hd__$library.lib
    read_liberty $sram_lib
    read_db $build/7_final.odb
    read_spef $views/maule_trg_$library.spef

    # The SDC is read as before the tree, so that every port budget counts from the clock pin as the model's
    # arcs do. Drivers are left out as when the model was written, and the clocks are then propagated.
    set timing_model_view 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
} else {
    read_liberty $views/maule_trg_func_$library.lib

    # A wrapper with the block's ports, from the netlist's declarations
    set file [open $views/maule_trg.v]
    set declarations {}
    set connections {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*wire\s} $line]} break
        if {![regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);$} $line -> direction range name]} continue
        lappend declarations "  $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    close $file
    if {![llength $declarations]} { error "model_compare: no port declarations in $views/maule_trg.v" }
    set wrapper $out/model_compare_wrapper.v
    set file [open $wrapper w]
    puts $file "module model_wrapper ([join [lmap item $connections { regsub {^\.(\w+)\(.*$} $item {\1} }] {, }]);"
    puts $file [join $declarations "\n"]
    puts $file "  maule_trg u_block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design model_wrapper

    dict for {clock period} $periods {
        create_clock -name $clock -period $period [get_ports $clock]
        set_clock_uncertainty -setup [dict get $setup_uncertainty $clock] [get_clocks $clock]
    }
    set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
    set_propagated_clock [all_clocks]
    set_load $output_load [all_outputs]
}

# The same budgets on both sides
dict for {group budget} $budgets {
    lassign $budget clock direction max_delay min_delay patterns
    set ports [get_ports $patterns]
    if {$direction eq "input"} {
        unset_input_delay $ports
        set_input_delay -clock $clock -max $max_delay $ports
        set_input_delay -clock $clock -min $min_delay $ports
    } else {
        unset_output_delay $ports
        set_output_delay -clock $clock -max $max_delay $ports
        set_output_delay -clock $clock -min $min_delay $ports
    }
}

# Worst slack of each port, edge and check
dict for {group budget} $budgets {
    lassign $budget clock direction max_delay min_delay patterns
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach check {max min} {
                if {$direction eq "input"} {
                    set ends [find_timing_paths -${edge}_from $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
                } else {
                    set ends [find_timing_paths -${edge}_to $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
                }
                if {![llength $ends]} continue
                set worst [tcl::mathfunc::min {*}[lmap end $ends { sta::time_sta_ui [$end slack] }]]
                puts [format "SLACK %s %s %s %s %.5f" $group $name $edge [expr {$check eq "max" ? "setup" : "hold"}] $worst]
            }
        }
    }
}
