# Scan chains traced from a placed database, and its netlist for the shift simulation
set odb $::env(SCAN_ODB)
set out $::env(SCAN_OUT)
set_thread_count 2
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$odb holds no block" }

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Walk back from scan_out[chain] to scan_in[chain]. Buffers, delay cells and inverters that a later stage
# puts on a scan net are passed through, and anything else stops the trace.
proc trace_chain {block chain} {
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$output eq "NULL"} { error "no port scan_out\[$chain\]" }
    set net [$output getNet]
    set flops {}
    set inverted 0
    while 1 {
        if {$net eq "NULL"} { error "chain $chain is open after [llength $flops] flops" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} continue
            if {[$bterm getName] ne "scan_in\[$chain\]"} { error "chain $chain reaches input port [$bterm getName]" }
            return [list [lreverse $flops] $inverted]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { error "net [$net getName] of chain $chain has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[regexp {__se?df\w+_\d+$} $master] && $pin in {Q Q_N}} {
            if {$inst in $flops} { error "chain $chain loops through [$inst getName]" }
            lappend flops $inst
            if {$pin eq "Q_N"} { set inverted [expr {!$inverted}] }
            set net [[$inst findITerm SCD] getNet]
        } elseif {[regexp {__(clk)?(buf|dlygate\w*|dlymetal\w*|dlybuf\w*)_\d+$} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {__(clk)?inv_\d+$} $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } else {
            error "chain $chain passes through $master ([$inst getName]) pin $pin"
        }
        if {[llength $flops] > 100000} { error "chain $chain does not end" }
    }
}

# Shift delay in cycles, with scan_in driven a quarter period after a rising edge and scan_out sampled an
# eighth of a period before the next one. Times count in half periods, so a rising edge is even and a
# falling edge odd. A falling-edge flop behind a rising-edge one adds no cycle, which is why the stitcher
# puts them last.
proc shift_delay {flops} {
    set time 0.5
    foreach inst $flops {
        set falling [expr {[$inst findITerm CLK_N] ne "NULL"}]
        set edge [expr {int(floor($time)) + 1}]
        if {($edge % 2) != $falling} { incr edge }
        set time $edge
    }
    return [expr {int(ceil(($time - 1.75) / 2.0))}]
}

# trace
set chains {}
set failures 0
for {set chain 0} {$chain < 16} {incr chain} {
    if {[catch {trace_chain $block $chain} result]} {
        puts "scan: FAIL $result"
        incr failures
        continue
    }
    lassign $result flops inverted
    if {[llength $flops] == 0} {
        puts "scan: FAIL chain $chain holds no flop"
        incr failures
        continue
    }
    set falling 0
    foreach inst $flops {
        if {[$inst findITerm CLK_N] ne "NULL"} { incr falling }
    }
    set delay [shift_delay $flops]
    dict set chains $chain [list $flops $inverted $delay]
    puts [format "scan: chain %2d traced, %4d flops (%d on the falling edge), shift delay %4d%s" \
        $chain [llength $flops] $falling $delay [expr {$inverted ? ", inverted" : ""}]]
}
if {$failures} {
    puts "scan: $failures chains could not be traced"
    exit 1
}

# Flops outside every chain are reported but allowed, since the flow leaves synchronizer stages out.
set chained 0
dict for {chain setting} $chains { incr chained [llength [lindex $setting 0]] }
set unchained 0
foreach inst [$block getInsts] {
    if {[regexp {__s?e?df\w+_\d+$} [[$inst getMaster] getName]]} { incr unchained }
}
set unchained [expr {$unchained - $chained}]
puts "scan: $chained flops on 16 chains, $unchained flops on no chain"

# Expected delays for the testbench, one line per chain: bit 16 is the inversion, bits 15:0 the delay.
set file [open $out/chains.hex w]
dict for {chain setting} $chains {
    lassign $setting flops inverted delay
    if {$delay > 0xffff} { error "chain $chain delay $delay does not fit the testbench" }
    puts $file [format "%05x" [expr {($inverted << 16) | $delay}]]
}
close $file

# deliberate break
# SCAN_BREAK=N moves the SCD of the middle flop of chain N onto the net that feeds its predecessor's SCD,
# which takes that predecessor out of the chain in the written netlist only.
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) ne ""} {
    set chain $::env(SCAN_BREAK)
    if {![dict exists $chains $chain]} { error "SCAN_BREAK=$chain names no traced chain" }
    set flops [lindex [dict get $chains $chain] 0]
    if {[llength $flops] < 2} { error "chain $chain is too short to break" }
    set middle [expr {[llength $flops] / 2}]
    set victim [lindex $flops $middle]
    set bypass [[[lindex $flops [expr {$middle - 1}]] findITerm SCD] getNet]
    set scd [$victim findITerm SCD]
    $scd disconnect
    $scd connect $bypass
    puts "scan: broken chain $chain, SCD of [$victim getName] moved to net [$bypass getName]"
}

write_verilog $out/netlist.v
puts "scan: netlist written to $out/netlist.v"
