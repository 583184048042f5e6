# Parasitics of the routed database for the ECO, one corner (EXTRACT_CORNER) per session
source flow/open.tcl
source flow/$::env(BLOCK)/eco_setup.tcl
set corner $::env(EXTRACT_CORNER)
set rules [lindex [dict get $eco_corners $corner] 1]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $build/$eco_source

# The technology LEF gives no resistance for the cut layers. The values, in ohms per cut, are those of the
# flow platform's RC settings (set_layer_rc -via, in kilo-ohms there).
set rc_file $platform_dir/setRC.tcl
set handle [open $rc_file]
set found 0
foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilo_ohms]} continue
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} { error "extract: $rc_file names via layer $via, which the technology lacks" }
    $layer setResistance [expr {$kilo_ohms * 1000.0}]
    incr found
}
close $handle
if {$found != 5} { error "extract: found $found of 5 via resistances in $rc_file" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
file mkdir $eco_dir
write_spef $eco_dir/$corner.spef
