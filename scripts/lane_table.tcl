# Lane clocks and interface slack, and the clk_core tree, at the slow and fast corners
#
#   BLOCK=maule_trg CHECK_ODB=build/maule_trg/5_hold.odb openroad -no_init -exit scripts/lane_table.tcl
#
# CHECK_SPEF_SLOW and CHECK_SPEF_FAST name extracted parasitics for each corner. Without them the placement
# estimate is used. The table goes to lane_table.rst and one line per item to lane_table.txt, in build/checks
# or the folder named by CHECK_OUT. Insertion is the late arrival at each clock pin, with the constraints'
# derates. To see the check fail on a good database, tighten a target, for example CHECK_RX_SKEW_NS=0.01.
# Targets can be tightened this way, never relaxed.

set script [file normalize [info script]]
set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks"}]
file mkdir $out

# targets
set targets {
    rx_insertion_ns 3.0
    rx_skew_ns 0.5
    core_insertion_ns 3.5
    core_skew_ns 0.6
}
foreach key [dict keys $targets] {
    set variable CHECK_[string toupper $key]
    if {![info exists ::env($variable)]} continue
    if {$::env($variable) > [dict get $targets $key]} {
        error "$variable=$::env($variable) is looser than the specification's [dict get $targets $key]"
    }
    dict set targets $key $::env($variable)
}

# Lane interface at the pins, per rising edge of rx_clkN
set lane_setup_ns 4.5
set lane_hold_ns 1.0
set lane_widths {112 64 64 64}

# clk_core flops nearest an SRAM clock pin that it is compared with
set neighbours 32

