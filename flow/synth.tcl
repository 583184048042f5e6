# Synthesis: flat, mapped to sky130_fd_sc_hd, SRAMs as black boxes
yosys -import
source flow/$::env(BLOCK)/setup.tcl
package require json

set cell_lib $cell_lib_dir/sky130_fd_sc_hd__$synth_corner.lib
set reports $build/reports
file mkdir $reports $build/logs

set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# sources
set file [open $design_json]
set manifest [json::json2dict [read $file]]
close $file
set top [dict get $manifest top]
set sources [dict get $manifest files]
set include_args {}
if {[dict exists $manifest inc] && [dict get $manifest inc] ne "null"} {
    foreach dir [dict get $manifest inc] { lappend include_args -I $dir }
}

# Yosys numbers the nets that splitnets makes in the order of their memory addresses, and later passes
# (the adder trees of maccmap) order bits by that number, so one process gave a different netlist on every
# run. We sort the split design, write it out and go on in a new Yosys, which numbers every name from the file.
set checkpoint $build/1_synth_coarse.il
if {$::env(SYNTH_STAGE) eq "coarse"} {
    read_liberty -overwrite -setattr liberty_cell -lib $cell_lib
    read_liberty -overwrite -setattr liberty_cell -lib $sram_lib
    read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$include_args {*}$sources
    # Initial values mean nothing on these flops, and the slang front end leaves them on some registers.
    setattr -unset init
    hierarchy -check -top $top

    # generic synthesis
    # No adder map and no ABC here: the generic adders map better for delay in the ABC pass below.
    synth -top $top -noabc -run :fine
    splitnets
    sort
    write_rtlil $checkpoint
    exit
}

read_rtlil $checkpoint

# Flip-flops take their register's name inside its unit before the hierarchy is flattened, so that the
# sign-off's comparison with the RTL pairs them by name. Named after the flat nets, most of them lost
# their partner (3,445 of 10,474 registers).
yosys rename -wire {t:$*dff*}
flatten
synth -top $top -noabc -run fine:
opt -purge
splitnets
yosys rename -wire t:*DFF*

# mapping
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero
set constraints $build/logs/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $handle "set_load 5"
close $handle
abc -script flow/abc_delay.script -liberty $cell_lib {*}$dont_use_args -constr $constraints -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
check -assert -mapped

# reports
tee -q -o $reports/synth_check.txt check
tee -q -o $reports/synth_stat.txt stat -liberty $cell_lib -liberty $sram_lib
tee -q -o $reports/synth_stat.json stat -json -liberty $cell_lib -liberty $sram_lib

# Cell area and counts for the floorplan: logic cells leave out buffers and ties, and the SRAMs count apart.
set file [open $reports/synth_stat.json]
set stat [json::json2dict [read $file]]
close $file
set module [dict get $stat modules \\$top]
set areas {}
set file [open $cell_lib]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*cell \("?([\w]+)"?\)} $line -> cell]} continue
    if {[regexp {^\s*area\s*:\s*([\d.]+)} $line -> area] && ![dict exists $areas $cell]} { dict set areas $cell $area }
}
close $file
set all_cells 0
set logic_cells 0
set cell_area 0.0
set macros 0
dict for {type count} [dict get $module num_cells_by_type] {
    if {$type eq $sram} {
        incr macros $count
        continue
    }
    incr all_cells $count
    if {![regexp {__(buf|clkbuf|conb)_} $type]} { incr logic_cells $count }
    set cell_area [expr {$cell_area + $count * [dict get $areas $type]}]
}
set handle [open $reports/synth_area.txt w]
puts $handle "cells $all_cells"
puts $handle "logic_cells $logic_cells"
puts $handle "cell_area_um2 [format %.1f $cell_area]"
puts $handle "macros $macros"
close $handle
puts "synth: $all_cells cells, $logic_cells logic cells, [format %.1f $cell_area] um2 of cells, $macros SRAMs"

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
