# Scan: swap flops for their scan twins, then stitch chains by location within each clock domain

proc flop_clock_pin {inst} {
    foreach name {CLK CLK_N} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}

proc is_flop {inst} {
    return [regexp {^sky130_fd_sc_hd__s?df[a-z]+_\d+$} [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The port that clocks a net in the functional mode: through buffers, inverters, clock gates and the
# functional input (A0) of each clock mux.
proc clock_root {net} {
    global clock_roots
    set name [$net getName]
    if {[dict exists $clock_roots $name]} { return [dict get $clock_roots $name] }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
    }
    if {$root eq ""} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { error "clock net $name has no driver" }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp_} $cell]} {
            set input CLK
        } elseif {[regexp {__mux2i?_} $cell]} {
            set input A0
        } elseif {[regexp {__(clk)?(buf|inv|dlybuf\w*)_} $cell]} {
            set input A
        } else {
            error "clock net $name is driven by $cell ([$inst getName])"
        }
        set root [clock_root [[$inst findITerm $input] getNet]]
    }
    dict set clock_roots $name $root
    return $root
}

proc flop_domains {} {
    global clock_roots
    set clock_roots {}
    set domains {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_flop $inst]} continue
        set net [[flop_clock_pin $inst] getNet]
        if {$net eq "NULL"} { error "flop [$inst getName] has no clock" }
        dict set domains $inst [clock_root $net]
    }
    return $domains
}

# The flop that a flop's Q drives alone, through nothing but a wire; NULL for any other fanout.
proc single_flop_load {inst domains} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return NULL }
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} { return NULL }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {![dict exists $domains $next] || [[$load getMTerm] getName] ne "D"} { return NULL }
    return $next
}

# Synchronizer stages but the last stay out of the chains, so that a chain never ends on a first stage and
# a stage never feeds anything but the next one. A first stage takes its D straight from a flop of another
# domain, or from a tie cell while it has an asynchronous reset (a reset synchronizer), and drives only the
# next flop. Registers that take qualified data from another domain drive more than that and stay in, but
# the few of them that feed a single register look the same and are left out too.
proc synchronizer_flops {domains} {
    set stages {}
    dict for {inst domain} $domains {
        set driver [net_driver [[$inst findITerm D] getNet]]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        set foreign [expr {[dict exists $domains $source] && [dict get $domains $source] ne $domain}]
        set reset [expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}]
        set tied [expr {[string match *__conb_* [[$source getMaster] getName]] && $reset}]
        if {!$foreign && !$tied} continue
        set next [single_flop_load $inst $domains]
        while {$next ne "NULL" && [dict get $domains $next] eq $domain} {
            dict set stages $inst 1
            set inst $next
            set next [single_flop_load $inst $domains]
        }
    }
    return [dict keys $stages]
}

# The scan twin has two more pins, which dbInst swapMaster refuses, so each flop is created anew under its
# own name with its connections.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set domains [flop_domains]
    set excluded [synchronizer_flops $domains]
    set swapped 0
    dict for {inst domain} $domains {
        if {$inst in $excluded} continue
        set master [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__sdf* $master]} continue
        set twin [$db findMaster [string map {__df __sdf} $master]]
        if {$twin eq "NULL"} { error "no scan twin for $master ([$inst getName])" }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
        incr swapped
    }
    global_connect
    puts "scan: $swapped flops swapped, [llength $excluded] synchronizer flops left out"
}

# Chains follow a serpentine through bands of the core, east to west and back, so each hop is short. Flops
# on the falling edge go last in their chain, so that every chain shifts one bit per cycle.
# A scan output is tied low until stitching, through a tie cell and the buffer that synthesis puts between
# a shared constant and a port. Both go once nothing else uses them.
proc remove_constant_driver {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    $driver disconnect
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
    }
    if {[string match *__conb_* $master]} {
        odb::dbInst_destroy $inst
    } elseif {[regexp {__buf_\d+$} $master]} {
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
            remove_constant_driver $input
            odb::dbNet_destroy $input
        }
    } else {
        error "[$net getName] is driven by $master ([$inst getName]), not by a tie"
    }
}

proc stitch_scan_chains {chains} {
    set block [ord::get_db_block]
    set band [expr {50 * [$block getDbUnitsPerMicron]}]
    set domains [flop_domains]
    set members {}
    dict for {inst domain} $domains {
        if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? $x : -$x}]
        set falling [expr {[$inst findITerm CLK_N] ne "NULL"}]
        dict lappend members $domain [list $falling $row $along $inst]
    }
    set scan_enable [[$block findBTerm scan_en] getNet]
    set index 0
    dict for {name setting} $chains {
        lassign $setting clock count
        if {![dict exists $members $clock]} { error "no scan flops in the $clock domain" }
        set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [dict get $members $clock]]]]
        dict unset members $clock
        set total [llength $ordered]
        for {set chain 0} {$chain < $count} {incr chain} {
            set first [expr {$chain * $total / $count}]
            set last [expr {($chain + 1) * $total / $count - 1}]
            set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
            foreach entry [lrange $ordered $first $last] {
                set inst [lindex $entry 3]
                [$inst findITerm SCE] connect $scan_enable
                [$inst findITerm SCD] connect $previous
                set previous [[$inst findITerm Q] getNet]
                if {$previous eq "NULL"} { error "scan flop [$inst getName] drives nothing" }
            }
            set output [$block findBTerm "scan_out\[$index\]"]
            set tied [$output getNet]
            remove_constant_driver $tied
            $output connect $previous
            odb::dbNet_destroy $tied
            puts "scan: chain $index in $clock, [expr {$last - $first + 1}] flops"
            incr index
        }
    }
    if {[dict size $members]} { error "scan flops in domains without a chain: [dict keys $members]" }
    if {$index != 16} { error "stitched $index chains, expected 16" }
}