# Every corner gets a session of its own, because generated-clock latencies mix when both are loaded.
if {![info exists ::env(CHECK_CORNER)]} {
    foreach variable {CHECK_ODB CHECK_SPEF_SLOW CHECK_SPEF_FAST} {
        if {[info exists ::env($variable)] && ![file exists $::env($variable)]} {
            puts "LANE TABLE FAIL: $variable names no file ($::env($variable))"
            exit 1
        }
    }
    if {![info exists ::env(CHECK_ODB)]} {
        puts "LANE TABLE FAIL: CHECK_ODB names no database"
        exit 1
    }
    if {[info exists ::env(CHECK_SPEF_SLOW)] != [info exists ::env(CHECK_SPEF_FAST)]} {
        puts "LANE TABLE FAIL: give CHECK_SPEF_SLOW and CHECK_SPEF_FAST together"
        exit 1
    }

    set results {}
    set failures {}
    set notes {}
    foreach corner {slow fast} {
        set log $out/lane_table_$corner.log
        set ::env(CHECK_CORNER) $corner
        if {[catch {exec timeout 1800 openroad -no_init -exit $script >& $log}]} {
            lappend failures "$corner session failed, see $log"
        }
        set file [open $log]
        foreach line [split [read $file] "\n"] {
            if {[regexp {^ITEM (.*)$} $line -> item]} { lappend results $item }
            if {[regexp {^MISSING (.*)$} $line -> reason]} { lappend failures "$corner: $reason" }
            if {[regexp {^NOTE (.*)$} $line -> note]} { lappend notes $note }
        }
        close $file
    }
    unset ::env(CHECK_CORNER)

    # every item of every corner must be there
    set names {insertion_min_ns insertion_max_ns insertion_mean_ns skew_ns tree_cells}
    set expected {}
    foreach corner {slow fast} {
        for {set lane 0} {$lane < 4} {incr lane} {
            foreach name [concat $names capture_flops setup_slack_ns hold_slack_ns] {
                lappend expected "$corner rx_clk$lane $name"
            }
        }
        foreach name [concat $names sram_pins sram_lead_ns] { lappend expected "$corner clk_core $name" }
    }
    set values {}
    foreach item $results {
        lassign $item corner subject name value relation target verdict
        dict set values "$corner $subject $name" [list $value $relation $target $verdict]
        if {$verdict eq "fail"} { lappend failures "$corner $subject $name $value, target $relation $target" }
    }
    foreach key $expected {
        if {![dict exists $values $key]} { lappend failures "$key not measured" }
    }

    set file [open $out/lane_table.txt w]
    foreach item $results { puts $file $item }
    close $file

    proc cell {values key} {
        if {![dict exists $values $key]} { return "n/a" }
        lassign [dict get $values $key] value relation target verdict
        if {$verdict eq "fail"} { return "**$value**" }
        return $value
    }
    proc table {rows} {
        set widths {}
        foreach row $rows {
            for {set column 0} {$column < [llength $row]} {incr column} {
                set length [string length [lindex $row $column]]
                if {$column >= [llength $widths]} { lappend widths $length }
                if {$length > [lindex $widths $column]} { lset widths $column $length }
            }
        }
        set rule [join [lmap width $widths { string repeat = $width }] "  "]
        set lines [list $rule]
        foreach row $rows {
            lappend lines [join [lmap text $row width $widths { format "%-*s" $width $text }] "  "]
            if {[llength $lines] == 2} { lappend lines $rule }
        }
        lappend lines $rule
        return [join $lines "\n"]
    }

    set lane_rows {{lane corner "insertion min" "insertion max" "insertion mean" "capture skew" "setup slack" "hold slack" "tree cells"}}
    for {set lane 0} {$lane < 4} {incr lane} {
        foreach corner {slow fast} {
            set row [list $lane $corner]
            foreach name {insertion_min_ns insertion_max_ns insertion_mean_ns skew_ns setup_slack_ns hold_slack_ns tree_cells} {
                lappend row [cell $values "$corner rx_clk$lane $name"]
            }
            lappend lane_rows $row
        }
    }
    set core_rows {{corner "insertion min" "insertion max" "insertion mean" skew "SRAM lead" "tree cells"}}
    foreach corner {slow fast} {
        set row [list $corner]
        foreach name {insertion_min_ns insertion_max_ns insertion_mean_ns skew_ns sram_lead_ns tree_cells} {
            lappend row [cell $values "$corner clk_core $name"]
        }
        lappend core_rows $row
    }

    set file [open $out/lane_table.rst w]
    puts $file "Lane and core clock table\n=========================\n"
    puts $file "Written by scripts/lane_table.tcl.\n"
    puts $file "Database ``$::env(CHECK_ODB)``, parasitics from\
        [expr {[info exists ::env(CHECK_SPEF_SLOW)] ? "extraction" : "the placement estimate"}]. Times are in ns."
    puts $file "Insertion is the late arrival at each clock pin. Each lane is measured at its capture flops, and\
        clk_core at its flops and the 20 SRAM clock pins. Slack is that of the lane's data, valid and frame\
        inputs with [expr {13.333 - $lane_setup_ns}] ns maximum and $lane_hold_ns ns minimum input delay at the pin.\n"
    puts $file "Targets: insertion at most [dict get $targets rx_insertion_ns] (lanes) and\
        [dict get $targets core_insertion_ns] (clk_core), skew at most [dict get $targets rx_skew_ns] and\
        [dict get $targets core_skew_ns], and slack at least 0. SRAM lead is the arrival at the latest SRAM\
        clock pin less the mean arrival at the $neighbours clk_core flops nearest to it, and must not be positive.\
        Misses are in bold.\n"
    puts $file [table $lane_rows]
    puts $file ""
    puts $file [table $core_rows]
    puts $file ""
    foreach note $notes { puts $file "* $note" }
    if {[llength $notes]} { puts $file "" }
    if {[llength $failures]} {
        puts $file "Misses:\n"
        foreach failure $failures { puts $file "* $failure" }
    } else {
        puts $file "Every item is within its target."
    }
    close $file

    foreach item $results { puts $item }
    if {[llength $failures]} {
        foreach failure $failures { puts "FAIL $failure" }
        puts "LANE TABLE FAIL: [llength $failures] items, see $out/lane_table.rst"
        exit 1
    }
    puts "LANE TABLE PASS: [llength $results] items, see $out/lane_table.rst"
    exit 0
}

# One corner from here on
set corner $::env(CHECK_CORNER)
source flow/open.tcl
if {![dict exists $corners $corner]} { error "no corner $corner in [dict keys $corners]" }
set corners [dict create $corner [dict get $corners $corner]]
set_thread_count 4
read_libraries
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set spef_variable CHECK_SPEF_[string toupper $corner]
set spef [expr {[info exists ::env($spef_variable)] ? $::env($spef_variable) : ""}]
proc load_parasitics {} {
    global spef
    if {$spef eq ""} {
        set_parasitics
        estimate_parasitics -placement
    } else {
        read_spef $spef
    }
}

# The constraints set port loads, which are timed wrongly until the parasitics are loaded again after them.
load_parasitics
set ::clock_tree_built 1
read_constraints func
load_parasitics

set missing 0
proc item {subject name value {relation -} {target -}} {
    global corner
    set verdict info
    if {$relation eq "<="} { set verdict [expr {$value <= $target + 1e-9 ? "pass" : "fail"}] }
    if {$relation eq ">="} { set verdict [expr {$value >= $target - 1e-9 ? "pass" : "fail"}] }
    if {$relation eq "=="} { set verdict [expr {$value == $target ? "pass" : "fail"}] }
    if {[string is double -strict $value] && ![string is integer -strict $value]} { set value [format %.3f $value] }
    puts "ITEM $corner $subject $name $value $relation $target $verdict"
}
proc missing {reason} {
    puts "MISSING $reason"
    incr ::missing
}

