# Run-time copies of the SRAM's LEF and Liberty for the flow
source flow/$::env(BLOCK)/setup.tcl
file mkdir $build/views

# The kit's LEF carries no antenna data, so routes into the macro could break the antenna rule unseen.
# Give each input pin a gate area, which lets repair_antennas protect it.
set file [open $sram_kit_dir/lef/$sram.lef]
set text [read $file]
close $file
set inputs 0
set lines {}
foreach line [split $text "\n"] {
    lappend lines $line
    if {[regexp {^\s*DIRECTION INPUT ;} $line]} {
        lappend lines "      ANTENNAGATEAREA 0.06 ;"
        incr inputs
    }
}
if {$inputs == 0} { error "no input pins found in the SRAM LEF" }
set handle [open $sram_lef w]
puts -nonewline $handle [join $lines "\n"]
close $handle

# The kit's Liberty limits address and mask pins to 0.04 ns, which no cell can drive, and repair_design
# stops on it (RSZ-0090). Drop that limit here; the SDC sets a reachable one on those pins instead.
set file [open $sram_kit_dir/lib/${sram}_TT_1p8V_25C.lib]
set text [read $file]
close $file
set removed [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text]
if {$removed != 3} { error "expected three 0.04 ns limits in the SRAM Liberty, found $removed" }
set handle [open $sram_lib w]
puts -nonewline $handle $text
close $handle
puts "sram views: $inputs input pins with antenna area, $removed pin limits dropped"