proc stats {values} {
    set sum [tcl::mathop::+ {*}$values]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}

proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Buffers and inverters between a clock port and its sinks, found by walking the nets forward through them,
# clock muxes and clock gates. A mux is entered only by its functional input (A0), so that clk_core is not
# credited with the lane and hclk trees behind the test-mode input.
proc tree_cells {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set nets [list [$bterm getNet]]
    set seen {}
    set count 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "A1"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $seen [$inst getName]]} continue
            if {[regexp {__(clk)?(buf|inv)_\d+$} $master]} {
                incr count
            } elseif {![regexp {__(mux2i?|s?dlclkp)_\d+$} $master]} {
                continue
            }
            dict set seen [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $count
}

# lanes
for {set lane 0} {$lane < 4} {incr lane} {
    set clock rx_clk$lane
    if {![llength [get_clocks -quiet $clock]]} {
        missing "no clock $clock"
        continue
    }
    item $clock tree_cells [tree_cells $clock] >= 1

    set pins [get_pins -quiet u_lane_rx$lane.capture_q*/CLK]
    set width [expr {[lindex $lane_widths $lane] + 2}]
    item $clock capture_flops [llength $pins] == $width
    if {[llength $pins]} {
        set arrivals [lmap pin $pins { late_arrival $pin }]
        lassign [stats $arrivals] low high mean
        item $clock insertion_min_ns $low
        item $clock insertion_max_ns $high <= [dict get $targets rx_insertion_ns]
        item $clock insertion_mean_ns $mean
        item $clock skew_ns [expr {$high - $low}] <= [dict get $targets rx_skew_ns]
    } else {
        missing "no capture flops u_lane_rx$lane.capture_q* in $clock"
    }

    # The interface requirement is applied here again, so that the table does not rest on the constraints file.
    set ports [get_ports -quiet "lane${lane}_data\[*\] lane${lane}_valid lane${lane}_frame"]
    if {[llength $ports] != $width} {
        missing "lane $lane has [llength $ports] input ports, $width expected"
        continue
    }
    set period [get_property [get_clocks $clock] period]
    set_input_delay -clock $clock -max [expr {$period - $lane_setup_ns}] $ports
    set_input_delay -clock $clock -min $lane_hold_ns $ports
    foreach {side name} {max setup_slack_ns min hold_slack_ns} {
        set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
        if {![llength $paths]} {
            missing "no $side path from the lane $lane inputs"
            continue
        }
        item $clock $name [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]] >= 0
    }
}

# clk_core: flops and SRAM clock pins
if {![llength [get_clocks -quiet clk_core]]} {
    missing "no clock clk_core"
} else {
    item clk_core tree_cells [tree_cells clk_core] >= 1

    set flops {}
    foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram} continue
        lappend flops $pin
    }
    set sram_pins {}
    foreach cell [get_cells -quiet -filter "ref_name == $sram" *] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] in {clk0 clk1}} { lappend sram_pins $pin }
        }
    }
    item clk_core flops [llength $flops]
    item clk_core sram_pins [llength $sram_pins] == 20

    if {![llength $flops]} {
        missing "no flops on clk_core"
    } else {
        set arrivals [lmap pin $flops { late_arrival $pin }]
        foreach pin $sram_pins { lappend arrivals [late_arrival $pin] }
        lassign [stats $arrivals] low high mean
        item clk_core insertion_min_ns $low
        item clk_core insertion_max_ns $high <= [dict get $targets core_insertion_ns]
        item clk_core insertion_mean_ns $mean
        item clk_core skew_ns [expr {$high - $low}] <= [dict get $targets core_skew_ns]

        # SRAM pins against their nearest flops
        set places {}
        foreach pin $flops {
            set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
            lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [late_arrival $pin]]
        }
        set worst ""
        foreach pin $sram_pins {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set ranked [lmap place $places {
                lassign $place flop_x flop_y arrival
                list [expr {hypot($flop_x - $x, $flop_y - $y)}] $arrival
            }]
            set near [lrange [lsort -real -index 0 $ranked] 0 [expr {$neighbours - 1}]]
            set mean [lindex [stats [lmap entry $near { lindex $entry 1 }]] 2]
            set lead [expr {[late_arrival $pin] - $mean}]
            set label [get_full_name $pin]
            set distance [expr {[lindex $near end 0] / $dbu}]
            item clk_core sram_lead_ns.$label $lead
            if {$worst eq "" || $lead > $worst} {
                set worst $lead
                set worst_label [format "%s (flops within %.0f um)" $label $distance]
            }
        }
        if {$worst ne ""} {
            item clk_core sram_lead_ns $worst <= 0
            puts "NOTE $corner latest SRAM clock pin $worst_label"
        }
    }
}

if {$missing} { exit 1 }
